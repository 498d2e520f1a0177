# Channel slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The macros have a typical view only, so their delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Test mode
# The test controller holds scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean arrival at the slice registers
set outside [at_mean_arrival clk]

# Controller channels
set controller_inputs [get_ports -filter "direction == input" ctl_*]
set controller_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$outside -max 650 $controller_inputs
set_input_delay {*}$outside -min 0 $controller_inputs
set_output_delay {*}$outside -max 650 $controller_outputs
set_output_delay {*}$outside -min 0 $controller_outputs

# Fabric channels
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$outside -max 490 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 490 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Register bus, re-encryption grant and reset from the top
set top_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata* reg_slice_id* reenc_gnt rst_n}]
set top_outputs [get_ports {reg_rvalid reg_rdata* reenc_req}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan chain ends
# They sit beside the register bus pins and carry flop data in this mode too, so they share its budget.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
