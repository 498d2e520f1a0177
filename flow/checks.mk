# Scan and reset simulation checks

# Slice netlist and its chain list
# The placed slice until the routed netlist takes its place
SLICE_CHECK_NETLIST ?= build/mee_slice/place/mee_slice.v
SLICE_CHECK_CHAINS ?= build/mee_slice/place/scan_chains.txt

# Scan shift
SCAN_SIM_BUILD = build/scan_sim
SCAN_SIM_BENCH = tests/scan/scan_shift_tb.sv
SCAN_SIM_MAP = $(SCAN_SIM_BUILD)/chains.map
SCAN_SIM_MACROS = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv

# Kit cell models
# The platform's models come in RVT only, so run-time copies are renamed to
# the LVT and SLVT cells, which share their function. dff.v is left out,
# because it restates the flops without their tables for simulators that
# cannot read them.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_SOURCES = $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
CELL_MODEL_THRESHOLDS = L SL
CELL_MODELS = $(SCAN_SIM_BUILD)/cells
CELL_MODEL_FILES = $(foreach vt,$(CELL_MODEL_THRESHOLDS),$(patsubst %,$(CELL_MODELS)/$(vt)_%,$(notdir $(CELL_MODEL_SOURCES))))

# Reset
RESET_SIM_BUILD = build/reset_sim
RESET_SIM_BENCH = tests/reset/reset_tb.sv
RESET_SIM_SLICE_BENCH = tests/reset/slice_reset_tb.sv
RESET_SIM_RTL = $(ALL_RTL)
RESET_SIM_MODELS = $(sort $(wildcard tb/models/*.sv))

# Start states of the top's runs: unknown everywhere, or random in one module
RESET_SIM_STARTS = unknown random_slices_1 random_slices_2 random_top_3

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest

# A run passes on exit status 0 with its pass line last and no failure line.
# The benches' progress lines are shown after the run.
# Arguments: run command, log, pass line, failure word.
define sim_verdict
	$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^[a-z_]+_tb: ' $(2); \
	last=$$(grep -E '^$(3)$$|$(4)' $(2) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "$(3)" ] || grep -q '$(4)' $(2); then \
	  grep -iE '$(4)|error' $(2) | head -n 20; \
	  echo "FAIL  $(2) (exit $$status)"; exit 1; \
	fi; \
	echo "PASS  $(2)"
endef

# A faulty input passes its test only when the run fails with the expected line.
# Arguments: run command, log, expected line.
define sim_must_fail
	$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL  $(2): the faulty input passed"; exit 1; fi; \
	if ! grep -q '$(3)' $(2); then echo "FAIL  $(2): failed without '$(3)'"; tail -n 5 $(2); exit 1; fi; \
	echo "caught  $(2): $$(grep -m 1 '$(3)' $(2))"
endef

$(CELL_MODELS)/.copied: $(CELL_MODEL_SOURCES)
	@[ -n "$(CELL_MODEL_SOURCES)" ] || { echo "FAIL  no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	rm -rf $(CELL_MODELS) && mkdir -p $(CELL_MODELS)
	for file in $(CELL_MODEL_SOURCES); do \
	  for vt in $(CELL_MODEL_THRESHOLDS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CELL_MODELS)/$${vt}_$$(basename $$file) || exit 1; \
	  done; \
	done
	touch $@

# The chain map is redone on every run, so that it always follows the netlist
define scan_sim_map
	mkdir -p $(SCAN_SIM_BUILD)
	python3 tests/scan/chain_map.py $(SLICE_CHECK_NETLIST) $(SLICE_CHECK_CHAINS) $(SCAN_SIM_MAP)
endef

scan-sim: $(SLICE_CHECK_NETLIST) $(SLICE_CHECK_CHAINS) $(CELL_MODELS)/.copied
	@echo "scan-sim: $(SLICE_CHECK_NETLIST)"
	$(scan_sim_map)
	@$(call sim_verdict,$(call scan_sim_run,$(SLICE_CHECK_NETLIST)),$(SCAN_SIM_BUILD)/scan_sim.log,SCAN PASS,SCAN FAIL)

# Show that the bench fails on a broken chain and on key cells with the plain enable
scan-sim-selftest: $(SLICE_CHECK_NETLIST) $(SLICE_CHECK_CHAINS) $(CELL_MODELS)/.copied
	$(scan_sim_map)
	mkdir -p $(SCAN_SIM_BUILD)/broken
	python3 tests/scan/break_netlist.py move-scan-input $(SLICE_CHECK_NETLIST) \
	  $(SCAN_SIM_BUILD)/broken/move_scan_input.v --chains $(SLICE_CHECK_CHAINS) --chain 3 --index 900
	python3 tests/scan/break_netlist.py plain-key-enable $(SLICE_CHECK_NETLIST) \
	  $(SCAN_SIM_BUILD)/broken/plain_key_enable.v
	@$(call sim_must_fail,$(call scan_sim_run,$(SCAN_SIM_BUILD)/broken/move_scan_input.v),$(SCAN_SIM_BUILD)/broken/move_scan_input.log,SCAN FAIL: chain 3: bit)
	@$(call sim_must_fail,$(call scan_sim_run,$(SCAN_SIM_BUILD)/broken/plain_key_enable.v),$(SCAN_SIM_BUILD)/broken/plain_key_enable.log,SCAN FAIL: key slot 0 comes out)

reset-sim: $(SLICE_CHECK_NETLIST) $(CELL_MODELS)/.copied
	mkdir -p $(RESET_SIM_BUILD)
	@failed=0; \
	$(foreach start,$(RESET_SIM_STARTS),( $(call sim_verdict,$(call reset_sim_run,$(RESET_SIM_RTL),$(start)),$(RESET_SIM_BUILD)/top_$(start).log,RESET PASS,RESET FAIL) ) || failed=1; ) \
	( $(call sim_verdict,$(call slice_reset_sim_run,$(SLICE_CHECK_NETLIST)),$(RESET_SIM_BUILD)/slice_netlist.log,RESET PASS,RESET FAIL) ) || failed=1; \
	exit $$failed

# Show that the bench fails when a fabric request buffer's count loses its reset
RESET_SIM_BROKEN = $(RESET_SIM_BUILD)/broken
RESET_SIM_BROKEN_FILE = skid_buffer.sv
RESET_SIM_BROKEN_LINE = ^      count <= '0;$$

reset-sim-selftest:
	rm -rf $(RESET_SIM_BROKEN) && mkdir -p $(RESET_SIM_BROKEN)
	cp $(RESET_SIM_RTL) $(RESET_SIM_BROKEN)/
	sed -i "/$(RESET_SIM_BROKEN_LINE)/d" $(RESET_SIM_BROKEN)/$(RESET_SIM_BROKEN_FILE)
	! cmp -s rtl/$(RESET_SIM_BROKEN_FILE) $(RESET_SIM_BROKEN)/$(RESET_SIM_BROKEN_FILE)
	@$(call sim_must_fail,$(call reset_sim_run,$(addprefix $(RESET_SIM_BROKEN)/,$(notdir $(RESET_SIM_RTL))),unknown),$(RESET_SIM_BROKEN)/top_unknown.log,RESET FAIL at .*unknown)
