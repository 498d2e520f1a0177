# Scan and reset simulation in poppy

# Tool-neutral targets, unless the Makefile has read them already
include $(filter-out $(MAKEFILE_LIST),flow/checks.mk)

CHECK_SIM = poppy sim --timescale 1ns/1ps --threads 4
RESET_SIM_CACHE = --cache $(RESET_SIM_BUILD)/cache

# Netlists run with the cells' functions alone, without their specify blocks
# Arguments: netlist.
scan_sim_run = $(CHECK_SIM) -nospecify --cache $(SCAN_SIM_BUILD)/cache --top scan_shift_tb \
  $(SCAN_SIM_BENCH) $(1) $(CELL_MODEL_FILES) $(SCAN_SIM_MACROS) +map=$(SCAN_SIM_MAP)

# Start states: four-state X, or one module's flops drawn at random in two states
reset_sim_start.unknown =
reset_sim_start.random_slices_1 = --two-state=random:1 --two-state-module mee_slice
reset_sim_start.random_slices_2 = --two-state=random:2 --two-state-module mee_slice
reset_sim_start.random_top_3 = --two-state=random:3 --two-state-module mee_top

# Arguments: RTL files, start state.
reset_sim_run = $(CHECK_SIM) $(RESET_SIM_CACHE) --top reset_tb $(reset_sim_start.$(2)) \
  $(1) $(RESET_SIM_MODELS) $(RESET_SIM_BENCH)

# Arguments: netlist.
slice_reset_sim_run = $(CHECK_SIM) -nospecify $(RESET_SIM_CACHE) --top slice_reset_tb \
  $(RESET_SIM_SLICE_BENCH) $(1) $(CELL_MODEL_FILES) $(SCAN_SIM_MACROS)
