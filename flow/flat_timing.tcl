# Flat timing of the block

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 2
  }
  return $::env($name)
}

set top [need FLAT_TOP]
set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set out_dir [need FLAT_OUT]
set offset_limit [need FLAT_OFFSET_LIMIT]
set spread_limit [need FLAT_SPREAD_LIMIT]
set block_cell [env_or FLAT_BLOCK_CELL ""]
set block_spef [env_or FLAT_BLOCK_SPEF ""]
set top_spef [env_or FLAT_SPEF ""]
set macros [env_or FLAT_MACROS ""]
set quiet_ports [env_or FLAT_QUIET_PORTS ""]
set clocks [env_or FLAT_CLOCKS clk]
file mkdir $out_dir

set failures {}
set figures {}
proc figure {name value {note ""}} {
  lappend ::figures [format "%-34s %s" $name [string trim "$value $note"]]
  puts "flat: $name $value $note"
  flush stdout
}
proc miss {message} {
  lappend ::failures $message
  puts "flat: FAIL $message"
  flush stdout
}
proc stamp {step} {
  puts "flat: [clock format [clock seconds] -format %T] $step"
  flush stdout
}

# Check that every input exists before the long reads
foreach path [concat [need FLAT_LIBS] [need FLAT_NETLISTS] [need FLAT_SDC] $top_spef $block_spef] {
  if {![file readable $path]} {
    puts "flat: cannot read $path"
    exit 2
  }
}

# Read the corner's libraries and every level's netlist
stamp "reading $corner libraries"
foreach lib [need FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [need FLAT_NETLISTS] {
  stamp "reading $netlist"
  read_verilog $netlist
}
if {![link_design $top]} {
  puts "flat: cannot link $top"
  exit 2
}

# A module without a definition links as an empty box and would drop its paths silently
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  puts "flat: [llength $boxes] instances have no library cell, first [lindex $boxes 0]"
  exit 2
}

set blocks {}
if {$block_cell ne ""} {
  set blocks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block_cell" *] { get_full_name $cell }]]
  if {![llength $blocks]} {
    puts "flat: no instance of $block_cell"
    exit 2
  }
}
figure blocks [llength $blocks]

# Read the parasitics, the top's first and then each block's at its own path
if {$top_spef ne ""} {
  stamp "reading $top_spef"
  read_spef -reduce $top_spef
} else {
  miss "no parasitics for $top"
}
if {[llength $blocks] && $block_spef eq ""} {
  miss "no parasitics for the blocks"
} else {
  foreach block $blocks {
    stamp "reading $block_spef at $block"
    read_spef -reduce -path $block $block_spef
  }
}

# Take the midpoint of each register's early and late clock arrival
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $::macros} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # Skip registers that no edge reaches, which the timer gives an infinite
    # arrival, such as those behind a clock gate held open in shift
    if {[string is double -strict $late] && [string is double -strict $early]
        && abs($late) < 1e6 && abs($early) < 1e6} {
      dict set found [get_full_name $pin] [expr {($late + $early) / 2.0}]
    }
  }
  return $found
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Read the mode's constraints after the parasitics, with the tree built
# The first reading counts port delays from the clock edge. The registers
# nearest each clock's mean arrival are then found here, as the SDC's own
# search would take over half an hour a clock at this size, and the second
# reading counts the port delays from them.
set ::clock_tree_built 1
array set ::port_reference {clk "" pclk ""}
stamp "reading [need FLAT_SDC]"
read_sdc [need FLAT_SDC]
foreach clock [array names ::port_reference] {
  stamp "finding the mean arrival of $clock"
  set times [arrivals $clock]
  if {![dict size $times]} {
    puts "flat: $clock reaches no register"
    exit 2
  }
  set clock_mean [mean [dict values $times]]
  set nearest ""
  foreach {pin time} [lsort -stride 2 -index 0 $times] {
    if {$nearest eq "" || abs($time - $clock_mean) < abs($nearest_time - $clock_mean)} {
      set nearest $pin
      set nearest_time $time
    }
  }
  set ::port_reference($clock) [list -reference_pin $nearest]
  figure ${clock}_port_reference $nearest [format "(%.1f ps, mean %.1f)" $nearest_time $clock_mean]
}
stamp "reading [need FLAT_SDC] again"
read_sdc [need FLAT_SDC]

# Repeat the macros' derate
# The top's SDC sees the slices as boxes, so it never sets the 10% derate that
# the slice's SDC gives the typical-only SRAM views.
foreach name $macros {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Count drivers that the parasitics left unannotated
# A driver whose net has no other pin (an unused adder output) needs none.
stamp "checking annotation"
set annotation_file [file join $out_dir annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set lines [split [read $handle] "\n"]
close $handle
set kind ""
set counts {}
set listed {full {} partial {}}
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "full" : "partial"}]
    dict set counts $kind $count
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    dict lappend listed $kind [string trim $line]
  }
}
if {[dict size $counts] != 2} {
  miss "cannot read the annotation report"
}
set unloaded 0
set loaded {}
foreach name [dict get $listed full] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set own 1
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    set own 0
  } else {
    miss "annotation report names $name, which is neither pin nor port"
    continue
  }
  set others [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - $own : 0}]
  if {$others > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
foreach kind {full partial} {
  if {[llength [dict get $listed $kind]] != [dict get $counts $kind]} {
    miss "annotation report lists [llength [dict get $listed $kind]] $kind drivers for a count of [dict get $counts $kind]"
  }
}
figure unannotated_drivers [llength $loaded]
figure partially_annotated_drivers [llength [dict get $listed partial]]
figure unloaded_drivers $unloaded
if {[llength $loaded]} {
  miss "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}
if {[llength [dict get $listed partial]]} {
  miss "[llength [dict get $listed partial]] drivers have parasitics for only part of their net, first [lindex [dict get $listed partial] 0]"
}

# Worst paths over the whole block
stamp "timing"
set report [file join $out_dir paths.rpt]
set handle [open $report w]
close $handle
foreach {side label} {max setup min hold} {
  set slack [worst_slack -$side]
  figure ${label}_slack_ps [format %.1f $slack] "worst overall"
  if {$slack < 0} {
    miss "$label slack [format %.1f $slack] ps"
  }
  report_checks -path_delay $side -format full_clock_expanded -digits 1 >> $report
}

# Worst paths across a block's edge
set edge_pins {}
foreach block $blocks {
  foreach pin [get_pins $block/*] {
    if {[get_name $pin] ni $quiet_ports} {
      lappend edge_pins $pin
    }
  }
}
if {[llength $edge_pins]} {
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      miss "no $label path crosses a block edge"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set start [get_full_name [get_property [lindex $ends 0] startpoint]]
    set end [get_full_name [get_property [lindex $ends 0] endpoint]]
    figure ${label}_edge_slack_ps [format %.1f $slack] "from $start to $end"
    if {$slack < 0} {
      miss "$label slack [format %.1f $slack] ps across a block edge"
    }
    set handle [open $report a]
    puts $handle "\nWorst $label path across a block edge"
    close $handle
    report_checks -path_delay $side -through $edge_pins -format full_clock_expanded -digits 1 >> $report
  }
}

# List every path across a block edge within FLAT_EDGE_SLACK ps of failing on
# FLAT_EDGE_SIDE (setup or hold), one a path end, with the slice pin that it
# crosses, for scripts/flat_hold_pins.py. The crossing pin is named by the
# block's port net, the net of the path's first pin inside the block on the
# way in and of its last one on the way out.
set edge_side [env_or FLAT_EDGE_SIDE ""]
if {$edge_side ne ""} {
  if {$edge_side ni {setup hold} || ![string is double -strict [env_or FLAT_EDGE_SLACK ""]]} {
    puts "flat: FLAT_EDGE_SIDE is $edge_side and FLAT_EDGE_SLACK [env_or FLAT_EDGE_SLACK {}]"
    exit 2
  }
  stamp "listing $edge_side paths across a block edge"
  set edge_slack $::env(FLAT_EDGE_SLACK)
  set ends [find_timing_paths -path_delay [expr {$edge_side eq "setup" ? "max" : "min"}] -through $edge_pins \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $edge_slack -sort_by_slack]
  set handle [open [file join $out_dir edge_paths.txt] w]
  puts $handle "# flat timing $top $mode $corner: $edge_side paths across a block edge with slack under $edge_slack ps"
  puts $handle "# slack_ps startpoint endpoint block_pin"
  foreach end $ends {
    # Into a block: its first pin inside. Out of one: the last pin inside.
    set inside {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      foreach block $blocks {
        if {[string first "$block/" [get_full_name $pin]] == 0} {
          lappend inside $pin
          break
        }
      }
    }
    set crossing ""
    if {[llength $inside]} {
      set into 0
      foreach block $blocks {
        if {[string first "$block/" [get_full_name [get_property $end endpoint]]] == 0} {
          set into 1
        }
      }
      set pin [expr {$into ? [lindex $inside 0] : [lindex $inside end]}]
      set crossing [get_full_name [get_nets -of_objects $pin]]
    }
    if {$crossing eq ""} {
      miss "cannot find the block pin of the path to [get_full_name [get_property $end endpoint]]"
      continue
    }
    puts $handle [format "%.1f %s %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $crossing]
  }
  puts $handle "# end: [llength $ends] paths"
  close $handle
  figure ${edge_side}_edge_paths_listed [llength $ends] "under $edge_slack ps"
}

# Clock arrivals
# A clock gate whose test enable is held high passes no rising edge in the
# timer, so in shift the registers behind it read as unclocked. The tree is the
# same in both modes, so arrivals are judged in the functional mode only.
if {$mode ne [env_or FLAT_ARRIVAL_MODE func]} {
  figure clock_arrivals "not judged in $mode"
} else {
  stamp "clock arrivals"

  # Collect the registers on paths through the block's ports and the blocks' pins
  set edges {}
  foreach port [get_ports *] {
    if {[get_name $port] ni $quiet_ports} {
      lappend edges $port
    }
  }
  set edges [concat $edges $edge_pins]
  set port_cells {}
  foreach pin [get_fanout -from $edges -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to $edges -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  set offsets [file join $out_dir port_offsets.txt]
  set handle [open $offsets w]
  foreach clock $clocks {
    set times [arrivals $clock]
    if {![dict size $times]} {
      miss "$clock reaches no register"
      continue
    }
    set clock_mean [mean [dict values $times]]
    figure ${clock}_registers [dict size $times]
    figure ${clock}_mean_arrival_ps [format %.1f $clock_mean]

    # Compare the top's own registers with each block's
    set own {}
    foreach {pin time} $times {
      set inside 0
      foreach block $blocks {
        if {[string first "$block/" $pin] == 0} {
          dict lappend inside_times $block $time
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend own $time
      }
    }
    if {[llength $blocks]} {
      figure ${clock}_top_mean_ps [format %.1f [mean $own]] "([llength $own] registers)"
      set block_all {}
      foreach block $blocks {
        if {[info exists inside_times] && [dict exists $inside_times $block]} {
          set values [dict get $inside_times $block]
          set block_all [concat $block_all $values]
          figure ${clock}_${block}_mean_ps [format %.1f [mean $values]]
        }
      }
      if {[llength $block_all]} {
        figure ${clock}_block_mean_ps [format %.1f [mean $block_all]]
        figure ${clock}_top_less_block_ps [format %.1f [expr {[mean $own] - [mean $block_all]}]] "(reported, not judged)"
      }
      unset -nocomplain inside_times
    }

    # Judge every port register against the clock's mean
    set count 0
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach {pin time} $times {
      set cell [file dirname $pin]
      if {![dict exists $port_cells $cell]} {
        continue
      }
      incr count
      set offset [expr {$time - $clock_mean}]
      puts $handle [format "%s %s %.1f" $clock $pin $offset]
      if {abs($offset) > $offset_limit} {
        incr over
      }
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    figure ${clock}_port_registers $count
    if {$count} {
      figure ${clock}_port_offset_ps [format %+.1f $worst] "at $worst_pin, limit $offset_limit"
    }
    if {$over} {
      miss "$over $clock port registers lie more than $offset_limit ps from the mean"
    }
  }
  close $handle

  # Spread of the arrivals at the blocks' clock pins, read at the first cell inside
  set first_clock [lindex $clocks 0]
  set pin_times {}
  foreach block $blocks {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $block/$first_clock]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      miss "cannot find the cell behind $block/$first_clock"
      continue
    }
    set late [get_property [lindex $loads 0] arrival_max_rise]
    set early [get_property [lindex $loads 0] arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      miss "no clock arrival at $block/$first_clock"
      continue
    }
    set time [expr {($late + $early) / 2.0}]
    dict set pin_times $block $time
    figure ${block}_${first_clock}_pin_ps [format %.1f $time] "at [get_full_name [lindex $loads 0]]"
  }
  if {[dict size $pin_times] > 1} {
    set values [dict values $pin_times]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    figure ${first_clock}_pin_spread_ps [format %.1f $spread] "limit $spread_limit"
    if {$spread > $spread_limit} {
      miss "block clock pins spread over [format %.1f $spread] ps"
    }
  }
}

# Write the summary with its verdict
set summary [file join $out_dir summary.txt]
set handle [open $summary w]
puts $handle "flat timing $top $mode $corner"
foreach line $figures {
  puts $handle $line
}
foreach message $failures {
  puts $handle "miss: $message"
}
if {[llength $failures]} {
  puts $handle "FLAT FAIL ($mode $corner): [llength $failures] misses"
} else {
  puts $handle "FLAT PASS ($mode $corner)"
}
close $handle
stamp "wrote $summary"
exit [expr {[llength $failures] ? 1 : 0}]
