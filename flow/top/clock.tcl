# Top clock measures

proc slice_clock_pins {} {
  global slice_master
  set pins {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    lappend pins [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lsort -integer -index 1 $pins]
}

# Read the slice's insertion delay from a timing view: the index of input
# slews and the rising min and max clock tree paths
proc view_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set clock_pin [string first {pin("clk")} $text]
  if {$clock_pin < 0} {
    fail_stage "$path has no clk pin"
  }
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $clock_pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      fail_stage "$path has no $side clock tree path on clk"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      fail_stage "$path has no template $template"
    }
    dict set found index [split $index ,]
    dict set found $side [split $values ,]
  }
  return $found
}

proc interpolate {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Insertion of the slice's own tree at one corner: midway between the view's
# min and max clock tree paths at the given slew
proc slice_insertion {corner slew} {
  global slice_views
  if {![info exists slice_views($corner)]} {
    require_env {SLICE_SLOW_VIEW SLICE_FAST_VIEW}
    set slice_views($corner) [view_insertion $::env(SLICE_[string toupper $corner]_VIEW)]
  }
  set view $slice_views($corner)
  set index [dict get $view index]
  return [expr {([interpolate $index [dict get $view min] $slew] + [interpolate $index [dict get $view max] $slew]) / 2}]
}

proc pin_arrival {corner pin_name} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin_name}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail_stage "no clock arrives at $pin_name at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Clock arrival at the slice pins, the slices' register arrival behind them
# and the top's own register mean, at each corner. The slew at the pin is the
# slow corner's late one and the fast corner's early one.
proc clock_alignment {} {
  set top [register_latencies]
  set figures {}
  foreach corner {slow fast} {
    set arrivals {}
    set registers {}
    foreach entry [slice_clock_pins] {
      set inst [[lindex $entry 0] getInst]
      set pin_name "[$inst getName]/clk"
      set arrival [pin_arrival $corner $pin_name]
      set property [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]
      set slew [get_property [get_pins $pin_name] $property]
      lappend arrivals $arrival
      lappend registers [expr {$arrival + [slice_insertion $corner $slew]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set slice_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set times [dict values [dict get $top $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $corner pin_spread $spread
    dict set figures $corner pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $corner slice_mean $slice_mean
    dict set figures $corner top_mean $top_mean
    dict set figures $corner offset [expr {$top_mean - $slice_mean}]
  }
  return $figures
}

proc report_clock_alignment {label} {
  set figures [clock_alignment]
  set words {}
  dict for {corner values} $figures {
    dict with values {
      puts [format "clock %s at %s: slice pins %.1f ps (spread %.1f), slice registers %.1f, top registers %.1f, offset %+.1f" \
        $label $corner $pin_mean $pin_spread $slice_mean $top_mean $offset]
      lappend words ${corner}_slice_pin_ps [format %.1f $pin_mean] ${corner}_slice_pin_spread_ps [format %.1f $pin_spread] \
        ${corner}_top_offset_ps [format %.1f $offset]
    }
  }
  return $words
}

# Take a clock buffer out, moving its loads to its input net
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# Bring every slice clock pin to the latest one at both corners
# Each trunk leaf drives one slice pin, so a weaker leaf, or a delay buffer
# ahead of it, delays that pin alone. Each pin takes the choice that leaves it
# nearest the latest pin at the worse corner. Returns the cells it changed.
proc balance_slice_pins {leaf_masters delay_master delay_limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pins {}
  foreach entry [slice_clock_pins] {
    set iterm [lindex $entry 0]
    set leaf [[net_driver [$iterm getNet]] getInst]
    $leaf setDoNotTouch 0
    [[$leaf findITerm A] getNet] setDoNotTouch 0
    lappend pins [list "[[$iterm getInst] getName]/clk" $leaf]
  }
  set changed {}
  for {set round 1} {$round <= 2} {incr round} {
    set target {}
    foreach corner {slow fast} {
      dict set target $corner [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $corner [lindex $pin 0]}]]
    }
    foreach pin $pins {
      lassign $pin name leaf
      set cost_of {{name target} {
        expr {max(abs([dict get $target slow] - [pin_arrival slow $name]), abs([dict get $target fast] - [pin_arrival fast $name]))}
      }}
      set best [list [apply $cost_of $name $target] [[$leaf getMaster] getName] 0]

      # Try each leaf strength with no, one or more delay buffers ahead
      set added {}
      for {set count 0} {$count <= $delay_limit} {incr count} {
        if {$count > 0} {
          set input [[$leaf findITerm A] getNet]
          set buffer [insert_buffer -buffer_cell $delay_master -net [$input getName] -load_pins [list [$leaf findITerm A]] \
            -location [lmap value [$leaf getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] \
            -buffer_name [$leaf getName]_delay_$count -net_name [$leaf getName]_delay_$count]
          lappend added [$block findInst [get_full_name $buffer]]
        }
        foreach master $leaf_masters {
          $leaf swapMaster [$db findMaster $master]
          set cost [apply $cost_of $name $target]
          if {$cost < [lindex $best 0]} {
            set best [list $cost $master $count]
          }
        }
      }

      # Keep the best choice and take the other buffers out again
      lassign $best cost master count
      $leaf swapMaster [$db findMaster $master]
      foreach inst [lrange $added $count end] {
        remove_clock_buffer $inst
      }
      set changed [concat $changed [list $leaf] [lrange $added 0 [expr {$count - 1}]]]
      puts [format "clock balance: round %d, %s within %.1f ps of the latest pin, leaf %s, %d delay buffers" \
        $round $name $cost $master $count]
    }
  }
  foreach inst $changed {
    $inst setDoNotTouch 1
  }
  return [lsort -unique $changed]
}

# Worse of setup at the slow corner and hold at the fast one, in ps
proc port_score {} {
  expr {min([scene_slack slow max], [scene_slack fast min])}
}

# Delay the top's register tree again after the slice pins have moved
# Adds cells between the delay chain and the top tree until the top
# registers lie within the offset limit of the slices' mean at both corners,
# and then while the worse of setup and hold improves within it. Port paths
# start at a top register, so this moves the whole window of every port
# path. Returns the cells it added.
proc align_top_registers {candidates limit offset_limit} {
  set block [ord::get_db_block]
  set net [[[$block findInst clk_top_tap] findITerm Y] getNet]
  set chain {}
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![string match clk_top_delay_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set best_score [port_score]
  puts [format "clock align: worse of setup and hold %.1f ps" $best_score]
  foreach inst $chain {
    $inst setDoNotTouch 0
    foreach pin {A Y} {
      [[$inst findITerm $pin] getNet] setDoNotTouch 0
    }
  }

  # Take delay buffers off the end of the chain while that helps
  # The clock tree stage sets the chain on estimated wires, and routed trunk
  # wires can come out faster, which leaves the top registers late.
  while {[llength $chain] > 1} {
    set last [lindex $chain end]
    set master [[$last getMaster] getName]
    set name [$last getName]
    set place [lmap value [$last getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    set input [remove_clock_buffer $last]
    set alignment [clock_alignment]
    set offset [expr {max(abs([dict get $alignment slow offset]), abs([dict get $alignment fast offset]))}]
    set score [port_score]
    if {$offset <= $offset_limit && $score > $best_score} {
      set best_score $score
      set chain [lrange $chain 0 end-1]
      set net $input
      puts [format "clock align: %s taken out, worse of setup and hold %.1f ps" $name $best_score]
      continue
    }
    set buffer [insert_buffer -buffer_cell $master -net [$input getName] -location $place \
      -buffer_name $name -net_name $name]
    lset chain end [$block findInst [get_full_name $buffer]]
    set net [[[lindex $chain end] findITerm Y] getNet]
    break
  }

  set first [[net_driver $net] getInst]
  $first setDoNotTouch 0
  $net setDoNotTouch 0
  set location [lmap value [$first getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  set added {}
  set alignment [clock_alignment]
  set best_offset [expr {max(abs([dict get $alignment slow offset]), abs([dict get $alignment fast offset]))}]
  for {set count 1} {$count <= $limit} {incr count} {
    set best ""

    # Bring the top registers back within the limit first, whatever the score
    # Flat timing counts the port budgets from the mean of every register, so
    # top registers left early by the pins' balance shift the whole port
    # window away from what sign-off reads through the slice's view (run T17).
    set outside [expr {$best_offset > $offset_limit}]
    foreach master $candidates {
      set buffer [insert_buffer -buffer_cell $master -net [$net getName] -location $location \
        -buffer_name clk_top_align_$count -net_name clk_top_align_$count]
      set inst [$block findInst [get_full_name $buffer]]
      set alignment [clock_alignment]
      set offset [expr {max(abs([dict get $alignment slow offset]), abs([dict get $alignment fast offset]))}]
      set score [port_score]
      if {$outside ? $offset < $best_offset : $offset <= $offset_limit && $score > $best_score} {
        set best_offset $offset
        set best_score $score
        set best $master
      }
      set net [remove_clock_buffer $inst]
    }
    if {$best eq ""} {
      break
    }
    set buffer [insert_buffer -buffer_cell $best -net [$net getName] -location $location \
      -buffer_name clk_top_align_$count -net_name clk_top_align_$count]
    set inst [$block findInst [get_full_name $buffer]]
    lappend added $inst
    set net [[$inst findITerm Y] getNet]
    puts [format "clock align: %s added, worse of setup and hold %.1f ps" $best $best_score]
  }
  foreach inst [concat $chain $added] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  return $added
}

# Bring late top registers nearer the slices' mean
# Flat timing holds registers on port paths within 30 ps of the mean of
# every register. The slice reset pipeline's last stages sit alone or in
# pairs on leaves at the end of long branches, 33 to 35 ps after that mean
# once the top registers are aligned with the slices (run T18). A leaf whose
# loads are all registers later than the limit at either corner is taken
# out, and its loads within reach of the branch buffer move to the branch
# net. Farther loads get the leaf back, placed midway between the branch
# buffer and them, so that each half of the wire has its own driver.
# Hung straight on the branch, two registers 160 um from its buffer read
# 75 ps of clock slew at sign-off (run W6). In trials on that layout, a leaf
# right beside them left them as late as before, and one at the midpoint took
# about 10 ps off them at 30 ps of slew.
# Returns the late registers' clock pins.
proc pull_late_registers {limit reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set alignment [clock_alignment]
  set latencies [register_latencies]
  set late {}
  set late_pins {}
  dict for {pin slow_time} [dict get $latencies slow] {
    if {![dict exists $latencies fast $pin]} {
      continue
    }
    set delay [expr {max($slow_time - [dict get $alignment slow slice_mean],
      [dict get $latencies fast $pin] - [dict get $alignment fast slice_mean])}]
    set inst [$block findInst [file dirname $pin]]
    if {$delay > $limit && $inst ne "NULL" && ![$inst isBlock]} {
      dict set late [$inst getName] $delay
      lappend late_pins $pin
    }
  }

  # Find each leaf that drives late registers alone
  # Leaves are chosen before any goes, so that a register moves up one level
  # at most.
  set leaves {}
  set done {}
  dict for {name delay} $late {
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    if {[$clock_net getName] in $done} {
      continue
    }
    lappend done [$clock_net getName]
    set driver [net_driver $clock_net]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    set loads [lmap load [net_loads $clock_net] {[$load getInst] getName}]
    set others [lmap load $loads {expr {[dict exists $late $load] ? [continue] : $load}}]
    if {[llength $others] > 0 || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "clock pull: %s stays, %.1f ps late, its leaf drives %d other loads" $name $delay [llength $others]]
      continue
    }
    lappend leaves [$leaf getName]
  }

  foreach leaf_name $leaves {
    set leaf [$block findInst $leaf_name]
    set master [[$leaf getMaster] getName]
    set leaf_net [[[$leaf findITerm Y] getNet] getName]
    set loads [net_loads [[$leaf findITerm Y] getNet]]
    set branch [remove_clock_buffer $leaf]
    set branch_buffer [[net_driver $branch] getInst]
    lassign [$branch_buffer getLocation] branch_x branch_y

    # Split the loads by their distance from the branch buffer
    set far {}
    set far_x 0
    set far_y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set distance [expr {(abs($x - $branch_x) + abs($y - $branch_y)) / double($units)}]
      if {$distance > $reach} {
        lappend far $load
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
        continue
      }
      puts [format "clock pull: %s moved to %s, %.1f um from its buffer" \
        [[$load getInst] getName] [$branch getName] $distance]
    }

    # Put the leaf back midway to the far loads
    if {[llength $far] > 0} {
      set count [llength $far]
      set location [list [expr {($branch_x + $far_x / $count) / 2.0 / $units}] \
        [expr {($branch_y + $far_y / $count) / 2.0 / $units}]]
      insert_buffer -buffer_cell $master -net [$branch getName] -load_pins $far -location $location \
        -buffer_name $leaf_name -net_name $leaf_net
      puts [format "clock pull: %s placed again at (%.1f, %.1f) for %d loads over %.0f um from %s" \
        $leaf_name {*}$location $count $reach [$branch_buffer getName]]
    }

    # The branch net gains sinks, so its wires are routed again
    if {[$branch getWire] ne "NULL"} {
      odb::dbWire_destroy [$branch getWire]
    }
  }
  return $late_pins
}

# Report where the late registers ended, against the slices' mean
proc report_late_registers {pins} {
  set alignment [clock_alignment]
  foreach pin $pins {
    set slow [expr {[pin_arrival slow $pin] - [dict get $alignment slow slice_mean]}]
    set fast [expr {[pin_arrival fast $pin] - [dict get $alignment fast slice_mean]}]
    puts [format "clock pull: %s at %+.1f ps at the slow corner, %+.1f ps at the fast one, slew %.1f ps" \
      $pin $slow $fast [get_property [get_pins $pin] slew_max]]
  }
}
