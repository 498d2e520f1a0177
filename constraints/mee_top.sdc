# Engine top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# The test controller holds scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean arrival at the port registers of each domain
# Flat timing of the whole block names the registers nearest the means itself
# in ::port_reference, since the search below takes over half an hour a clock
# at that size.
if {[info exists ::port_reference]} {
  set core_outside [list -clock clk {*}$::port_reference(clk)]
  set apb_outside [list -clock pclk {*}$::port_reference(pclk)]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival pclk]
}

# Controller channels
set controller_inputs [get_ports -filter "direction == input" ctl_*]
set controller_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$core_outside -max 590 $controller_inputs
set_input_delay {*}$core_outside -min 0 $controller_inputs
set_output_delay {*}$core_outside -max 590 $controller_outputs
set_output_delay {*}$core_outside -min 0 $controller_outputs

# Fabric channels
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core_outside -max 410 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 410 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chain ends
# Chains 0 to 8 shift on clk and chain 9 on pclk. The tester ignores these ports in this mode, so they take almost no time
# outside (10 ps, since sign-off wants a delay above zero) and leave the period to the chains, which return from
# u_slice0 beside the scan pins.
set core_scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[9]}]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[9]}]]
set_input_delay {*}$core_outside -max 10 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 10 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max 10 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]

# Raw resets
# rst_n and presetn assert asynchronously and reach only the clear pins of their reset_sync, whose two stages
# resynchronize the release. Bound them to one core period, so that an assertion reaches both stages within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 909
# The synchronizer absorbs a release at any time, so the raw resets carry no hold or removal check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossings
# The request, the acknowledge and the held address, write data and read data cross between clk and pclk. Each word
# stays stable while its four-phase qualifier passes two sync_2ff stages, so one core period bounds the skew among
# its bits with at least a destination cycle to spare.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 909
# The clocks are asynchronous, so hold across the crossing has no meaning, and the synchronizers absorb an early
# change.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
