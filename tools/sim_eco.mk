# Testbench of the ECO revision, in Verilator

# The patched testbench and RTL, with the patched run list unless
# ECO_BENCH_RUNS names another list
ECO_BENCH_BUILD = $(ECO)/bench
ECO_BENCH_SOURCES = $(addprefix $(ECO)/,$(BENCH_SOURCES))
ECO_BENCH_RTL = $(ECO_ALL_RTL) $(addprefix $(ECO)/,$(BENCH_MODELS))
ECO_BENCH_BINARY = $(ECO_BENCH_BUILD)/verilator/V$(BENCH_TOP)
ECO_BENCH_RUNS ?= $(ECO)/tb/runs.txt

.PHONY: bench-eco

$(ECO_BENCH_BINARY): $(ECO)/rtl.ok $(ECO)/tb.ok
	mkdir -p $(ECO_BENCH_BUILD)
	$(call bench_build,$(ECO_BENCH_BUILD),$(ECO_BENCH_SOURCES) $(ECO_BENCH_RTL))

# The run logs go to build/eco/bench/logs/eco
bench-eco: BENCH_BUILD = $(ECO_BENCH_BUILD)
bench-eco: $(ECO_BENCH_BINARY) $(BENCH_DATA)
	$(call bench_runs,eco,$(ECO_BENCH_BINARY),$(ECO_BENCH_RUNS))
