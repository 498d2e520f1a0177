# Synthesis with gatesyn

GATESYN = gatesyn
GATESYN_VERSION := $(shell $(GATESYN) --version)
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_COUNTS = python3 tools/synth_counts.py
SYNTH_TOOLS = $(SYNTH_SCRIPT) tools/synth_counts.py tools/synth.mk

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_SYNTH_NETLIST)
synth-top: $(TOP_SYNTH_NETLIST)

# Settings that the script reads
$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST): export SYNTH_THREADS = $(THREADS)
$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST): export SYNTH_LIBS = $(SLOW_LIBS)
$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST): export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST): export SYNTH_WIRE_RC = $(WIRE_RC)
$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST): export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST): export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)

$(SLICE_SYNTH_NETLIST): export SYNTH_RTL = $(SLICE_RTL)
$(SLICE_SYNTH_NETLIST): export SYNTH_RESETS = rst_n

$(TOP_SYNTH_NETLIST): export SYNTH_RTL = $(TOP_RTL)
$(TOP_SYNTH_NETLIST): export SYNTH_RESETS = rst_n presetn

# Run one level: top, SDC and black boxes
# A line of the SDC that failed or matched nothing fails the run, and so does
# a cell report that can't be read or an SLVT share over the limit.
define run_gatesyn
rm -rf $(@D)/stages $(@D)/reports $@
SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_BLACKBOX="$(3)" SYNTH_OUT=$(@D) $(GATESYN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
! grep -E '\[SDC-[0-9]+\]' $(@D)/synth.log || { echo "$(1): the SDC did not apply whole"; rm $@; exit 1; }
grep -E '\[FLOW-04[0-2]\]|^synth: [0-9]' $(@D)/synth.log
head -1 $(@D)/reports/timing.txt
$(SYNTH_COUNTS) $(@D)/reports/cell_usage.txt --top $(1) --out $(@D)/counts.txt --macros $(MACROS) $(3) \
  --slvt-suffix $(SLVT_SUFFIX) --slvt-max-pct $(SLVT_MAX_PCT) || { rm $@; exit 1; }
cp $(2) $(@D)/$(1).sdc
endef

$(SLICE_SYNTH_NETLIST): $(call stamp_of,$(SLICE_SYNTH)/inputs.stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_TOOLS) $(SLOW_LIBS),$(DONT_USE_CELLS) $(GATESYN_VERSION))
	$(call run_gatesyn,mee_slice,$(SLICE_SDC))

$(TOP_SYNTH_NETLIST): $(call stamp_of,$(TOP_SYNTH)/inputs.stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_TOOLS) $(SLOW_LIBS),$(DONT_USE_CELLS) $(GATESYN_VERSION))
	$(call run_gatesyn,mee_top,$(TOP_SDC),mee_slice)
