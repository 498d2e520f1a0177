# Top clock tree and timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
foreach part {load checks report place scan} {
  source $flow_dir/common/$part.tcl
}
source $flow_dir/slice/corners.tcl
source $flow_dir/top/clock.tcl
source $flow_dir/top/ports.tcl

open_corner_stage
set block [ord::get_db_block]

# Check the constraints with ideal clocks
# Once port delays count from a register's clock pin, the timer lists the
# inputs that drive nothing (apb_paddr[1:0]) as unconstrained endpoints, so
# the check runs here, on the same paths.
check_constraints
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

set clock_net [port_net clk]
set apb_clock_net [port_net pclk]
set port_box [[$block findBTerm clk] getBBox]
set trunk_y [expr {[[$block getDieArea] yMax] - round($north_strip / 2 * $dbu)}]
set trunk_span [expr {round($clock_trunk_span * $dbu)}]
set trunk_cells {}

proc add_trunk_buffer {name x input_net {y ""}} {
  global clock_trunk_buffer trunk_y trunk_cells
  set inst [add_cell $clock_trunk_buffer $name]
  set net [add_net ${name}_clock]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {$y eq "" ? $trunk_y : $y}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  return $net
}

# Repeat a trunk wire so that no stretch is longer than the span
proc trunk_wire {net from_x to_x name} {
  global trunk_span
  set count [expr {int(ceil(abs($to_x - $from_x) / double($trunk_span))) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($count + 1)}]
    set net [add_trunk_buffer ${name}_repeater_$step $x $net]
  }
  return $net
}

# Split the pins in halves, west and east, down to pairs, with a buffer at the
# middle of each group. Every pin then sees the same buffers and lengths, and
# each pin has a buffer of its own beside it, since a pair's wires and pins
# are too heavy a load for a sharp edge.
proc trunk_branch {net from_x pins name} {
  global trunk_nodes
  set xs [lmap entry $pins {lindex $entry 1}]
  set middle [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set net [trunk_wire $net $from_x $middle $name]
  set output [add_trunk_buffer $name $middle $net]
  if {[llength $pins] <= 2} {
    set count 0
    foreach entry $pins {
      lassign $entry pin pin_x pin_y
      set leaf [add_trunk_buffer ${name}_leaf_[incr count] $pin_x $output $pin_y]
      $pin connect $leaf
    }
    dict set trunk_nodes $name [list $net $middle]
    return
  }
  set half [expr {[llength $pins] / 2}]
  trunk_branch $output $middle [lrange $pins 0 [expr {$half - 1}]] ${name}_west
  trunk_branch $output $middle [lrange $pins $half end] ${name}_east
}

# Take the slice clock pins off the port's net
set slice_pins [slice_clock_pins]
foreach entry $slice_pins {
  [lindex $entry 0] disconnect
}

# Build the trunk from the port along the north strip
# The port sits at the middle of the slice pins, so it feeds the first node
# directly. A root buffer of its own there would only add a stage.
set register_pins [net_loads $clock_net]
set trunk_nodes {}
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
trunk_branch $clock_net $root_x $slice_pins clk_trunk

# Tap the top's registers off the pair node nearest their middle
# Their tree then shares the trunk with the slices up to that node, and its
# delay scales between corners as theirs does. The tap is a small buffer,
# since its input loads that half of the trunk alone.
set sum_x 0
foreach iterm $register_pins {
  incr sum_x [lindex [[$iterm getInst] getLocation] 0]
}
set register_x [expr {$sum_x / double([llength $register_pins])}]
set tap ""
dict for {name node} $trunk_nodes {
  lassign $node node_net node_x
  if {$tap eq "" || abs($node_x - $register_x) < abs([lindex $tap 2] - $register_x)} {
    set tap [list $name $node_net $node_x]
  }
}
lassign $tap tap_node tap_input tap_x
set top_clock_net [add_trunk_buffer clk_top_tap $tap_x $tap_input]
[lindex $trunk_cells end] swapMaster [[ord::get_db] findMaster $clock_tap_buffer]
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $top_clock_net
}
puts [format "clock trunk: %d buffers, top registers tapped at %s (x = %.1f um)" \
  [llength $trunk_cells] $tap_node [expr {$tap_x / $dbu}]]

global_connect
detailed_placement
set_dont_touch [lmap inst [lrange $trunk_cells 0 end-1] {$inst getName}]

# Build the trees of the top's own registers and of the APB clock
clock_tree_synthesis -clk_nets [list [$top_clock_net getName] [$apb_clock_net getName]] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

set ::clock_tree_built 1

# Price the trunk as the kept tree is priced
# The estimate takes the trunk's own layers only for nets of a kept tree.
# Before, it read the slice pins 74 ps later (run W3), and the delay below was
# sized on that.
clock_tree_synthesis -keep_tree
estimate_parasitics -placement
report_clock_alignment tree

# Delay the top's tree to the slices' registers
# Buffers go in one at a time between the tap and the tree, while the worse
# corner's offset from the slices' mean still shrinks.
set delay_cells {}
set alignment [clock_alignment]
set worst_offset [expr {max(abs([dict get $alignment slow offset]), abs([dict get $alignment fast offset]))}]
set tree_net $top_clock_net
for {set count 1} {$count <= $clock_delay_limit} {incr count} {
  set buffer [insert_buffer -buffer_cell $clock_top_delay_buffer -net [$tree_net getName] \
    -location [list [expr {$tap_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]] \
    -buffer_name clk_top_delay_$count -net_name clk_top_delay_$count]
  set inst [$block findInst [get_full_name $buffer]]
  set tree_net [[$inst findITerm Y] getNet]
  detailed_placement
  estimate_parasitics -placement
  set alignment [clock_alignment]
  set offset [expr {max(abs([dict get $alignment slow offset]), abs([dict get $alignment fast offset]))}]
  if {$offset >= $worst_offset} {
    # Take the last buffer out again
    set tree_net [remove_clock_buffer $inst]
    break
  }
  set worst_offset $offset
  lappend delay_cells $inst
}
estimate_parasitics -placement
puts "clock delay: [llength $delay_cells] buffers between the tap and the tree"

report_clock_alignment delayed

# Keep the trunk and the delay as built
set kept [concat $trunk_cells $delay_cells]
set_dont_touch [lmap inst [concat [lindex $trunk_cells end] $delay_cells] {$inst getName}]
set kept_nets {}
foreach inst $kept {
  lappend kept_nets [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch $kept_nets
global_connect
detailed_placement

# Take the standing trees as those that repair keeps
clock_tree_synthesis -keep_tree
estimate_parasitics -placement
report_clock_alignment kept

# Time the built tree
# Port delays now count from the top registers' mean clock arrival, so the
# constraints are read again with the tree in place.
read_constraints $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_clock {file} {
  sta::redirect_file_begin [stage_file $file]
  foreach scene {slow fast} {
    puts "== $scene"
    report_clock_latency -scenes $scene
    report_clock_skew -setup -scenes $scene
    report_clock_skew -hold -scenes $scene
  }
  report_check_types -max_slew -scenes slow -max_count 10
  report_cts
  sta::redirect_file_end
}
report_clock clock_tree.rpt
set alignment_before [report_clock_alignment built]
report_port_register_arrival
puts "before repair: [corner_slacks]"

# Repair setup and hold at both corners
set_opt_config -area_per_period 10
repair_timing -setup -repair_tns 100

# Free the delay cells for hold repair
set hold_margin 5
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
restore_port_buffers $port_buffer
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "after repair: [corner_slacks]"

report_clock clock_repaired.rpt
set alignment [report_clock_alignment repaired]
foreach corner {slow fast} {
  set spread [dict get $alignment ${corner}_slice_pin_spread_ps]
  if {$spread > $slice_pin_spread_limit} {
    puts "WARNING: slice clock pins spread $spread ps at $corner, over $slice_pin_spread_limit"
  }
}
set figures [concat [corner_slacks] $alignment [report_port_register_arrival] \
  clock_slew_ps [clock_pin_slew] delay_buffers [llength $delay_cells]]
check_port_buffers
check_supply_pins
check_macros
report_corner_stage cts $figures
save_stage -def -verilog
