# Top placement and scan stitching

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
foreach part {load checks report scan} {
  source $flow_dir/common/$part.tcl
}

open_stage
set block [ord::get_db_block]

# Buffer every switching port. The buffers land in the strips, the only
# rows near the fabric and controller pins.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -timing_driven -density $place_density

# Run chains 0 to 7 through the slices east to west
# Both chain ends are at the west edge. The far slice takes the input side,
# which carries no clock-to-output, and the return leaves from u_slice0.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lreverse [lsort -dictionary $slices]]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail_stage "[$inst getName] has no pin $pin"
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net

  # Drop the synthesized chain net that this leaves empty
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

for {set chain 0} {$chain < $scan_slice_chains} {incr chain} {
  set net [buffered_input scan_in\[$chain\] $scan_port_buffer]
  foreach name $slices {
    set inst [$block findInst $name]
    connect_pin $inst scan_in\[$chain\] $net
    set net [add_net [plain_name $name]_scan_out_$chain]
    connect_pin $inst scan_out\[$chain\] $net
  }
  free_output_port scan_out\[$chain\]
  set buffer [add_cell $scan_port_buffer scan_out_${chain}_buffer]
  set port_net [add_net scan_out_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  [$block findBTerm scan_out\[$chain\]] connect $port_net
  place_at_port $buffer scan_out\[$chain\]
}

# Remove buffers that the restitch left without a driver
# Timing-driven placement may already have buffered the synthesized chain
# nets between slices, and those buffers now hang from nets that nothing
# drives.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [lindex [signal_inputs $inst] 0]
    set net [$input getNet]
    if {$net eq "NULL" || [net_driver $net] ne "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach dangling [list $net $output] {
      if {$dangling ne "NULL" && [llength [$dangling getITerms]] == 0 && [llength [$dangling getBTerms]] == 0} {
        odb::dbNet_destroy $dangling
      }
    }
    incr removed
    set found 1
  }
}
puts "scan: $removed undriven buffers removed"

# Stitch the top's own chains, one for each clock domain
set cells [scan_cells_by_domain]
set chains {}
foreach {chain domain} $scan_top_chains {
  if {![dict exists $cells $domain]} {
    fail_stage "no scan cells in clock domain $domain"
  }
  set members [lindex [chains_by_location [dict get $cells $domain] 1] 0]
  stitch_chain scan_in\[$chain\] $members scan_out\[$chain\] $scan_port_buffer
  lappend chains $chain $members
}
if {[llength [dict keys $cells]] != [llength $scan_top_chains] / 2} {
  fail_stage "scan cells in clock domains [dict keys $cells]"
}
file delete [stage_file scan_chains.txt]
write_chains $chains

set added 0
foreach net [scan_enable_nets] {
  incr added [buffer_tree $net $scan_enable_fanout $scan_enable_buffer]
}
puts "scan enable: $added buffers added"

# Give scan_en its port buffer, which the port buffering skips for a port held by case analysis
buffered_input scan_en $scan_port_buffer

# Repair and legalize
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup

# Put back the port buffers that repair took out
# Repair may fold a port buffer into the gate behind it, which leaves the
# port on more than one pin.
set restored 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk pclk}} {
    continue
  }
  set loads [net_loads [port_net $name]]
  if {[llength $loads] > 1 || ([llength $loads] == 1
      && ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    buffered_input $name $port_buffer
    incr restored
  }
}
puts "port buffers: $restored restored after repair"
global_connect
detailed_placement
check_placement -verbose

check_constraints
check_port_buffers
check_supply_pins
check_macros
report_stage place -timing
save_stage -def -verilog
