# Top-level testbench, in Verilator and in poppy

BENCH_BUILD = build/tb
BENCH_TOP = mee_tb
BENCH_SOURCES = tb/mee_ref_pkg.sv tb/mee_model_pkg.sv tb/mee_bus_if.sv tb/mee_test_pkg.sv \
  tb/fabric_agent.sv tb/controller_model.sv tb/mee_tb.sv
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
BENCH_RTL = $(sort $(wildcard rtl/*.sv)) $(BENCH_MODELS)
BENCH_DATA = tests/cases/line_vectors.hex tests/cases/counter_vectors.hex
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD = +period_ns=0.909
BENCH_BINARY = $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-sim

# Build the testbench into FOLDER/verilator, its log in FOLDER/verilator.log
# Arguments: folder, testbench and RTL files.
bench_build = verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
  -Mdir $(1)/verilator $(2) > $(1)/verilator.log 2>&1 || { grep -A4 '%Error' $(1)/verilator.log; exit 1; }

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	$(call bench_build,$(BENCH_BUILD),$(BENCH_SOURCES) $(BENCH_RTL))

# Run every line of the run list and fail if any run does
# A run passes when it exits with 0, its last line is BENCH PASS and no line
# reports a failure.
# Verilator's own closing report, whose lines begin with a dash, is left out.
define bench_runs
	mkdir -p $(BENCH_BUILD)/logs/$(1)
	failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/logs/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$args $(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  seconds=$$(printf '%d.%02d' $$((centiseconds / 100)) $$((centiseconds % 100))); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    printf 'PASS  %-28s %6s s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-28s %6s s  %s\n' "$$name" "$$seconds" "$$log"; \
	    grep -m 3 'FAIL' $$log; \
	    failed=1; \
	  fi; \
	done < $(3); \
	exit $$failed
endef

bench: $(BENCH_BINARY) $(BENCH_DATA)
	$(call bench_runs,verilator,$(BENCH_BINARY),$(BENCH_RUNS))

# poppy compiles and runs in one call, keeping its work in a cache between runs
bench-sim: $(BENCH_DATA)
	$(call bench_runs,poppy,poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --cache $(BENCH_BUILD)/poppy/cache \
	  $(BENCH_SOURCES) $(BENCH_RTL),$(BENCH_RUNS))

# Runs of known misses, kept apart from the twelve so that they do not stop the
# sign-off's checks; signoff/pending lists each with its reason
BENCH_MISSES = tb/misses.txt

.PHONY: bench-misses
bench-misses: $(BENCH_BINARY) $(BENCH_DATA)
	$(call bench_runs,verilator,$(BENCH_BINARY),$(BENCH_MISSES))

# One-line RTL faults that the testbench must catch (tests/faults/faults.txt)
# Each fault is built on its own copy of the RTL and runs the one run that
# its list names; the check fails unless that run fails with the listed
# report. The script's self-test runs first.
BENCH_FAULTS = tests/faults/faults.txt
FAULT_BUILD = build/faults

.PHONY: bench-faults
bench-faults: $(BENCH_FAULTS) $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_DATA) scripts/bench_faults.py
	rm -rf $(FAULT_BUILD)
	mkdir -p $(FAULT_BUILD)
	python3 scripts/bench_faults.py selftest > $(FAULT_BUILD)/selftest.log 2>&1 \
	  || { cat $(FAULT_BUILD)/selftest.log; exit 1; }
	python3 scripts/bench_faults.py prepare $(BENCH_FAULTS) $(FAULT_BUILD)
	for folder in $(FAULT_BUILD)/*/; do \
	  $(call bench_build,$$folder,$(BENCH_SOURCES) $$(cat $$folder/rtl.txt) $(BENCH_MODELS)); \
	  $$folder/verilator/V$(BENCH_TOP) $$(cat $$folder/run.txt) $(BENCH_PERIOD) > $$folder/run.log 2>&1; \
	  echo $$? > $$folder/status; \
	done
	python3 scripts/bench_faults.py judge $(BENCH_FAULTS) $(FAULT_BUILD)

# Top scan shift on the netlists, with the cells' functions alone
# Arguments: top netlist, slice netlist.
top_scan_sim_run = $(CHECK_SIM) -nospecify --cache $(TOP_SCAN_SIM_BUILD)/cache --top top_scan_shift_tb \
  $(TOP_SCAN_SIM_BENCH) $(1) $(2) $(CELL_MODEL_FILES) $(SCAN_SIM_MACROS) +map=$(TOP_SCAN_SIM_MAP)

# Netlist start states: four-state X, or every sequential cell drawn at random
top_reset_start.unknown =
top_reset_start.random_1 = -initreg random:1
top_reset_start.random_2 = -initreg random:2

# Arguments: top netlist, slice netlist, start state.
top_reset_sim_run = $(CHECK_SIM) -nospecify $(RESET_SIM_CACHE) --top reset_tb $(top_reset_start.$(3)) \
  $(RESET_SIM_BENCH) $(1) $(2) $(CELL_MODEL_FILES) $(SCAN_SIM_MACROS)

# Assertion check
# The simulator writes no cover counts (its verilate step warns PVCOVER and
# leaves the points out of the file), so Verilator builds the bench for this
# check, with assertions and covers enabled.
ASSERT_CHECK_JOBS = 3

# Arguments: build folder, RTL files.
assert_bench_build = verilator --binary --timing --assert --coverage-user -Wno-fatal -j $(ASSERT_CHECK_JOBS) \
  --top-module $(BENCH_TOP) -Mdir $(1) $(BENCH_SOURCES) $(2)

# A failed assertion is counted and the run goes on, so that every failure
# and cover reaches the log and the coverage file.
# Arguments: build folder, plusargs, coverage file.
assert_bench_run = $(1)/V$(BENCH_TOP) $(2) $(BENCH_PERIOD) +verilator+error+limit+1000000 +verilator+coverage+file+$(3)
