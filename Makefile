# Sankuru-MEE build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/common.mk
include flow/eco_rtl.mk
-include flow/layout.mk
include flow/layout_top.mk
include flow/checks.mk
include flow/eco_checks.mk
include flow/eco_layout.mk
include tools/tools.mk
include model/model.mk
include flow/signoff.mk
include flow/views.mk
include flow/eco_signoff.mk

.PHONY: all
all: synth-slice synth-top

# Constraint check
# Each mode's SDC is read on the synthesized netlist, and any warning from
# it, such as a name that matches nothing, fails. check_setup runs on the
# slice in functional mode only. The top's black boxes end paths that only
# their timing views close, and in shift OpenSTA passes no rising edge
# through a clock gate whose test enable is held high, so it would call the
# registers behind it unclocked. The early sign-off times both cases.
STA = sta -no_init -exit

define check_constraints
CHECK_TOP=$(1) CHECK_NETLIST=$(2) CHECK_SDC=$(3) CHECK_SETUP=$(4) $(STA) flow/check_constraints.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
! sed -n '/^check_constraints: reading/,$$p' $(5) | grep '^Warning'
endef

synth-slice: $(SLICE_SYNTH)/constraints.ok
synth-top: $(TOP_SYNTH)/constraints.ok

$(SLICE_SYNTH)/constraints.ok $(TOP_SYNTH)/constraints.ok: export CHECK_LIBS = $(SLOW_LIBS)

$(SLICE_SYNTH)/constraints.ok: $(SLICE_SYNTH_NETLIST) \
  $(call stamp_of,$(SLICE_SYNTH)/constraints.stamp,$(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/check_constraints.tcl)
	$(call check_constraints,mee_slice,$(SLICE_SYNTH_NETLIST),$(SLICE_SDC),1,$(SLICE_SYNTH)/constraints_func.log)
	$(call check_constraints,mee_slice,$(SLICE_SYNTH_NETLIST),$(SLICE_SHIFT_SDC),0,$(SLICE_SYNTH)/constraints_shift.log)
	touch $@

$(TOP_SYNTH)/constraints.ok: $(TOP_SYNTH_NETLIST) \
  $(call stamp_of,$(TOP_SYNTH)/constraints.stamp,$(TOP_SDC) $(TOP_SHIFT_SDC) flow/check_constraints.tcl)
	$(call check_constraints,mee_top,$(TOP_SYNTH_NETLIST),$(TOP_SDC),0,$(TOP_SYNTH)/constraints_func.log)
	$(call check_constraints,mee_top,$(TOP_SYNTH_NETLIST),$(TOP_SHIFT_SDC),0,$(TOP_SYNTH)/constraints_shift.log)
	touch $@

# Early sign-off
# The layout flow points these at its placed DEF, and until then the
# synthesized netlists stand in.
SLICE_EARLY_INPUT ?= $(SLICE_SYNTH_NETLIST)
TOP_EARLY_INPUT ?= $(TOP_SYNTH_NETLIST)

.PHONY: early-slice early-top
early-slice: $(SLICE_EARLY_INPUT)
	signoff run signoff/mee_slice.toml --early $<

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/mee_top.toml --early $<

# Landing checks
# The testbench with coverage and mutants on each level, the assertion check,
# the slice flow through placement with its floorplan and scan checks,
# equivalence of the placed slice with the RTL, the early sign-off of each
# level, the reference model's self-test, the flat hold list script's and the
# testbench's one-line RTL faults.
SIGNOFF_CHECKS = lock,design,bench,coverage,mutants

# The three groups share nothing but the sources, so they run side by side.
CHECK_JOBS = 3

.PHONY: check check-function check-function-slice check-function-top check-layout
check:
	$(MAKE) -j$(CHECK_JOBS) check-function-slice check-function-top check-layout

check-function: check-function-slice check-function-top

check-function-slice:
	signoff run signoff/mee_slice.toml --only $(SIGNOFF_CHECKS)
	python3 model/test_mee_model.py
	$(MAKE) assert-check

check-function-top:
	signoff run signoff/mee_top.toml --only $(SIGNOFF_CHECKS)
	$(MAKE) bench-faults

check-layout: place-slice check-slice-floorplan equivalence-slice synth-top flat-hold-pins-selftest
	$(MAKE) early-slice early-top
