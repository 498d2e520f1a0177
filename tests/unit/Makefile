# Unit testbenches

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/unit
SEED ?= 1
UNIT_TIMEOUT ?= 60
BUILD_JOBS ?= 4

include $(ROOT)/tools/unit.mk

# Runs: testbench top, parameters, sources and the cover points its RTL must hit
RUNS := aes_pad_r1 aes_pad_r2 line_hash

aes_pad_r1.top := aes_pad_tb
aes_pad_r1.parameters := ROUND_STAGES=1
aes_pad_r1.files := $(ROOT)/rtl/aes_pad.sv $(ROOT)/tests/unit/aes_pad_tb.sv
aes_pad_r1.covers := 0

aes_pad_r2.top := aes_pad_tb
aes_pad_r2.parameters := ROUND_STAGES=2
aes_pad_r2.files := $(aes_pad_r1.files)
aes_pad_r2.covers := 0

line_hash.top := line_hash_tb
line_hash.parameters :=
line_hash.files := $(ROOT)/rtl/line_hash.sv $(ROOT)/tests/unit/line_hash_tb.sv
line_hash.covers := 2

# Pass only on exit status 0 with UNIT PASS as the last verdict
verdict = set -o pipefail; $(2) 2>&1 | tee run.log; status=$$?; last=$$(grep -E '^UNIT (PASS|FAIL)$$' run.log | tail -n 1); if [ $$status -ne 0 ] || [ "$$last" != "UNIT PASS" ]; then echo "== $(1): FAIL (exit $$status, verdict '$$last')"; exit 1; fi; echo "== $(1): PASS"

# Fail unless every cover point of the RTL was hit
covers_hit = found=$$(cat coverage.dat 2>/dev/null | grep -a -c 'rtl/.*cover'); missed=$$(cat coverage.dat 2>/dev/null | grep -a 'rtl/.*cover' | awk '$$NF == 0' | wc -l); echo "== $(1): $$found cover points, $$missed never hit"; [ "$$found" -eq $(2) ] && [ "$$missed" -eq 0 ]

.PHONY: all lint verilator simulator clean $(addprefix verilator-,$(RUNS)) $(addprefix simulator-,$(RUNS))

all: lint verilator simulator

# Lint the RTL at both loop sizes
lint:
	@echo "== lint"
	verilator --lint-only -Wall $(ROOT)/rtl/aes_pad.sv -GROUND_STAGES=1
	verilator --lint-only -Wall $(ROOT)/rtl/aes_pad.sv -GROUND_STAGES=2
	verilator --lint-only -Wall $(ROOT)/rtl/line_hash.sv

verilator: $(addprefix verilator-,$(RUNS))

simulator: $(addprefix simulator-,$(RUNS))

$(addprefix verilator-,$(RUNS)): verilator-%:
	@echo "== $*: Verilator build"
	@mkdir -p $(BUILD)/verilator/$*
	@verilator --binary --timing --assert --coverage-user -j $(BUILD_JOBS) --timescale 1ns/1ps --top-module $($*.top) $(addprefix -G,$($*.parameters)) $($*.files) -Mdir $(BUILD)/verilator/$* -o sim > $(BUILD)/verilator/$*/build.log 2>&1 || { tail -n 20 $(BUILD)/verilator/$*/build.log; exit 1; }
	@echo "== $*: Verilator run, seed $(SEED)"
	@cd $(BUILD)/verilator/$* && rm -f coverage.dat && $(call verdict,$*,timeout $(UNIT_TIMEOUT) ./sim +seed=$(SEED))
	@$(if $(filter-out 0,$($*.covers)),cd $(BUILD)/verilator/$* && $(call covers_hit,$*,$($*.covers)),true)

$(addprefix simulator-,$(RUNS)): simulator-%:
	@echo "== $*: simulator run, seed $(SEED)"
	@mkdir -p $(BUILD)/simulator/$*
	@cd $(BUILD)/simulator/$* && $(call verdict,$*,timeout $(UNIT_TIMEOUT) $(call simulator_run,$($*.top),$($*.parameters),$($*.files)))

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/simulator
