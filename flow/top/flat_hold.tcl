# Slow the top's net into each slice input pin that flat timing reads short of hold
#
# The top times a slice through its timing view, whose port registers' clock
# counts inside the view's arcs. Flat timing counts the port budgets from the
# mean of every register, the slices' too, and derates the whole clock path
# of the capturing register against that of the reference register, so it
# reads hold into some slice input pins over 10 ps worse than the view does
# (run W8: -2.6 ps flat on a pin that the top's sign-off passes). The pins
# that it reads short come from a list that scripts/flat_hold_pins.py writes
# from a flat timing run, each with the flat hold and setup slack that run
# read: PIN HOLD_PS SETUP_PS, SETUP_PS being a lower bound where the run
# listed no setup path within its window.
#
# Each listed pin short of the target gets a chain of buffers ahead of it, one
# at a time, until the hold that flat timing read, moved by what the extra
# buffers change in this session's own hold slack at the pin, reaches the
# target. A buffer stays only if the setup that flat timing read, moved the
# same way, keeps at least the setup floor.

# Arguments: list file, hold target (ps), setup floor (ps), buffer master,
# slice master, most buffers a pin
# Returns a dict: edited, buffers, short (pins left under the target)
proc flat_hold_edits {list_file target setup_floor buffer slice_master most} {
  set block [ord::get_db_block]
  if {![file readable $list_file]} {
    fail_stage "cannot read the flat hold list $list_file"
  }
  set channel [open $list_file]
  set lines [split [read $channel] "\n"]
  close $channel

  set entries {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
        || ![string is double -strict [lindex $line 2]]} {
      fail_stage "flat hold list: cannot read '$line'"
    }
    lappend entries $line
  }

  set edited 0
  set buffers 0
  set short 0
  foreach entry $entries {
    lassign $entry pin_name hold setup
    if {$hold >= $target} {
      continue
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
      fail_stage "flat hold list: $pin_name is not a pin of a $slice_master instance"
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      fail_stage "flat hold list: $pin_name is not a connected input of [$inst getName]"
    }
    set sta_pin [get_pins $pin_name]
    set hold_before [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $sta_pin] 0] slack]
    set setup_before [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $sta_pin] 0] slack]

    # Put the buffers where the pin's driver stands
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL"} {
      set location [[$driver getInst] getLocation]
    } else {
      lassign [$iterm getAvgXY] found x y
      set location [list $x $y]
    }
    set location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}]

    set hold_now $hold
    set setup_now $setup
    set added {}
    set base_name flat_hold_[regsub -all {[^A-Za-z0-9]+} $pin_name _]
    while {$hold_now < $target && [llength $added] < $most} {
      set net [[$iterm getNet] getName]
      set name ${base_name}_[llength $added]
      set new [insert_buffer -buffer_cell $buffer -net $net -load_pins [list $iterm] \
        -location $location -buffer_name $name -net_name $name]
      set hold_after [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $sta_pin] 0] slack]
      set setup_after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $sta_pin] 0] slack]
      set setup_then [expr {$setup + $setup_after - $setup_before}]
      if {$setup_then < $setup_floor} {
        remove_clock_buffer [$block findInst [get_full_name $new]]
        puts [format "eco: flat hold %s: a further buffer would leave flat setup at %.1f ps" $pin_name $setup_then]
        break
      }
      lappend added [get_full_name $new]
      set hold_now [expr {$hold + $hold_after - $hold_before}]
      set setup_now $setup_then
    }
    if {[llength $added]} {
      incr edited
      incr buffers [llength $added]
    }
    if {$hold_now < $target} {
      incr short
    }
    puts [format "eco: flat hold %s: %d buffers, flat hold %.1f to %.1f ps, flat setup %.1f to %.1f ps" \
      $pin_name [llength $added] $hold $hold_now $setup $setup_now]
  }
  puts "eco: flat hold list [llength $entries] pins, $edited slowed with $buffers buffers, $short left under $target ps"
  return [dict create edited $edited buffers $buffers short $short]
}
