# Hand-off views for chip integration

# Revision folder
# Each revision gets a folder of its own. An ECO revision sets
# VIEWS_REVISION=eco and points the source variables below at its own
# databases, GDS and sign-off run.
VIEWS_REVISION ?= base
VIEWS_DIR = build/views/$(VIEWS_REVISION)
VIEWS_WORK = build/views/work/$(VIEWS_REVISION)
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_TIMER ?= openroad
VIEWS_THREADS ?= 4
VIEWS_SLACK_TOLERANCE_PS = 0.5

# Sources of each level
# These are read as they stand and never rebuilt from here: a missing one
# fails the target, so that a hand-off never waits on hours of layout.
VIEWS_DATABASE.mee_slice ?= $(SLICE_BUILD)/eco/mee_slice.odb
VIEWS_DEF.mee_slice ?= $(SLICE_BUILD)/eco/mee_slice.def
VIEWS_NETLIST.mee_slice ?= $(SLICE_BUILD)/eco/mee_slice.v
VIEWS_GDS.mee_slice ?= $(SLICE_BUILD)/gds/mee_slice.gds
VIEWS_SIGNOFF.mee_slice ?= $(SIGNOFF_OUT)/mee_slice
VIEWS_SLICE_VIEWS ?= $(SLICE_BUILD)/views
VIEWS_DATABASE.mee_top ?= $(TOP_BUILD)/eco/mee_top.odb
VIEWS_DEF.mee_top ?= $(TOP_BUILD)/eco/mee_top.def
VIEWS_NETLIST.mee_top ?= $(TOP_BUILD)/eco/mee_top.v
VIEWS_GDS.mee_top ?= $(TOP_BUILD)/gds/mee_top.gds
VIEWS_SIGNOFF.mee_top ?= $(SIGNOFF_OUT)/mee_top
VIEWS_GDS_STAMP.mee_slice ?= $(dir $(VIEWS_GDS.mee_slice))inputs.sum
VIEWS_GDS_STAMP.mee_top ?= $(dir $(VIEWS_GDS.mee_top))inputs.sum

# Name of the run that made each level, for the manifest, such as W4
VIEWS_RUN.mee_slice ?=
VIEWS_RUN.mee_top ?=

VIEWS_SDC.mee_slice.func = $(SLICE_SDC)
VIEWS_SDC.mee_slice.shift = $(SLICE_SHIFT_SDC)
VIEWS_SDC.mee_top.func = $(TOP_SDC)
VIEWS_SDC.mee_top.shift = $(TOP_SHIFT_SDC)

# Libraries of each corner
# The SRAMs have a typical view only, which stands in every list.
VIEWS_LIBS.SS = $(call views_ungated,$(SLOW_LIBS))
VIEWS_LIBS.TT = $(call views_ungated,$(subst _SS_,_TT_,$(SLOW_LIBS)))
VIEWS_LIBS.FF = $(call views_ungated,$(subst _SS_,_FF_,$(SLOW_LIBS)))
VIEWS_SLICE_VIEW.SS = slow
VIEWS_SLICE_VIEW.TT = typical
VIEWS_SLICE_VIEW.FF = fast
VIEWS_LIBS.mee_slice.SS = $(VIEWS_LIBS.SS)
VIEWS_LIBS.mee_slice.TT = $(VIEWS_LIBS.TT)
VIEWS_LIBS.mee_slice.FF = $(VIEWS_LIBS.FF)
VIEWS_LIBS.mee_top.SS = $(VIEWS_LIBS.SS) $(VIEWS_DIR)/mee_slice/mee_slice_SS.lib
VIEWS_LIBS.mee_top.TT = $(VIEWS_LIBS.TT) $(VIEWS_DIR)/mee_slice/mee_slice_TT.lib
VIEWS_LIBS.mee_top.FF = $(VIEWS_LIBS.FF) $(VIEWS_DIR)/mee_slice/mee_slice_FF.lib

# Clock gates in shift
# The kit's ICG cells time the clock only under the condition ENA + !ENA * SE.
# With scan_en held at 1 in shift, OpenSTA then passes no edge and leaves
# every register behind a gate untimed, which also moves the mean arrival
# that the port delays count from. Sign-off reads copies of the sequential
# libraries whose clock arcs through the gates lack that condition, and so do
# these sessions.
VIEWS_LIBERTY = build/views/work/liberty
VIEWS_GATE_CONDITION = when : "(ENA) + (!ENA * SE)";
views_ungated = $(foreach lib,$(1),$(if $(findstring /asap7sc7p5t_SEQ_,$(lib)),$(VIEWS_LIBERTY)/$(notdir $(lib)),$(lib)))
VIEWS_UNGATED = $(sort $(filter $(VIEWS_LIBERTY)/%,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBS.$(corner)))))

$(VIEWS_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	awk -v condition='$(VIEWS_GATE_CONDITION)' '/^[[:space:]]*[a-z_]+[[:space:]]*\([^)]*\)[[:space:]]*\{/ { group = $$1; type = "" } \
	  $$1 == "timing_type" { type = $$3 } !(group == "timing" && type ~ /^combinational/ && index($$0, condition)) { print }' \
	  $< > $@.part
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.part) )); echo "views: $(notdir $<) without $$removed gate conditions"; \
	  [ $$removed -gt 0 ] || { echo "views: $< has no gate condition to take out"; exit 1; }
	mv $@.part $@

# Files of each level
views_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v $(VIEWS_CORNERS:%=$(1)/$(1)_%.lib) \
  $(VIEWS_CORNERS:%=$(1)/$(1)_%.spef) $(VIEWS_MODES:%=$(1)/$(1)_%.sdc)
VIEWS_FILES = README.rst $(call views_files,mee_slice) $(call views_files,mee_top)

# Every call checks the folder against its manifest, so that a stray or
# changed file shows even when nothing was rebuilt
.PHONY: views views-force
views: $(VIEWS_DIR)/manifest.txt
	$(PYTHON) scripts/views_manifest.py --check --dir $(VIEWS_DIR)

views-force:

# Sources and their agreement
# Each level's stamp holds the digest of every source and changes only with
# them. The checks tie the files together: the sign-off run judged this
# layout, the GDS was streamed from it, and the slice's views were written
# from its final database.
VIEWS_SCRIPTS = flow/mode_sdc.tcl flow/replay_sdc.tcl flow/common/load.tcl flow/common/checks.tcl \
  scripts/check_digests.py
VIEWS_SLICE_SOURCES = $(VIEWS_SLICE_VIEWS)/mee_slice.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE_VIEWS)/mee_slice_$(VIEWS_SLICE_VIEW.$(corner)).lib)

views_signoff_files = $(VIEWS_SIGNOFF.$(1))/report.json $(VIEWS_SIGNOFF.$(1))/layout/final.odb \
  $(VIEWS_CORNERS:%=$(VIEWS_SIGNOFF.$(1))/parasitics/%.spef)
views_sources = $(VIEWS_DATABASE.$(1)) $(VIEWS_DEF.$(1)) $(VIEWS_NETLIST.$(1)) $(VIEWS_GDS.$(1)) \
  $(VIEWS_GDS_STAMP.$(1)) $(call views_signoff_files,$(1)) $(VIEWS_SDC.$(1).func) $(VIEWS_SDC.$(1).shift) \
  $(VIEWS_SCRIPTS)
VIEWS_SOURCES.mee_slice = $(call views_sources,mee_slice) $(VIEWS_SLICE_VIEWS)/inputs.sum $(VIEWS_SLICE_SOURCES)
VIEWS_SOURCES.mee_top = $(call views_sources,mee_top) flow/top/views.tcl flow/top/settings.tcl scripts/merge_gds.py

VIEWS_CHECK_DIGESTS = $(PYTHON) scripts/check_digests.py
define views_checks.mee_slice
$(VIEWS_CHECK_DIGESTS) $(VIEWS_SIGNOFF.mee_slice)/report.json $(VIEWS_DEF.mee_slice)
$(VIEWS_CHECK_DIGESTS) $(VIEWS_GDS_STAMP.mee_slice) $(VIEWS_DEF.mee_slice)
$(VIEWS_CHECK_DIGESTS) $(VIEWS_SLICE_VIEWS)/inputs.sum $(VIEWS_DATABASE.mee_slice)
endef
# The top must have been signed off on this slice's views
define views_checks.mee_top
$(VIEWS_CHECK_DIGESTS) $(VIEWS_SIGNOFF.mee_top)/report.json $(VIEWS_DEF.mee_top) $(VIEWS_SLICE_SOURCES)
$(VIEWS_CHECK_DIGESTS) $(VIEWS_GDS_STAMP.mee_top) $(VIEWS_DEF.mee_top) $(VIEWS_GDS.mee_slice)
endef

# Arguments: level
define views_stamp
$(VIEWS_WORK)/$(1)/inputs.sum: views-force
	@mkdir -p $$(dir $$@)
	@missing=""; for file in $$(VIEWS_SOURCES.$(1)); do [ -f "$$$$file" ] || missing="$$$$missing $$$$file"; done; \
	  if [ -n "$$$$missing" ]; then echo "views: $(1) lacks$$$$missing"; exit 1; fi
	$$(views_checks.$(1))
	@{ sha256sum $$(VIEWS_SOURCES.$(1)) && echo '$$(strip $$(VIEWS_LIBS.$(1).SS) $$(VIEWS_LIBS.$(1).TT) $$(VIEWS_LIBS.$(1).FF) $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "views: sources of $(1) changed"; fi
endef

$(eval $(call views_stamp,mee_slice))
$(eval $(call views_stamp,mee_top))

# Copies
# Arguments: target, source
define views_copy
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	cp -L $(2) $(1).part
	mv $(1).part $(1)
endef

# Arguments: level
define views_level_copies
$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_WORK)/$(1)/inputs.sum
	$$(call views_copy,$$@,$$(VIEWS_NETLIST.$(1)))

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef): $(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_WORK)/$(1)/inputs.sum
	$$(call views_copy,$$@,$$(VIEWS_SIGNOFF.$(1))/parasitics/$$*.spef)
endef

$(eval $(call views_level_copies,mee_slice))
$(eval $(call views_level_copies,mee_top))

$(VIEWS_DIR)/mee_slice/mee_slice.gds: $(VIEWS_WORK)/mee_slice/inputs.sum
	$(call views_copy,$@,$(VIEWS_GDS.mee_slice))

# The slice's abstract and timing views are those that its flow wrote
$(VIEWS_DIR)/mee_slice/mee_slice.lef: $(VIEWS_WORK)/mee_slice/inputs.sum
	$(call views_copy,$@,$(VIEWS_SLICE_VIEWS)/mee_slice.lef)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/mee_slice/mee_slice_%.lib): $(VIEWS_DIR)/mee_slice/mee_slice_%.lib: $(VIEWS_WORK)/mee_slice/inputs.sum
	$(call views_copy,$@,$(VIEWS_SLICE_VIEWS)/mee_slice_$(VIEWS_SLICE_VIEW.$*).lib)

# Check that the merged top holds the slice's layout under each instance
$(VIEWS_DIR)/mee_top/mee_top.gds: VIEWS_GDS_LOG = $(VIEWS_WORK)/mee_top/gds_check.log
$(VIEWS_DIR)/mee_top/mee_top.gds: $(VIEWS_WORK)/mee_top/inputs.sum
	$(call views_copy,$@.unchecked,$(VIEWS_GDS.mee_top))
	$(PYTHON_EXE) scripts/merge_gds.py --check $@.unchecked --block-name mee_slice --block-count $(TOP_SLICE_COUNT) \
	  > $(VIEWS_GDS_LOG) 2>&1 || { cat $(VIEWS_GDS_LOG); rm -f $@.unchecked; exit 1; }
	@cat $(VIEWS_GDS_LOG)
	mv $@.unchecked $@

# Top abstract and timing views, one corner a session
# The copy of the SDC leaves out set_driving_cell, whose cell would be counted
# into every arc. The slice's view of the same corner times the macro, and the
# wires are timed from the sign-off extraction that goes into the folder.
VIEWS_TOP_SDC = $(VIEWS_WORK)/mee_top/mee_top_views.sdc

$(VIEWS_TOP_SDC): $(VIEWS_WORK)/mee_top/inputs.sum
	grep -v '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $@
	! grep -q set_driving_cell $@

# Arguments: corner
define views_top_corner
$(VIEWS_DIR)/mee_top/mee_top_$(1).lib: $(VIEWS_WORK)/mee_top/inputs.sum $(VIEWS_TOP_SDC) $(VIEWS_DIR)/mee_top/mee_top_$(1).spef \
  $(VIEWS_DIR)/mee_slice/mee_slice.lef $(VIEWS_DIR)/mee_slice/mee_slice_$(1).lib $(filter $(VIEWS_LIBERTY)/%,$(VIEWS_LIBS.$(1)))
	@test -n "$$(PNR)" || { echo "PNR is not set: include the router's make file"; exit 1; }
	@echo "views: mee_top $(1) view"
	@rm -f $$@ $(VIEWS_WORK)/mee_top/$(1)/mee_top_$(1).lib
	@mkdir -p $(VIEWS_WORK)/mee_top/$(1)
	@env OUT_DIR=$(abspath $(VIEWS_WORK)/mee_top/$(1)) CORNER=$(1) INPUT_DB=$$(VIEWS_DATABASE.mee_top) \
	  TECH_LEF="$$(TECH_LEF)" CELL_LEFS="$$(CELL_LEFS)" MACRO_LEFS="$$(MACRO_LEFS) $(VIEWS_DIR)/mee_slice/mee_slice.lef" \
	  CORNER_LIBS="$$(VIEWS_LIBS.mee_top.$(1))" SDC=$(VIEWS_TOP_SDC) SPEF=$(VIEWS_DIR)/mee_top/mee_top_$(1).spef \
	  $$(PNR) flow/top/views.tcl > $(VIEWS_WORK)/mee_top/$(1)/view.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/mee_top/$(1)/view.log; exit 1; }
	@grep '^report:' $(VIEWS_WORK)/mee_top/$(1)/view.log
	cp $(VIEWS_WORK)/mee_top/$(1)/mee_top_$(1).lib $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_corner,$(corner))))

$(VIEWS_DIR)/mee_top/mee_top.lef: $(VIEWS_DIR)/mee_top/mee_top_SS.lib
	$(call views_copy,$@,$(VIEWS_WORK)/mee_top/SS/mee_top.lef)

# Constraints of each mode
# The project's SDC counts port delays from the register that the sign-off
# helper finds nearest the mean clock arrival. A session on the sign-off
# database with every corner's parasitics resolves it, and write_sdc gives a
# file that needs no helper. The file goes into the folder only once the
# stand-alone timer has read it on the hand-off netlist and parasitics
# without a warning and found the writing session's worst slack at SS.
# Arguments: level, mode
define views_mode
$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(VIEWS_WORK)/$(1)/inputs.sum $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_UNGATED) \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(1)_%.spef) $(if $(filter mee_top,$(1)),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/mee_slice/mee_slice_%.lib))
	@echo "views: $(1) $(2) constraints"
	@rm -f $$@ $(VIEWS_WORK)/$(1)/$(2)/$(1)_$(2).sdc
	@mkdir -p $(VIEWS_WORK)/$(1)/$(2)
	@env DESIGN=$(1) MODE=$(2) DATABASE=$$(VIEWS_SIGNOFF.$(1))/layout/final.odb SDC=$$(VIEWS_SDC.$(1).$(2)) \
	  CORNERS="$(VIEWS_CORNERS)" OUT=$(VIEWS_WORK)/$(1)/$(2)/$(1)_$(2).sdc \
	  $(foreach corner,$(VIEWS_CORNERS),LIBS_$(corner)="$$(VIEWS_LIBS.$(1).$(corner))" SPEF_$(corner)=$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
	  $$(VIEWS_TIMER) -exit -no_splash -no_init -threads $$(VIEWS_THREADS) flow/mode_sdc.tcl \
	  > $(VIEWS_WORK)/$(1)/$(2)/write.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)/$(2)/write.log; exit 1; }
	@grep '^report:' $(VIEWS_WORK)/$(1)/$(2)/write.log
	@env DESIGN=$(1) NETLIST=$(VIEWS_DIR)/$(1)/$(1).v LIBS="$$(VIEWS_LIBS.$(1).SS)" SPEF=$(VIEWS_DIR)/$(1)/$(1)_SS.spef \
	  SDC=$(VIEWS_WORK)/$(1)/$(2)/$(1)_$(2).sdc TOLERANCE_PS=$$(VIEWS_SLACK_TOLERANCE_PS) \
	  SETUP_PS=$$$$(sed -n 's/^report: slack SS setup_ps \([^ ]*\) .*/\1/p' $(VIEWS_WORK)/$(1)/$(2)/write.log) \
	  HOLD_PS=$$$$(sed -n 's/^report: slack SS .* hold_ps \([^ ]*\)$$$$/\1/p' $(VIEWS_WORK)/$(1)/$(2)/write.log) \
	  $$(STA) -threads $$(VIEWS_THREADS) flow/replay_sdc.tcl > $(VIEWS_WORK)/$(1)/$(2)/replay.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1)/$(2)/replay.log; exit 1; }
	@grep '^replay:' $(VIEWS_WORK)/$(1)/$(2)/replay.log
	@! sed -n '/^replay: reading/,$$$$p' $(VIEWS_WORK)/$(1)/$(2)/replay.log | grep -i '^warning' \
	  || { echo "views: the timer warned on reading $(1)_$(2).sdc"; exit 1; }
	cp $(VIEWS_WORK)/$(1)/$(2)/$(1)_$(2).sdc $$@
endef

$(foreach level,mee_slice mee_top,$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(level),$(mode)))))

# How the files were made
$(VIEWS_DIR)/README.rst: flow/views_readme.rst
	$(call views_copy,$@,$<)

# Manifest over the whole folder
# The run names count as an input, so that naming a run rewrites it.
$(VIEWS_WORK)/runs.txt: views-force
	@mkdir -p $(dir $@)
	@echo 'mee_slice $(VIEWS_RUN.mee_slice), mee_top $(VIEWS_RUN.mee_top)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_WORK)/runs.txt scripts/views_manifest.py
	$(PYTHON) scripts/views_manifest.py --dir $(VIEWS_DIR) --revision $(VIEWS_REVISION) \
	  $(foreach level,mee_slice mee_top,--level $(level) $(VIEWS_WORK)/$(level)/inputs.sum \
	    $(VIEWS_SIGNOFF.$(level))/report.json '$(VIEWS_RUN.$(level))' \
	    $(foreach mode,$(VIEWS_MODES),--slacks $(level) $(mode) $(VIEWS_WORK)/$(level)/$(mode)/write.log)) \
	  --expect $(VIEWS_FILES)
