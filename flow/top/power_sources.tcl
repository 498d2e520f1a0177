# Supply feed points under the bumps

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
foreach part {load checks} {
  source $flow_dir/common/$part.tcl
}

require_env {INPUT_DB TECH_LEF CELL_LEFS MACRO_LEFS}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half [expr {round($bump_size / 2.0 * $dbu)}]
set pitch [expr {round($bump_pitch * $dbu)}]

# Collect each rail's straps on the top supply layer
proc straps {net_name} {
  global bump_layer
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    fail_stage "the layout has no net $net_name"
  }
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $found]} {
    fail_stage "$net_name has no straps on $bump_layer"
  }
  return [lsort -integer -index 0 $found]
}

proc on_wires {x y wires} {
  foreach box $wires {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Place each rail's bumps on its own grid, the two grids half a pitch apart,
# each column over a strap of its rail
set lines {}
set first_column ""
set total 0
foreach net_name {VDD VSS} row_offset [list 0 [expr {$pitch / 2}]] {
  set wires [straps $net_name]
  set centres [lsort -integer -unique [lmap box $wires {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  if {$first_column eq ""} {
    set aim [expr {[$die xMin] + $half}]
  } else {
    set aim [expr {$first_column + $pitch / 2}]
  }
  set start ""
  foreach centre $centres {
    if {$centre >= $aim} {
      set start $centre
      break
    }
  }
  if {$start eq ""} {
    fail_stage "no $net_name strap east of [expr {$aim / double($dbu)}] um"
  }
  if {$first_column eq ""} {
    set first_column $start
  }
  set points {}
  set bumps 0
  for {set y [expr {[$die yMin] + $pitch / 2 + $row_offset}]} {$y + $half <= [$die yMax]} {incr y $pitch} {
    for {set x $start} {$x + $half <= [$die xMax]} {incr x $pitch} {
      # Put three points along every strap of the rail under the bump
      set under 0
      foreach centre $centres {
        if {$centre < $x - $half || $centre > $x + $half} {
          continue
        }
        foreach step {-1 0 1} {
          set point_y [expr {$y + $step * $half * 3 / 4}]
          if {![on_wires $centre $point_y $wires]} {
            fail_stage [format "%s point (%.3f, %.3f) is off the straps" $net_name \
              [expr {$centre / double($dbu)}] [expr {$point_y / double($dbu)}]]
          }
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer [expr {$centre / double($dbu)}] \
            [expr {$point_y / double($dbu)}]]
          incr under
        }
      }
      if {!$under} {
        fail_stage [format "%s bump at (%.1f, %.1f) um lies over none of its straps" $net_name \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      incr bumps
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "power sources: $net_name $bumps bumps, [llength $points] points"
  incr total $bumps
}

set channel [open [stage_file power_sources.toml] w]
puts $channel [join $lines \n]
close $channel
puts "report: power_sources bumps $total file [stage_file power_sources.toml]"
