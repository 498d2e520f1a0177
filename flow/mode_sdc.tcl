# Self-contained constraints of one mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/load.tcl
source $flow_dir/common/checks.tcl

require_env {DESIGN MODE DATABASE SDC CORNERS OUT}
set corners $::env(CORNERS)

# Load every corner with its own libraries and parasitics
# at_mean_arrival then takes one register that lies near the mean at all of
# them, so that one file serves every corner.
define_corners {*}$corners
foreach corner $corners {
  require_env [list LIBS_$corner SPEF_$corner]
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]
if {$design ne $::env(DESIGN)} {
  fail_stage "$::env(DATABASE) holds $design, not $::env(DESIGN)"
}
foreach corner $corners {
  set spef $::env(SPEF_$corner)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Read the constraints on the built clock tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Stop where the port budgets would count from the clock port
# The helper falls back to the bare clock when it finds no propagated tree.
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
  fail_stage "no reference register was chosen for the port delays"
}

# Note the worst slack of each corner for the replay
# This also brings the timing up to date for the latencies below.
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "report: slack %s setup_ps %.3f hold_ps %.3f" $corner $setup $hold]
}

# Note each reference register's latency against its clock's mean
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock label
  lappend notes "# Port delays on $clock count from $label."
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at [sta::time_sta_ui [dict get $arrivals $clock $corner]]
    lappend notes [format "#   %s: %.1f ps there, %.1f ps mean" $corner $at $mean]
    puts [format "report: reference %s %s mean_ps %.1f reference_ps %.1f" $clock $corner $mean $at]
  }
}

# Write the file with its units stated
proc unit_name {quantity suffix} {
  set scale [sta::unit_scale $quantity]
  foreach {size prefix} {1e-15 f 1e-12 p 1e-9 n 1e-6 u 1e-3 m 1 {}} {
    if {abs($scale / $size - 1) < 1e-6} {
      return $prefix$suffix
    }
  }
  fail_stage "no SDC unit for a $quantity scale of $scale"
}
set time_unit [unit_name time s]
set cap_unit [unit_name capacitance F]
set body $::env(OUT).body
write_sdc -no_timestamp -digits 6 $body
set input [open $body]
set text [read $input]
close $input
file delete $body
set output [open $::env(OUT) w]
puts $output "# $design constraints, mode $::env(MODE)"
puts $output "# Written by write_sdc from [file tail $::env(SDC)] on the routed layout, with sign-off's"
puts $output "# parasitics at [join $corners {, }] loaded together."
puts $output [join $notes \n]
puts $output "set_units -time $time_unit -capacitance $cap_unit"
puts -nonewline $output $text
close $output
puts "mode_sdc: wrote $::env(OUT)"
