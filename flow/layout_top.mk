# Top clock tree, routing and GDS

SLICE_FAST_TIMING ?= $(SLICE_BUILD)/views/mee_slice_fast.lib
SLICE_GDS ?= $(SLICE_BUILD)/gds/mee_slice.gds

.PHONY: cts-top route-top eco-top gds-top power-sources-top gds-top-selftest

cts-top: $(TOP_BUILD)/cts/mee_top.odb
route-top: $(TOP_BUILD)/route/mee_top.odb
eco-top: $(TOP_BUILD)/eco/mee_top.odb $(TOP_BUILD)/eco/routed.png
gds-top: $(TOP_BUILD)/gds/mee_top.gds
power-sources-top: $(TOP_BUILD)/route/power_sources.toml

# Both corners, each with its own view of the slice
TOP_CORNER_ENV = MACRO_LEFS="$(MACRO_LEFS) $(abspath $(SLICE_ABSTRACT))" \
  SLOW_LIBS="$(SLOW_LIBS) $(abspath $(SLICE_TIMING))" \
  FAST_LIBS="$(FAST_LIBS) $(abspath $(SLICE_FAST_TIMING))" \
  SLICE_SLOW_VIEW=$(abspath $(SLICE_TIMING)) SLICE_FAST_VIEW=$(abspath $(SLICE_FAST_TIMING)) \
  SDC=$(abspath $(TOP_SDC)) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)
TOP_CORNER_FIXED = $(TOP_FIXED) $(SLICE_FAST_TIMING) $(LAYOUT_ROOT)/flow/slice/corners.tcl \
  $(LAYOUT_ROOT)/flow/top/clock.tcl $(LAYOUT_ROOT)/flow/top/ports.tcl
TOP_CORNER_WORDS = $(TOP_WORDS) $(FAST_LIBS) $(ROUTE_TIME_LIMIT)
TOP_CORNER_STAGES := cts:cts.tcl:place route:route.tcl:cts

define top_corner_stage
$(TOP_BUILD)/$(1)/inputs.sum: layout-force | $(TOP_BUILD)/$(3)/mee_top.odb $(SLICE_FAST_TIMING)
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/flow/top/$(2) $(TOP_CORNER_FIXED) \
	  $(TOP_BUILD)/$(3)/mee_top.odb,$(TOP_CORNER_WORDS))

$(TOP_BUILD)/$(1)/mee_top.odb: $(TOP_BUILD)/$(1)/inputs.sum
	$$(call run_stage,mee_top,$(1),flow/top/$(2),$(TOP_CORNER_ENV) \
	  INPUT_DB=$(abspath $(TOP_BUILD)/$(3)/mee_top.odb))
endef

$(foreach stage,$(TOP_CORNER_STAGES),$(eval $(call top_corner_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(TOP_BUILD)/cts/mee_top.def $(TOP_BUILD)/route/mee_top.def $(TOP_BUILD)/repair/mee_top.def $(TOP_BUILD)/eco/mee_top.def: %/mee_top.def: %/mee_top.odb

# Extract the routed top as sign-off does
# The router's own extraction gives the clock trunk's wires about a quarter
# less delay than sign-off's, and unevenly from slice to slice (run T12), so
# the ECO stage balances the slice clock pins and repairs timing on this one.
EXTRACT_TOOL ?= openroad
TOP_SIGNOFF_SPEF = $(TOP_BUILD)/route/signoff.spef
TOP_REPAIR_SPEF = $(TOP_BUILD)/repair/signoff.spef

# Arguments: stage
define top_extraction
$(TOP_BUILD)/$(1)/signoff.spef: $(TOP_BUILD)/$(1)/mee_top.odb $(LAYOUT_ROOT)/flow/top/extract.tcl $(SLICE_ABSTRACT)
	@echo "layout: mee_top $(1) extraction"
	@rm -f $$@
	cd $(LAYOUT_ROOT) && env LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(SLICE_ABSTRACT))" \
	  DEF=$(abspath $(TOP_BUILD)/$(1)/mee_top.def) RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$$(abspath $$@) \
	  $(EXTRACT_TOOL) -exit -no_splash -no_init flow/top/extract.tcl > $(abspath $(TOP_BUILD)/$(1))/extract.log 2>&1 \
	  || { tail -20 $(abspath $(TOP_BUILD)/$(1))/extract.log; rm -f $$@; exit 1; }
endef

$(foreach stage,route repair,$(eval $(call top_extraction,$(stage))))

# Timing ECO on the routed top, in two passes
# The first pass (repair) balances the slice clock pins, aligns the top
# registers and repairs timing, then times its routed result with the router's
# own extraction, which can read the clock far from sign-off's (run T27: slice
# pin spread 17.6 ps and top registers 7.3 ps early, against 7.1 ps and 5.7 ps
# late in sign-off's extraction). The second pass (eco) times the first one's
# wires with sign-off's extraction and repairs only what that shows.
# The second pass also slows the nets into the slice input pins that flat
# timing read short of hold (flow/top/flat_hold.tcl). Their list,
# FLAT_HOLD_PINS, is written by make flat-hold-pins from a flat timing run and
# committed with the figures that the run read.
# Arguments: stage, input stage, input SPEF, further stamped files, further environment
define top_eco_pass
$(TOP_BUILD)/$(1)/inputs.sum: layout-force | $(TOP_BUILD)/$(2)/mee_top.odb $(3)
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/flow/eco.tcl $(TOP_CORNER_FIXED) \
	  $(TOP_BUILD)/$(2)/mee_top.odb $(3) $(4),$(TOP_CORNER_WORDS) $(5))

$(TOP_BUILD)/$(1)/mee_top.odb: $(TOP_BUILD)/$(1)/inputs.sum
	$$(call run_stage,mee_top,$(1),flow/eco.tcl,$(TOP_CORNER_ENV) LEVEL=top \
	  INPUT_DB=$(abspath $(TOP_BUILD)/$(2)/mee_top.odb) INPUT_SPEF=$(abspath $(3)) $(5))
endef

FLAT_HOLD_PINS = flow/top/flat_hold_pins.txt
FLAT_HOLD_TARGET_PS = 3
FLAT_HOLD_ENV = FLAT_HOLD_PINS=$(abspath $(FLAT_HOLD_PINS)) FLAT_HOLD_TARGET_PS=$(FLAT_HOLD_TARGET_PS)

$(eval $(call top_eco_pass,repair,route,$(TOP_SIGNOFF_SPEF)))
$(eval $(call top_eco_pass,eco,repair,$(TOP_REPAIR_SPEF),$(LAYOUT_ROOT)/$(FLAT_HOLD_PINS) \
  $(LAYOUT_ROOT)/flow/top/flat_hold.tcl,$(FLAT_HOLD_ENV)))

# Show that the second pass stops on a listed pin that no slice has
FLAT_HOLD_SELFTEST_DIR = $(TOP_BUILD)/flat_hold_selftest
.PHONY: eco-top-flat-hold-selftest
eco-top-flat-hold-selftest: $(TOP_BUILD)/repair/mee_top.odb $(TOP_REPAIR_SPEF)
	@test -n "$(PNR)" || { echo "PNR is not set: include the router's make file"; exit 1; }
	@rm -rf $(FLAT_HOLD_SELFTEST_DIR) && mkdir -p $(FLAT_HOLD_SELFTEST_DIR)
	@{ head -n 3 $(FLAT_HOLD_PINS); echo 'u_slice7/no_such_pin -2.6 32.7'; } > $(FLAT_HOLD_SELFTEST_DIR)/bad_pins.txt
	@if cd $(LAYOUT_ROOT) && env OUT_DIR=$(abspath $(FLAT_HOLD_SELFTEST_DIR)) DESIGN=mee_top PLATFORM_DIR=$(PLATFORM_DIR) \
	    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" $(TOP_CORNER_ENV) LEVEL=top \
	    INPUT_DB=$(abspath $(TOP_BUILD)/repair/mee_top.odb) INPUT_SPEF=$(abspath $(TOP_REPAIR_SPEF)) \
	    FLAT_HOLD_PINS=$(abspath $(FLAT_HOLD_SELFTEST_DIR))/bad_pins.txt FLAT_HOLD_TARGET_PS=$(FLAT_HOLD_TARGET_PS) \
	    $(PNR) flow/eco.tcl > $(abspath $(FLAT_HOLD_SELFTEST_DIR))/eco.log 2>&1; then \
	  echo "FAIL  the ECO stage took a list with a pin that no slice has"; exit 1; fi
	@grep -q 'u_slice7/no_such_pin is not a connected input' $(FLAT_HOLD_SELFTEST_DIR)/eco.log \
	  || { echo "FAIL  the ECO stage failed without naming the bad pin"; tail -n 5 $(FLAT_HOLD_SELFTEST_DIR)/eco.log; exit 1; }
	@echo "caught  $$(grep -m 1 'no_such_pin' $(FLAT_HOLD_SELFTEST_DIR)/eco.log)"

$(TOP_BUILD)/eco/routed.png: $(TOP_BUILD)/eco/mee_top.odb
	cd $(LAYOUT_ROOT) && env QT_QPA_PLATFORM=offscreen DEF=$(abspath $(TOP_BUILD)/eco/mee_top.def) \
	  IMAGE=$(abspath $@) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(SLICE_ABSTRACT))" \
	  $(IMAGE_TOOL) -exit -no_splash flow/slice/routed_image.tcl > $(abspath $(TOP_BUILD)/eco)/image.log 2>&1 \
	  || { tail -20 $(abspath $(TOP_BUILD)/eco)/image.log; exit 1; }

.PHONY: congestion-top
congestion-top:
	$(PYTHON) scripts/congestion_image.py --def $(TOP_BUILD)/route/congestion.def \
	  --report $(TOP_BUILD)/route/congestion.rpt -o $(TOP_BUILD)/route/congestion.png

# Feed points of the supply under the bumps, for sign-off's IR check
$(TOP_BUILD)/route/power_sources.toml: $(TOP_BUILD)/route/mee_top.odb $(LAYOUT_ROOT)/flow/top/power_sources.tcl
	@test -n "$(PNR)" || { echo "PNR is not set: include the router's make file"; exit 1; }
	@rm -f $@
	cd $(LAYOUT_ROOT) && env OUT_DIR=$(abspath $(dir $@)) INPUT_DB=$(abspath $<) $(TOP_CORNER_ENV) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	  $(PNR) flow/top/power_sources.tcl > $(abspath $(dir $@))/power_sources.log 2>&1 \
	  || { tail -20 $(abspath $(dir $@))/power_sources.log; rm -f $@; exit 1; }
	@grep '^report:' $(dir $@)power_sources.log

# Stream the routed top and merge the slice's own layout under its eight instances
# The top is streamed without the slice's abstract, so that its cell stays
# empty for the merge.
TOP_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Arguments: GDS folder, slice GDS
define top_gds
$(1)/inputs.sum: layout-force | $$(TOP_BUILD)/eco/mee_top.odb $(2)
	$$(call content_stamp,$$@,$$(LAYOUT_ROOT)/scripts/stream_gds.py $$(LAYOUT_ROOT)/scripts/merge_gds.py \
	  $$(TOP_BUILD)/eco/mee_top.def $$(LAYER_TECH) $$(GDS_CELLS) $(2),$$(TOP_GDS_LEFS))

$(1)/mee_top.gds: $(1)/inputs.sum
	@echo "layout: mee_top gds"
	@rm -f $$@ $(1)/mee_top_unmerged.gds
	$$(PYTHON_EXE) scripts/stream_gds.py --def $$(TOP_BUILD)/eco/mee_top.def --tech $$(LAYER_TECH) \
	  --lef $$(TOP_GDS_LEFS) --gds $$(GDS_CELLS) -o $(1)/mee_top_unmerged.gds \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	$$(PYTHON_EXE) scripts/merge_gds.py --top $(1)/mee_top_unmerged.gds --block $(2) \
	  --block-name mee_slice --block-count 8 --log $(dir $(1))stages.log -o $$@ \
	  >> $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; rm -f $$@; exit 1; }
	@grep '^report:\|^check:' $(1)/gds.log
endef

$(eval $(call top_gds,$(TOP_BUILD)/gds,$(SLICE_GDS)))

# Show that the merged-layout check refuses a top whose slice is empty or one short
gds-top-selftest: $(TOP_BUILD)/gds/mee_top.gds
	@rm -rf $(TOP_BUILD)/gds/selftest
	@mkdir -p $(TOP_BUILD)/gds/selftest
	$(PYTHON_EXE) scripts/merge_gds.py --make-bad $(TOP_BUILD)/gds/mee_top.gds --block-name mee_slice \
	  -o $(TOP_BUILD)/gds/selftest/bad.gds > $(TOP_BUILD)/gds/selftest/make_bad.log 2>&1
	@test $$(ls $(TOP_BUILD)/gds/selftest/bad*.gds | wc -l) -eq 2 || { echo "gds-top-selftest: no bad layouts"; exit 1; }
	@for bad in $(TOP_BUILD)/gds/selftest/bad*.gds; do \
	  if $(PYTHON_EXE) scripts/merge_gds.py --check $$bad --block-name mee_slice --block-count 8 \
	      > $$bad.log 2>&1; then \
	    echo "gds-top-selftest: the check passed $$bad"; exit 1; \
	  else \
	    echo "gds-top-selftest: refused $$bad: $$(grep '^check:' $$bad.log | tail -1)"; \
	  fi; \
	done

# Show that the feed point script stops on a layout without the grid
.PHONY: power-sources-top-selftest
power-sources-top-selftest: $(TOP_BUILD)/floorplan/mee_top.odb
	@mkdir -p $(TOP_BUILD)/route/selftest
	@if cd $(LAYOUT_ROOT) && env OUT_DIR=$(abspath $(TOP_BUILD)/route/selftest) INPUT_DB=$(abspath $<) \
	    $(TOP_CORNER_ENV) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	    $(PNR) flow/top/power_sources.tcl > $(abspath $(TOP_BUILD)/route/selftest)/power_sources.log 2>&1; then \
	  echo "power-sources-top-selftest: feed points were found on a layout without the grid"; exit 1; \
	else \
	  echo "power-sources-top-selftest: refused $<: $$(grep '^ERROR' $(TOP_BUILD)/route/selftest/power_sources.log)"; \
	fi
