# Tool rules

# Synthesis comes first, since the other rules use its settings
include tools/synth.mk $(sort $(filter-out tools/tools.mk tools/synth.mk,$(wildcard tools/*.mk)))
