# Stage checks

proc fail_stage {message} {
  puts "ERROR: $message"
  error $message
}

# Stop on unconstrained endpoints, unclocked registers, outputs without a delay
# and loops. Inputs may lack a delay: asynchronous ones are bounded by
# set_max_delay alone.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay \
    -multiple_clock -generated_clocks -loops
  set findings {}
  foreach line [split [sta::redirect_string_end] \n] {
    # Messages of the timer's own logging come along; only the check's lines count
    if {[string trim $line] ne "" && ![regexp {^\[(INFO|WARNING) } $line]} {
      lappend findings $line
    }
  }
  set findings [join $findings \n]
  if {$findings ne ""} {
    puts $findings
    fail_stage "timing setup is incomplete"
  }
  puts "constraints: every endpoint constrained"
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Check that each macro is placed, fixed, inside the core, on the grid and alone
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_instances]
  set problems {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    fail_stage "illegal macro placement"
  }
  puts "macros: [llength $macros] placed legally"
}

# Check that every supply pin of every instance is on a supply net of its kind
proc check_supply_pins {} {
  set problems {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems]} {
    puts "unconnected supply pins: [llength $problems]"
    puts [join [lrange $problems 0 19] \n]
    fail_stage "supply pins are unconnected"
  }
  puts "supply pins: $count connected"
}

proc check_grid {nets} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      fail_stage "power grid of $net: $message"
    }
  }
  puts "power grid: $nets connected"
}

# Check that every switching port meets a buffer and nothing else
proc check_port_buffers {} {
  set problems {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [sta::find_clocks_matching [$bterm getName] 0 0]]} {
      continue
    }
    set cells [$net getITerms]
    if {[llength $cells] == 0} {
      continue
    }
    set master [[[lindex $cells 0] getInst] getMaster]
    if {[llength $cells] != 1 || ![regexp {^BUF} [$master getName]]} {
      lappend problems "[$bterm getName] meets [llength $cells] pins, the first on [$master getName]"
    }
    incr count
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    fail_stage "[llength $problems] ports have no buffer of their own"
  }
  puts "port buffers: $count ports buffered"
}
