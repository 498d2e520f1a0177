# Slice clock tree and timing repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report place scan} {
  source $flow_dir/common/$part.tcl
}
source $flow_dir/slice/corners.tcl

open_corner_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires as M5
# The platform's clock estimate of 51 ohm/um is for thin layers. The tree is
# routed on M4 to M6, and M5's 19 ohm/um gives a shallower, truer tree.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree once it stands.
set ram_clock_pins {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  lappend ram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# Build one tree for the registers and clock gates
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_slew 60
set clock_max_skew 30
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -clone_clock_gates

# Walk from a clock pin up through tree buffers to the clock port, and return
# the nets passed, nearest first, or nothing where a gate stands in the way
proc ungated_clock_nets {iterm} {
  set nets {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      return $nets
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set iterm [lindex [signal_inputs [$driver getInst]] 0]
  }
  return {}
}

# Clock latency of a pin at the slow corner, midway between early and late
proc slow_latency {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin_name}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail_stage "no clock arrives at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# Find the leaf buffers of registers whose way up to the port has no clock gate
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set drives_registers 0
  foreach load [net_loads [$output getNet]] {
    if {[[$load getMTerm] getName] eq "CLK" && [is_register [$load getInst]]
        && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
      set drives_registers 1
      break
    }
  }
  if {!$drives_registers} {
    continue
  }
  set feed [ungated_clock_nets [lindex [signal_inputs $inst] 0]]
  if {[llength $feed]} {
    lappend leaves [list $inst $feed]
  }
}
if {![llength $leaves]} {
  fail_stage "no ungated leaf buffer of the clock tree was found"
}
puts "clock tree: [llength $leaves] ungated leaf buffers"

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own beside it, fed from the branch of the
# nearest ungated leaf. The buffer climbs that branch a level at a time until
# the pin is clocked no later than the registers' mean, since hold at the
# macro inputs is the sharper check.
set ::clock_tree_built 1
estimate_parasitics -placement
set latencies [dict values [dict get [register_latencies] slow]]
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set ram_clock_buffer BUFx8_ASAP7_75t_L
foreach {pin old_net} $ram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf branch
  set name [string map {. _ [ _ ] _} [plain_name [[$pin getInst] getName]]]
  set buffer [add_cell $ram_clock_buffer ${name}_clk_buffer]
  set net [add_net ${name}_clk]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set toward_centre [expr {$pin_x > [[$block getCoreArea] xMax] / 2 ? -2 : 1}]
  $buffer setLocation [expr {$pin_x + $toward_centre * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set pin_name "[[$pin getInst] getName]/clk"
  foreach feed_net $branch {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed_net
    estimate_parasitics -placement
    set latency [slow_latency $pin_name]
    puts [format "SRAM clock: %s on %s, %.1f ps against a mean of %.1f" $pin_name [$feed_net getName] \
      $latency $register_mean]
    if {$latency <= $register_mean} {
      break
    }
  }
}
global_connect
detailed_placement

# Take the tree with the SRAM branches as the tree that repair may tune
clock_tree_synthesis -keep_tree -max_skew $clock_max_skew

# Repair slew on the scan enable nets
# Cloning the clock gates hangs a large enable buffer of each clone on the
# scan enable tree, and with scan_en held by case analysis repair skips those
# nets, while sign-off still limits their slew.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
puts "scan enable: [sta::max_slew_violation_count] slew violations left after repair"

# Time the built tree
# Port delays now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
read_constraints $::env(SDC)
set_wire_rc -clock -layer M5

# Add hold margin at the SRAM inputs
# The macros' hold checks are sharp (50 ps) and their typical view gets no
# corner of its own, so hold repair aims 20 ps past the SDC's uncertainty there.
set ram_hold_margin 20
set ram_clock_iterms [lmap {pin net} $ram_clock_pins {set pin}]
set_clock_uncertainty -hold [expr {8 + $ram_hold_margin}] \
  [get_pins [lmap pin $ram_clock_iterms {format %s/clk [[$pin getInst] getName]}]]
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
report_port_register_arrival
puts "before repair: [corner_slacks]"

# Repair setup and hold at both corners
# A leftover miss of about 1% of the period sits on the ready inputs into the
# output clock gates, and is worth more than the area it costs.
set_opt_config -area_per_period 10
repair_timing -setup -repair_tns 100

# Free the delay cells for hold repair
# They are barred with the other weak cells, yet they pad a short path with a
# fraction of the buffers.
# Keep 5 ps of hold in hand everywhere, since the slice's hold reads a few ps
# worse in the top's flat timing than alone.
set hold_margin 5
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "after repair: [corner_slacks]"

report_clock clock_repaired.rpt
set figures [concat [corner_slacks] [report_port_register_arrival] clock_slew_ps [clock_pin_slew]]
check_constraints
check_supply_pins
check_macros
report_corner_stage cts $figures
save_stage -def -verilog
