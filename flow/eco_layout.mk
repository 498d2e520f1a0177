# The ECO revision's layout: one stage an ECO on the routed slice

# Each RTL patch of the series is one ECO, and each ECO one layout stage. The
# first stage edits the base's final slice database, which the timing ECO
# stage writes with its netlist and extraction; each later stage edits the
# database of the stage before it. The base's layout stages are not rerun.
ECO_BASE_DB = $(SLICE_BUILD)/eco/mee_slice.odb
ECO_BASE_NETLIST = $(SLICE_BUILD)/eco/mee_slice.v
ECO_BASE_SPEF = $(SLICE_BUILD)/eco/mee_slice.spef
ECO_BASE_CHAINS = $(SLICE_BUILD)/place/scan_chains.txt
ECO_BASE_DEF_FILE = $(SLICE_BUILD)/eco/mee_slice.def
ECO_LAYOUT = $(ECO)/mee_slice/layout
ECO_GDS = $(ECO)/mee_slice/gds/mee_slice.gds
ECO_CELL_LIMIT = 300

# Stages in the series' order, named after their RTL patches
ECO_STAGES := $(basename $(notdir $(ECO_RTL_PATCHES)))
ECO_LAST_STAGE = $(lastword $(ECO_STAGES))
eco_stage_dir = $(ECO)/mee_slice/$(1)
# Pairs STAGE:PREVIOUS, with none before the first
ECO_STAGE_PAIRS := $(wordlist 1,$(words $(ECO_STAGES)),$(join $(ECO_STAGES),$(addprefix :,none $(ECO_STAGES))))

# The extent check compares the last stage's DEF with the base's
ECO_AFTER_DEF ?= $(ECO_LAYOUT)/mee_slice.def

.PHONY: eco-layout-slice eco-gds-slice eco-stage-force
eco-layout-slice: $(ECO_LAYOUT)/mee_slice.odb
eco-gds-slice: $(ECO_GDS)
eco-stage-force:

# Patch: the revised registers' fan-in cones, cut where the database has a net
# of the same function. New flops take the base's scan twins.
ECO_PATCH_LIBS = $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))
ECO_SCAN_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# Synthesized RTL of a stage: the whole revision's for the last stage, and
# for an earlier one the revision with the series cut after its RTL patch,
# built by the same rules in a folder of its own
eco_stage_netlist = $(if $(filter $(1),$(ECO_LAST_STAGE)),$(ECO)/mee_slice/synth/mee_slice.v,$(ECO)/partial/$(1)/mee_slice/synth/mee_slice.v)

# Arguments: stage
define eco_partial_rules
$(call eco_stage_netlist,$(1)): eco-stage-force
	@$$(MAKE) --no-print-directory ECO=$(ECO)/partial/$(1) ECO_UPTO=rtl/$(1).patch synth-slice-eco
endef

# Arguments: stage, previous stage (empty for the first)
define eco_stage_rules
ECO_STAGE_IN_DB.$(1) = $(if $(2),$(call eco_stage_dir,$(2))/mee_slice.odb,$(ECO_BASE_DB))
ECO_STAGE_IN_NETLIST.$(1) = $(if $(2),$(call eco_stage_dir,$(2))/mee_slice.v,$(ECO_BASE_NETLIST))
ECO_STAGE_IN_SPEF.$(1) = $(if $(2),$(call eco_stage_dir,$(2))/mee_slice.spef,$(ECO_BASE_SPEF))
ECO_STAGE_IN_CHAINS.$(1) = $(if $(2),$(call eco_stage_dir,$(2))/scan_chains.txt,$(ECO_BASE_CHAINS))
ECO_STAGE_IN_DEF.$(1) = $(if $(2),$(call eco_stage_dir,$(2))/mee_slice.def,$(ECO_BASE_DEF_FILE))

$(call eco_stage_dir,$(1))/patch.sum: layout-force | $$(ECO_STAGE_IN_NETLIST.$(1)) $(call eco_stage_netlist,$(1))
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/scripts/eco_patch.py $$(ECO_STAGE_IN_NETLIST.$(1)) \
	  $(call eco_stage_netlist,$(1)) $$(ECO_PATCH_LIBS),$$(ECO_SCAN_MAP) $$(ECO_CELL_LIMIT) eco_$(1))

$(call eco_stage_dir,$(1))/patch.txt: $(call eco_stage_dir,$(1))/patch.sum
	@echo "layout: mee_slice $(1) patch"
	@rm -f $$@
	$$(PYTHON) scripts/eco_patch.py --base $$(ECO_STAGE_IN_NETLIST.$(1)) --revised $(call eco_stage_netlist,$(1)) \
	  --lib $$(ECO_PATCH_LIBS) --scan-map $$(ECO_SCAN_MAP) --hold scan_en=0 --inserted 'scan_out*' \
	  --prefix eco_$(1) --limit $$(ECO_CELL_LIMIT) -o $$@ > $(call eco_stage_dir,$(1))/patch.log 2>&1 \
	  || { tail -20 $(call eco_stage_dir,$(1))/patch.log; rm -f $$@; exit 1; }
	@grep -E '^eco_patch: +(new|changed) |^eco_patch: (patch|check):' $(call eco_stage_dir,$(1))/patch.log

# Layout edit, routing, fill and timing
$(call eco_stage_dir,$(1))/inputs.sum: layout-force | $$(ECO_STAGE_IN_DB.$(1)) $(call eco_stage_dir,$(1))/patch.txt
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/flow/slice/eco_stage.tcl $$(SLICE_CORNER_FIXED) \
	  $$(ECO_STAGE_IN_DB.$(1)) $$(ECO_STAGE_IN_SPEF.$(1)) $$(ECO_STAGE_IN_CHAINS.$(1)) \
	  $(call eco_stage_dir,$(1))/patch.txt,$$(SLICE_CORNER_WORDS) $(1))

$(call eco_stage_dir,$(1))/mee_slice.odb: $(call eco_stage_dir,$(1))/inputs.sum
	$$(call run_stage,mee_slice,eco_$(1),flow/slice/eco_stage.tcl,$$(SLICE_CORNER_ENV) ECO_STAGE=$(1) \
	  INPUT_DB=$$(abspath $$(ECO_STAGE_IN_DB.$(1))) INPUT_SPEF=$$(abspath $$(ECO_STAGE_IN_SPEF.$(1))) \
	  PATCH=$$(abspath $(call eco_stage_dir,$(1))/patch.txt) SCAN_CHAINS=$$(abspath $$(ECO_STAGE_IN_CHAINS.$(1))))

$(call eco_stage_dir,$(1))/mee_slice.def $(call eco_stage_dir,$(1))/mee_slice.v \
  $(call eco_stage_dir,$(1))/mee_slice.spef $(call eco_stage_dir,$(1))/scan_chains.txt: \
  $(call eco_stage_dir,$(1))/mee_slice.odb

# This ECO's extent against the database that it edits
.PHONY: eco-extent-$(1)
eco-extent-$(1): $(call eco_stage_dir,$(1))/mee_slice.def
	$$(ECO_EXTENT) $$(ECO_STAGE_IN_DEF.$(1)) $(call eco_stage_dir,$(1))/mee_slice.def
endef

$(foreach pair,$(ECO_STAGE_PAIRS),$(eval $(call eco_stage_rules,$(firstword $(subst :, ,$(pair))),$(filter-out none,$(lastword $(subst :, ,$(pair)))))))
$(foreach stage,$(filter-out $(ECO_LAST_STAGE),$(ECO_STAGES)),$(eval $(call eco_partial_rules,$(stage))))

# The revision's layout is the last stage's, copied under one name
ECO_LAYOUT_FILES = mee_slice.odb mee_slice.def mee_slice.v mee_slice.spef scan_chains.txt
$(ECO_LAYOUT)/mee_slice.odb: $(addprefix $(call eco_stage_dir,$(ECO_LAST_STAGE))/,$(ECO_LAYOUT_FILES))
	@test -n "$(ECO_LAST_STAGE)" || { echo "eco: the series names no RTL patch"; exit 1; }
	@mkdir -p $(ECO_LAYOUT)
	@for file in $(filter-out mee_slice.odb,$(ECO_LAYOUT_FILES)) mee_slice.odb; do \
	  cp $(call eco_stage_dir,$(ECO_LAST_STAGE))/$$file $(ECO_LAYOUT)/$$file || exit 1; done
	@echo "layout: mee_slice revision from stage $(ECO_LAST_STAGE)"

$(addprefix $(ECO_LAYOUT)/,$(filter-out mee_slice.odb,$(ECO_LAYOUT_FILES))): $(ECO_LAYOUT)/mee_slice.odb

.PHONY: eco-extent-stages
eco-extent-stages: $(ECO_STAGES:%=eco-extent-%)

# Stream the edited layout as the base's is streamed
$(ECO)/mee_slice/gds/inputs.sum: layout-force | $(ECO_LAYOUT)/mee_slice.odb
	$(call content_stamp,$@,$(LAYOUT_ROOT)/scripts/stream_gds.py $(ECO_LAYOUT)/mee_slice.def \
	  $(LAYER_TECH) $(GDS_CELLS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(ECO_GDS): $(ECO)/mee_slice/gds/inputs.sum
	@echo "layout: mee_slice revision gds"
	@rm -f $@
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_LAYOUT)/mee_slice.def --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_CELLS) --log $(ECO)/mee_slice/stages.log \
	  -o $@ > $(dir $@)gds.log 2>&1 || { tail -20 $(dir $@)gds.log; rm -f $@; exit 1; }
	@grep '^report:' $(dir $@)gds.log || true
