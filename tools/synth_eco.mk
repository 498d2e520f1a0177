# Synthesis of the ECO revision's slice with gatesyn

ECO_SLICE_SYNTH = $(ECO)/mee_slice/synth
ECO_SLICE_SYNTH_NETLIST = $(ECO_SLICE_SYNTH)/mee_slice.v

.PHONY: synth-slice-eco
synth-slice-eco: $(ECO_SLICE_SYNTH_NETLIST)

# Settings that the script reads, as for the base slice
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_THREADS = $(THREADS)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_LIBS = $(SLOW_LIBS)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_WIRE_RC = $(WIRE_RC)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_RTL = $(ECO_SLICE_RTL)
$(ECO_SLICE_SYNTH_NETLIST): export SYNTH_RESETS = rst_n

# The patched files do not exist before the patch stage, so the stamp reads
# what they are made from: the base RTL and the patches in their order
$(ECO_SLICE_SYNTH_NETLIST): $(call stamp_of,$(ECO_SLICE_SYNTH)/inputs.stamp,$(SLICE_RTL) $(ECO_RTL_PATCHES) $(SLICE_SDC) $(SYNTH_TOOLS) tools/synth_eco.mk $(SLOW_LIBS),$(ECO_RTL_PATCHES) $(DONT_USE_CELLS) $(GATESYN_VERSION)) \
  | $(ECO)/rtl.ok
	$(call run_gatesyn,mee_slice,$(SLICE_SDC))
