# Layout stages

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
IMAGE_TOOL ?= openroad

# Files and libraries, where the common settings have not given them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
SLOW_LIBS ?= $(foreach vt,LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
SLVT_MAX_PCT ?= 28

SLICE_SYNTH_NETLIST ?= build/mee_slice/synth/mee_slice.v
SLICE_SDC ?= constraints/mee_slice.sdc
TOP_SYNTH_NETLIST ?= build/mee_top/synth/mee_top.v
TOP_SDC ?= constraints/mee_top.sdc
SLICE_ABSTRACT ?= build/mee_slice/views/mee_slice.lef
SLICE_TIMING ?= build/mee_slice/views/mee_slice_slow.lib

SLICE_BUILD := build/mee_slice
TOP_BUILD := build/mee_top
COMMON_TCL := $(filter-out %/image.tcl,$(wildcard $(LAYOUT_ROOT)/flow/common/*.tcl))
LAYOUT_SCRIPTS := $(addprefix $(LAYOUT_ROOT)/scripts/,layout_files.py utilization.py slvt_share.py)

.PHONY: floorplan-slice pdn-slice place-slice dplace-slice floorplan-top place-top layout-force

floorplan-slice: $(SLICE_BUILD)/floorplan/mee_slice.odb
pdn-slice: $(SLICE_BUILD)/pdn/mee_slice.odb
place-slice: $(SLICE_BUILD)/place/mee_slice.odb $(SLICE_BUILD)/place/slice.png
dplace-slice: $(SLICE_BUILD)/dplace/mee_slice.odb $(SLICE_BUILD)/dplace/slice.png
floorplan-top: $(TOP_BUILD)/floorplan/mee_top.odb
place-top: $(TOP_BUILD)/place/mee_top.odb $(TOP_BUILD)/place/top.png

# Rewrite the stamp $(1) only if the digest of the files $(2) and the words
# $(3) changed. A stage runs again on that, not on a date. The digest is taken
# when the recipe runs, since a stage's input database exists only once the
# stage before it has run.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "layout: inputs changed for $(1)"; fi
endef

layout-force:

# Run a layout stage: $(1) design, $(2) stage, $(3) script, $(4) environment
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include the router's make file"; exit 1; }
	@echo "layout: $(1) $(2)"
	@rm -f $(dir $@)$(1).odb
	@cd $(LAYOUT_ROOT) && env OUT_DIR=$(abspath $(dir $@)) DESIGN=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" $(4) \
	  $(PNR) $(3) > $(abspath $(dir $@))/$(2).log 2>&1 \
	  || { tail -40 $(abspath $(dir $@))/$(2).log; rm -f $(abspath $(dir $@))/$(1).odb; exit 1; }
	@grep '^report:' $(dir $@)$(2).log || true
endef

SLICE_ENV = MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" SDC=$(abspath $(SLICE_SDC))
SLICE_FIXED = $(LAYOUT_ROOT)/flow/slice/settings.tcl $(COMMON_TCL) $(LAYOUT_SCRIPTS) $(SLICE_SDC)
SLICE_WORDS = $(PNR) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS)

# Slice stages: name, script, input stage
SLICE_STAGES := floorplan:floorplan.tcl: scan:scan_swap.tcl:floorplan pdn:pdn.tcl:scan \
  gplace:global_place.tcl:pdn place:stitch.tcl:gplace dplace:detail_place.tcl:place

define slice_stage
$(SLICE_BUILD)/$(1)/inputs.sum: layout-force | $(if $(3),$(SLICE_BUILD)/$(3)/mee_slice.odb,$(SLICE_SYNTH_NETLIST))
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/flow/slice/$(2) $(SLICE_FIXED) \
	  $(if $(3),$(SLICE_BUILD)/$(3)/mee_slice.odb,$(SLICE_SYNTH_NETLIST)),$(SLICE_WORDS))

$(SLICE_BUILD)/$(1)/mee_slice.odb: $(SLICE_BUILD)/$(1)/inputs.sum
	$$(call run_stage,mee_slice,$(1),flow/slice/$(2),$(SLICE_ENV) \
	  $(if $(3),INPUT_DB=$(abspath $(SLICE_BUILD)/$(3)/mee_slice.odb),NETLIST=$(abspath $(SLICE_SYNTH_NETLIST))))
endef

$(foreach stage,$(SLICE_STAGES),$(eval $(call slice_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(SLICE_BUILD)/place/mee_slice.lef $(SLICE_BUILD)/place/mee_slice.lib $(SLICE_BUILD)/place/mee_slice.def \
  $(SLICE_BUILD)/place/mee_slice.v: $(SLICE_BUILD)/place/mee_slice.odb

# Early sign-off reads the placed slice
SLICE_EARLY_INPUT = $(SLICE_BUILD)/place/mee_slice.def
SLICE_LAST_NETLIST = $(SLICE_BUILD)/place/mee_slice.v

# Pictures come from the DEF, since the viewer can't read the router's database
%/slice.png: %/mee_slice.odb
	cd $(LAYOUT_ROOT) && env QT_QPA_PLATFORM=offscreen DEF=$(abspath $*/mee_slice.def) IMAGE=$(abspath $@) \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  $(IMAGE_TOOL) -exit -no_splash flow/common/image.tcl > $(abspath $*)/image.log 2>&1 \
	  || { tail -20 $(abspath $*)/image.log; exit 1; }

# Top stages
TOP_ENV = MACRO_LEFS="$(MACRO_LEFS) $(abspath $(SLICE_ABSTRACT))" \
  SLOW_LIBS="$(SLOW_LIBS) $(abspath $(SLICE_TIMING))" SDC=$(abspath $(TOP_SDC))
TOP_FIXED = $(LAYOUT_ROOT)/flow/top/settings.tcl $(COMMON_TCL) $(LAYOUT_SCRIPTS) $(TOP_SDC) \
  $(SLICE_ABSTRACT) $(SLICE_TIMING)
TOP_WORDS = $(SLICE_WORDS)
TOP_STAGES := floorplan:floorplan.tcl: pdn:pdn.tcl:floorplan place:place.tcl:pdn

define top_stage
$(TOP_BUILD)/$(1)/inputs.sum: layout-force | $(if $(3),$(TOP_BUILD)/$(3)/mee_top.odb,$(TOP_SYNTH_NETLIST)) \
  $(SLICE_ABSTRACT) $(SLICE_TIMING)
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/flow/top/$(2) $(TOP_FIXED) \
	  $(if $(3),$(TOP_BUILD)/$(3)/mee_top.odb,$(TOP_SYNTH_NETLIST)),$(TOP_WORDS))

$(TOP_BUILD)/$(1)/mee_top.odb: $(TOP_BUILD)/$(1)/inputs.sum
	$$(call run_stage,mee_top,$(1),flow/top/$(2),$(TOP_ENV) \
	  $(if $(3),INPUT_DB=$(abspath $(TOP_BUILD)/$(3)/mee_top.odb),NETLIST=$(abspath $(TOP_SYNTH_NETLIST))))
endef

$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

%/top.png: %/mee_top.odb
	cd $(LAYOUT_ROOT) && env QT_QPA_PLATFORM=offscreen DEF=$(abspath $*/mee_top.def) IMAGE=$(abspath $@) \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(SLICE_ABSTRACT))" \
	  $(IMAGE_TOOL) -exit -no_splash flow/common/image.tcl > $(abspath $*)/image.log 2>&1 \
	  || { tail -20 $(abspath $*)/image.log; exit 1; }

# Floorplan, scan and cell-mix checks on the placed slice
SLICE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
.PHONY: check-slice-floorplan
check-slice-floorplan: $(SLICE_BUILD)/place/mee_slice.odb
	$(PYTHON) scripts/check_floorplan.py --lef $(SLICE_LEFS) --settings flow/slice/settings.tcl \
	  --floorplan $(SLICE_BUILD)/floorplan/mee_slice.def --chains $(SLICE_BUILD)/place/scan_chains.txt \
	  $(SLICE_BUILD)/place/mee_slice.def
	$(PYTHON) scripts/slvt_share.py --limit $(SLVT_MAX_PCT) $(SLICE_BUILD)/place/mee_slice.def
	$(PYTHON) scripts/utilization.py --lef $(SLICE_LEFS) -- $(SLICE_BUILD)/place/mee_slice.def

# Clock tree, routing, GDS and timing views of the slice
# These stages time the slow and the fast corner together. The macros have a
# typical view only, which serves both corners.
FAST_LIBS ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS ?= $(subst _SS_,_TT_,$(SLOW_LIBS))
PYTHON_EXE ?= python3
GDS_CELLS ?= $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
ROUTE_TIME_LIMIT ?= 5400

.PHONY: cts-slice route-slice eco-slice gds-slice views-slice

cts-slice: $(SLICE_BUILD)/cts/mee_slice.odb
route-slice: $(SLICE_BUILD)/route/mee_slice.odb
eco-slice: $(SLICE_BUILD)/eco/mee_slice.odb $(SLICE_BUILD)/eco/routed.png
gds-slice: $(SLICE_BUILD)/gds/mee_slice.gds
views-slice: $(SLICE_BUILD)/views/mee_slice.lef $(SLICE_BUILD)/views/mee_slice_slow.lib \
  $(SLICE_BUILD)/views/mee_slice_typical.lib $(SLICE_BUILD)/views/mee_slice_fast.lib

SLICE_CORNER_ENV = $(SLICE_ENV) FAST_LIBS="$(FAST_LIBS)" ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)
SLICE_VIEW_ENV = $(SLICE_CORNER_ENV) TYPICAL_LIBS="$(TYPICAL_LIBS)"
SLICE_CORNER_FIXED = $(SLICE_FIXED) $(LAYOUT_ROOT)/flow/slice/corners.tcl
SLICE_CORNER_WORDS = $(SLICE_WORDS) $(FAST_LIBS) $(ROUTE_TIME_LIMIT)
SLICE_CORNER_STAGES := cts:cts.tcl:dplace route:route.tcl:cts

define slice_corner_stage
$(SLICE_BUILD)/$(1)/inputs.sum: layout-force | $(SLICE_BUILD)/$(3)/mee_slice.odb
	$$(call content_stamp,$$@,$(LAYOUT_ROOT)/flow/slice/$(2) $(SLICE_CORNER_FIXED) \
	  $(SLICE_BUILD)/$(3)/mee_slice.odb,$(SLICE_CORNER_WORDS))

$(SLICE_BUILD)/$(1)/mee_slice.odb: $(SLICE_BUILD)/$(1)/inputs.sum
	$$(call run_stage,mee_slice,$(1),flow/slice/$(2),$(SLICE_CORNER_ENV) \
	  INPUT_DB=$(abspath $(SLICE_BUILD)/$(3)/mee_slice.odb))
endef

$(foreach stage,$(SLICE_CORNER_STAGES),$(eval $(call slice_corner_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(SLICE_BUILD)/cts/mee_slice.def $(SLICE_BUILD)/route/mee_slice.def $(SLICE_BUILD)/eco/mee_slice.def: \
  %/mee_slice.def: %/mee_slice.odb
$(SLICE_BUILD)/route/mee_slice.spef: $(SLICE_BUILD)/route/mee_slice.odb

# Timing ECO on the routed slice, which keeps the database as routed where
# timing is met
$(SLICE_BUILD)/eco/inputs.sum: layout-force | $(SLICE_BUILD)/route/mee_slice.odb
	$(call content_stamp,$@,$(LAYOUT_ROOT)/flow/eco.tcl $(SLICE_CORNER_FIXED) \
	  $(SLICE_BUILD)/route/mee_slice.odb $(SLICE_BUILD)/route/mee_slice.spef,$(SLICE_CORNER_WORDS))

$(SLICE_BUILD)/eco/mee_slice.odb: $(SLICE_BUILD)/eco/inputs.sum
	$(call run_stage,mee_slice,eco,flow/eco.tcl,$(SLICE_CORNER_ENV) LEVEL=slice \
	  INPUT_DB=$(abspath $(SLICE_BUILD)/route/mee_slice.odb) INPUT_SPEF=$(abspath $(SLICE_BUILD)/route/mee_slice.spef))

# The routed picture shows the signal wires too
$(SLICE_BUILD)/eco/routed.png: $(SLICE_BUILD)/eco/mee_slice.odb
	cd $(LAYOUT_ROOT) && env QT_QPA_PLATFORM=offscreen DEF=$(abspath $(SLICE_BUILD)/eco/mee_slice.def) \
	  IMAGE=$(abspath $@) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  $(IMAGE_TOOL) -exit -no_splash flow/slice/routed_image.tcl > $(abspath $(SLICE_BUILD)/eco)/image.log 2>&1 \
	  || { tail -20 $(abspath $(SLICE_BUILD)/eco)/image.log; exit 1; }

# A global route that overflows leaves its congestion report and layout in
# the route folder. This draws them.
.PHONY: congestion-slice
congestion-slice:
	$(PYTHON) scripts/congestion_image.py --def $(SLICE_BUILD)/route/congestion.def \
	  --report $(SLICE_BUILD)/route/congestion.rpt -o $(SLICE_BUILD)/route/congestion.png

# Stream the routed layout with the kit's cells kept as instances
$(SLICE_BUILD)/gds/inputs.sum: layout-force | $(SLICE_BUILD)/eco/mee_slice.odb
	$(call content_stamp,$@,$(LAYOUT_ROOT)/scripts/stream_gds.py $(SLICE_BUILD)/eco/mee_slice.def \
	  $(LAYER_TECH) $(GDS_CELLS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(SLICE_BUILD)/gds/mee_slice.gds: $(SLICE_BUILD)/gds/inputs.sum
	@echo "layout: mee_slice gds"
	@rm -f $@
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SLICE_BUILD)/eco/mee_slice.def --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_CELLS) --log $(SLICE_BUILD)/stages.log \
	  -o $@ > $(SLICE_BUILD)/gds/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/gds/gds.log; rm -f $@; exit 1; }
	@grep '^report:' $(SLICE_BUILD)/gds/gds.log || true

# Timing views, one corner a session
# A session with both corners loaded would give the fast view the slow
# corner's clock-to-output. The views are written from a copy of the SDC
# without set_driving_cell, whose cell would be counted into every arc.
# Arguments: views folder, final database
define slice_views
$(1)/mee_slice_views.sdc: $$(SLICE_SDC)
	@mkdir -p $$(dir $$@)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
	! grep -q set_driving_cell $$@

$(1)/inputs.sum: layout-force | $(2)
	$$(call content_stamp,$$@,$$(LAYOUT_ROOT)/flow/slice/views.tcl $$(SLICE_CORNER_FIXED) \
	  $(2),$$(SLICE_CORNER_WORDS))

$(call slice_view,slow,$(1),$(2))

$(call slice_view,typical,$(1),$(2))

$(call slice_view,fast,$(1),$(2))

$(1)/mee_slice.lef: $(1)/mee_slice_slow.lib $$(LAYOUT_ROOT)/scripts/abstract_edges.py
	$$(PYTHON) scripts/abstract_edges.py --closed $(1)/mee_slice_closed.lef \
	  --exact $(1)/mee_slice_drawn.lef --band $$(ABSTRACT_EDGE_UM) -o $$@ \
	  || { rm -f $$@; exit 1; }
endef

# Arguments: corner, views folder, final database
define slice_view
$(2)/mee_slice_$(1).lib: $(2)/inputs.sum $(2)/mee_slice_views.sdc
	@test -n "$$(PNR)" || { echo "PNR is not set: include the router's make file"; exit 1; }
	@echo "layout: mee_slice $(1) view"
	@rm -f $$@
	@cd $(LAYOUT_ROOT) && env OUT_DIR=$(abspath $(2)) DESIGN=mee_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" $(SLICE_VIEW_ENV) SDC=$(abspath $(2)/mee_slice_views.sdc) \
	  CORNER=$(1) INPUT_DB=$(abspath $(3)) \
	  $$(PNR) flow/slice/views.tcl > $(abspath $(2))/$(1).log 2>&1 \
	  || { tail -40 $(abspath $(2))/$(1).log; rm -f $$@; exit 1; }
	@grep '^report:' $(2)/$(1).log || true
endef

# The top's router sees the slice's metal as drawn within this band of each
# edge and a closed obstruction inside it
ABSTRACT_EDGE_UM = 2.0

$(eval $(call slice_views,$(SLICE_BUILD)/views,$(SLICE_BUILD)/eco/mee_slice.odb))
