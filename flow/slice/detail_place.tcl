# Slice repair and detailed placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report} {
  source $flow_dir/common/$part.tcl
}

open_stage

# Repair slew, load and fanout, then setup at the slow corner
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup
global_connect

detailed_placement
check_placement -verbose
check_constraints
check_port_buffers
check_supply_pins
check_macros
report_stage dplace -timing
save_stage -def -verilog
write_abstract_lef [stage_file mee_slice.lef]
