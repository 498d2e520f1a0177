# Slice scan stitching

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report scan} {
  source $flow_dir/common/$part.tcl
}

open_stage

# Stitch the chains by location, all in the one clock domain
set cells [scan_cells_by_domain]
if {[dict keys $cells] ne "clk"} {
  fail_stage "scan cells in clock domains [dict keys $cells], expected clk alone"
}
set chains {}
set index 0
foreach members [chains_by_location [dict get $cells clk] $scan_chains] {
  stitch_chain scan_in\[$index\] $members scan_out\[$index\] $scan_port_buffer
  lappend chains $index $members
  incr index
}
file delete [stage_file scan_chains.txt]
write_chains $chains

# Buffer the scan enables
set added 0
foreach net [scan_enable_nets] {
  incr added [buffer_tree $net $scan_enable_fanout $scan_enable_buffer]
}
puts "scan enable: $added buffers added"

# Give scan_en its port buffer, which the port buffering skips for a port held by case analysis
buffered_input scan_en $scan_port_buffer

global_connect

if {$place_again_after_stitch} {
  global_placement -timing_driven -incremental -density $place_density
}

# Legalize, so that the saved layout can be checked as placed
detailed_placement
check_placement -verbose

check_constraints
check_port_buffers
check_supply_pins
check_macros
report_stage place -timing
save_stage -def -verilog
write_abstract_lef [stage_file mee_slice.lef]
write_timing_model -library_name mee_slice_placed -cell_name mee_slice [stage_file mee_slice.lib]
