# Integrity status ECO on the routed slice

# The ECO edits the base's final slice database, which the timing ECO stage
# writes with its netlist and extraction. The base's layout stages are not
# rerun here.
ECO_BASE_DB = $(SLICE_BUILD)/eco/mee_slice.odb
ECO_BASE_NETLIST = $(SLICE_BUILD)/eco/mee_slice.v
ECO_BASE_SPEF = $(SLICE_BUILD)/eco/mee_slice.spef
ECO_BASE_CHAINS = $(SLICE_BUILD)/place/scan_chains.txt
ECO_REVISED_NETLIST = $(ECO)/mee_slice/synth/mee_slice.v
ECO_LAYOUT = $(ECO)/mee_slice/layout
ECO_GDS = $(ECO)/mee_slice/gds/mee_slice.gds
ECO_CELL_LIMIT = 300

# The extent check compares this stage's DEF with the base's
ECO_AFTER_DEF ?= $(ECO_LAYOUT)/mee_slice.def

.PHONY: eco-layout-slice eco-gds-slice
eco-layout-slice: $(ECO_LAYOUT)/mee_slice.odb
eco-gds-slice: $(ECO_GDS)

# Patch: the revised registers' fan-in cones, cut where the base has a net of
# the same function. New flops take the base's scan twins.
ECO_PATCH_LIBS = $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))
ECO_SCAN_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

$(ECO_LAYOUT)/patch.sum: layout-force | $(ECO_BASE_NETLIST) $(ECO_REVISED_NETLIST)
	$(call content_stamp,$@,$(LAYOUT_ROOT)/scripts/eco_patch.py $(ECO_BASE_NETLIST) $(ECO_REVISED_NETLIST) \
	  $(ECO_PATCH_LIBS),$(ECO_SCAN_MAP) $(ECO_CELL_LIMIT))

$(ECO_LAYOUT)/patch.txt: $(ECO_LAYOUT)/patch.sum
	@echo "layout: mee_slice integrity status patch"
	@rm -f $@
	$(PYTHON) scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --revised $(ECO_REVISED_NETLIST) \
	  --lib $(ECO_PATCH_LIBS) --scan-map $(ECO_SCAN_MAP) --hold scan_en=0 --inserted 'scan_out*' \
	  --limit $(ECO_CELL_LIMIT) -o $@ > $(ECO_LAYOUT)/patch.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/patch.log; rm -f $@; exit 1; }
	@grep -E '^eco_patch: +(new|changed) |^eco_patch: (patch|check):' $(ECO_LAYOUT)/patch.log

# Layout edit, routing, fill and timing
$(ECO_LAYOUT)/inputs.sum: layout-force | $(ECO_BASE_DB) $(ECO_LAYOUT)/patch.txt
	$(call content_stamp,$@,$(LAYOUT_ROOT)/flow/slice/eco_integrity_status.tcl $(SLICE_CORNER_FIXED) \
	  $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BASE_CHAINS) $(ECO_LAYOUT)/patch.txt,$(SLICE_CORNER_WORDS))

$(ECO_LAYOUT)/mee_slice.odb: $(ECO_LAYOUT)/inputs.sum
	$(call run_stage,mee_slice,eco_integrity_status,flow/slice/eco_integrity_status.tcl,$(SLICE_CORNER_ENV) \
	  INPUT_DB=$(abspath $(ECO_BASE_DB)) INPUT_SPEF=$(abspath $(ECO_BASE_SPEF)) \
	  PATCH=$(abspath $(ECO_LAYOUT)/patch.txt) SCAN_CHAINS=$(abspath $(ECO_BASE_CHAINS)))

$(ECO_LAYOUT)/mee_slice.def $(ECO_LAYOUT)/mee_slice.v $(ECO_LAYOUT)/mee_slice.spef \
  $(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/mee_slice.odb

# Stream the edited layout as the base's is streamed
$(ECO)/mee_slice/gds/inputs.sum: layout-force | $(ECO_LAYOUT)/mee_slice.odb
	$(call content_stamp,$@,$(LAYOUT_ROOT)/scripts/stream_gds.py $(ECO_LAYOUT)/mee_slice.def \
	  $(LAYER_TECH) $(GDS_CELLS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

$(ECO_GDS): $(ECO)/mee_slice/gds/inputs.sum
	@echo "layout: mee_slice integrity status gds"
	@rm -f $@
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_LAYOUT)/mee_slice.def --tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_CELLS) --log $(ECO)/mee_slice/stages.log \
	  -o $@ > $(dir $@)gds.log 2>&1 || { tail -20 $(dir $@)gds.log; rm -f $@; exit 1; }
	@grep '^report:' $(dir $@)gds.log || true
