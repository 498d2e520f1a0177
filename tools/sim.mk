# Top-level testbench, in Verilator and in poppy

BENCH_BUILD = build/tb
BENCH_TOP = mee_tb
BENCH_SOURCES = tb/mee_ref_pkg.sv tb/mee_model_pkg.sv tb/mee_bus_if.sv tb/mee_test_pkg.sv \
  tb/fabric_agent.sv tb/controller_model.sv tb/mee_tb.sv
BENCH_RTL = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))
BENCH_DATA = tests/cases/line_vectors.hex
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD = +period_ns=0.909
BENCH_BINARY = $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-sim

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/verilator $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_BUILD)/verilator.log; exit 1; }

# Run every line of the run list and fail if any run does
# A run passes when its last line is BENCH PASS and no line reports a failure.
# Verilator's own closing report, whose lines begin with a dash, is left out.
define bench_runs
	mkdir -p $(BENCH_BUILD)/logs/$(1)
	failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/logs/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  centiseconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	  seconds=$$(printf '%d.%02d' $$((centiseconds / 100)) $$((centiseconds % 100))); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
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
