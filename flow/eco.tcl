# Timing ECO on the routed database

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
source $flow_dir/$level/settings.tcl
foreach part {load checks report place scan} {
  source $flow_dir/common/$part.tcl
}
source $flow_dir/slice/corners.tcl
if {$level eq "top"} {
  source $flow_dir/top/clock.tcl
  source $flow_dir/top/ports.tcl
}

set ::clock_tree_built 1
open_corner_stage
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set design [$block getName]
set eco_started [clock seconds]

# Read the route stage's extraction at both corners
# Extracting again here would drop the router's patches from the database
# that this stage saves.
require_env {INPUT_SPEF}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set before [corner_slacks]
puts "eco: routed $before"

# Count slew violations with scan_en free, as sign-off does in both modes
proc slew_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}
set slew_before [slew_violations]

# Note every instance's master and place and every net's pins, to find what
# the repair changes
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set was {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair the slice clock pins' spread, setup and hold where they miss
# The unchanged cells stay where they are.
set edits 0
set spread_miss 0
set late_pins {}
if {$level eq "top"} {
  set alignment [clock_alignment]
  foreach corner {slow fast} {
    if {[dict get $alignment $corner pin_spread] > $slice_pin_spread_limit} {
      set spread_miss 1
    }
  }
}
# The second pass at the top also takes the list of slice input pins that
# flat timing reads short of hold (flow/top/flat_hold.tcl)
set flat_hold_pins [expr {[info exists ::env(FLAT_HOLD_PINS)] ? $::env(FLAT_HOLD_PINS) : ""}]
if {$flat_hold_pins ne ""} {
  if {$level ne "top"} {
    fail_stage "FLAT_HOLD_PINS is for the top's ECO stage"
  }
  require_env {FLAT_HOLD_TARGET_PS}
  source $flow_dir/top/flat_hold.tcl
}
# Without a timing miss, only the listed pins are edited
set timing_miss [expr {$spread_miss || [dict get $before wns_ps] < 0 || [dict get $before hold_wns_ps] < 0
  || ($level eq "top" && $slew_before > 0)}]
if {$timing_miss || $flat_hold_pins ne ""} {
  remove_fillers
  global_route -start_incremental
  if {$spread_miss} {
    report_clock_alignment routed
    balance_slice_pins $clock_leaf_masters $clock_delay_buffer $clock_leaf_delay_limit
    report_clock_alignment balanced
    align_top_registers $clock_align_masters $clock_align_limit $clock_align_offset_limit
    report_clock_alignment aligned
    set before [corner_slacks]
    puts "eco: balanced $before"
  }
  if {$level eq "top" && $timing_miss} {
    set late_pins [pull_late_registers $late_register_limit $late_register_reach]
  }
  set_opt_config -area_per_period 10
  if {[dict get $before wns_ps] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  }
  if {$eco_hold_repair && [dict get $before hold_wns_ps] < 0} {
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  }
  if {$level eq "top" && $timing_miss} {
    restore_port_buffers $port_buffer
    set edge_hold_margin 10

    # Take out the hold buffer ahead of a slice pin that misses setup
    # The layout's hold repair buffered port paths before the top registers
    # were aligned with the slices, which moved their window towards setup
    # (run T19: -0.05 ps behind a BUFx4 from that repair, with the top's hold
    # at +5 ps). The buffer stays where hold would fall below 4 ps, which
    # sign-off reads about 3 ps worse once routed (run T12).
    set removal_hold_least 4
    set taken_out 0
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin -group_path_count 1000] {
      set pin [get_property $path endpoint]
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        continue
      }
      set driver [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
      if {$driver eq "NULL" || ![string match hold* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      set location [lmap value [$driver getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
      set loads [net_loads [[$driver findITerm Y] getNet]]
      set input [remove_clock_buffer $driver]
      set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]
      if {$hold < $removal_hold_least} {
        insert_buffer -buffer_cell $master -net [$input getName] -load_pins $loads -location $location \
          -buffer_name $name -net_name $name
        puts [format "eco: %s keeps %s, hold %.1f ps without it" [get_full_name $pin] $name $hold]
        continue
      }
      incr taken_out
      puts [format "eco: %s loses %s, setup %.1f ps, hold %.1f ps without it" \
        [get_full_name $pin] $name [get_property $path slack] $hold]
    }
    puts "eco: $taken_out hold buffers ahead of slice pins taken out"

    # Slow the buffer ahead of a slice pin whose hold is thin and setup ample
    # Flat timing reads hold across a slice edge 4 to 6 ps worse than the top
    # does through the slice's view, and sign-off read it 3 ps worse than this
    # stage does before its edits are routed (run T12). A BUFx2 in place of the
    # port's faster buffer adds about 7 ps at FF and 14 ps at SS, and the port
    # keeps a buffer of its own. A pin whose buffer is a BUFx2 already gets a
    # second one (runs T14 and T15).
    # Flat timing reads setup at a slice input about 17 ps worse than sign-off
    # does through the slice's view, since its port budgets count from the mean
    # of every register, the slices' too, which lies about 15 ps after the top
    # registers' mean (run T16: +1.9 ps at sign-off, -15.3 ps flat, on one
    # path). So an edit stands only where this stage reads at least
    # edge_setup_after of setup at the pin once it is made, and is undone
    # otherwise.
    set edge_setup_least 20
    set edge_setup_after 22
    set edge_buffer BUFx2_ASAP7_75t_L
    set slowed 0
    set added 0
    set undone 0

    # Take a second pass, because a pin whose buffer was slowed can still be short
    foreach pass {1 2} {
      foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $edge_hold_margin -group_path_count 20000] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
          continue
        }
        set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$setup < $edge_setup_least || [llength $drivers] != 1} {
          continue
        }
        set driver [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          continue
        }

        # Put a second slow buffer ahead of a pin whose buffer is slow already
        if {[[$driver getMaster] getName] eq $edge_buffer} {
          # Handshake inputs reach clock-gate enables inside the slice, whose
          # check the slice's timing view leaves out, so their setup reads
          # about 24 ps better here than in flat timing (run T15)
          if {[string match *_edge_hold [$driver getName]] || [string match *_ready [get_full_name $pin]]} {
            continue
          }
          set slice_pin [$inst findITerm [file tail [get_full_name $pin]]]
          set location [lmap value [$driver getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
          set buffer [insert_buffer -buffer_cell $edge_buffer -net [[$slice_pin getNet] getName] -load_pins [list $slice_pin] \
            -location $location -buffer_name [$driver getName]_edge_hold -net_name [$driver getName]_edge_hold]
          set after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
          if {$after < $edge_setup_after} {
            remove_clock_buffer [$block findInst [get_full_name $buffer]]
            incr undone
            puts [format "eco: %s kept as it was, hold %.1f ps, setup %.1f ps, %.1f ps with a second buffer" \
              [get_full_name $pin] [get_property $path slack] $setup $after]
            continue
          }
          incr added
          puts [format "eco: %s given a second buffer, hold %.1f ps, setup %.1f ps, %.1f ps after" \
            [get_full_name $pin] [get_property $path slack] $setup $after]
          continue
        }
        set master [$driver getMaster]
        $driver swapMaster [[ord::get_db] findMaster $edge_buffer]
        set after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
        if {$after < $edge_setup_after} {
          $driver swapMaster $master
          incr undone
          puts [format "eco: %s kept as it was, hold %.1f ps, setup %.1f ps, %.1f ps slowed" \
            [get_full_name $pin] [get_property $path slack] $setup $after]
          continue
        }
        incr slowed
        puts [format "eco: %s slowed, hold %.1f ps, setup %.1f ps, %.1f ps after" \
          [get_full_name $pin] [get_property $path slack] $setup $after]
      }
    }
    puts "eco: $slowed buffers ahead of slice pins slowed, $added added, $undone edits undone for setup"
  }
  if {$level eq "top"} {
    # Slow the nets into the slice pins that flat timing reads short of hold
    # A buffer stays only where the pin keeps at least 10 ps of flat setup, and
    # a pin takes three at most (a BUFx2 adds about 7 ps at FF and 14 at SS).
    if {$flat_hold_pins ne ""} {
      set flat_hold [flat_hold_edits $flat_hold_pins $::env(FLAT_HOLD_TARGET_PS) 10 BUFx2_ASAP7_75t_L $slice_master 3]
    }

    # Repair the slews that the setup repair left over their limit
    # The repair trades drive for area, and on run W8 it left the scan_en
    # inverter of the bridge's read data driving 31 loads at 357 ps at SS
    # (limit 320 ps), which sign-off's electrical check failed.
    set slew_left [slew_violations]
    if {$slew_left > 0} {
      unset_case_analysis [get_ports scan_en]
      repair_design
      set_case_analysis 0 [get_ports scan_en]
      puts "eco: $slew_left slew violations repaired, [slew_violations] left"
    }
  }

  # Legalize only new and resized cells
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]
        || ([dict exists $was $name] && [dict get $was $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
      continue
    }
    incr edits
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $was] {
    if {[$block findInst $name] eq "NULL"} {
      incr edits
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched $name]
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $edits instances added, resized, moved or removed, [dict size $touched] nets to route again"
  global_route -end_incremental
  set route_time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
  detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -droute_time_limit $route_time_limit \
    -output_drc [stage_file route_drc.rpt]
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  check_supply_pins
} else {
  puts "eco: setup and hold are met, so the database is kept as routed"
}

# Count what the router's checker finds on the filled layout
detailed_route -check_only -output_drc [stage_file final_drc.rpt]
set drc_count 0
if {[file exists [stage_file final_drc.rpt]]} {
  set channel [open [stage_file final_drc.rpt]]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_count [check_antennas -report_file [stage_file antenna.rpt]]
puts "router: $drc_count violations left, $antenna_count antenna violations"
set eco_minutes [format %.1f [expr {([clock seconds] - $eco_started) / 60.0}]]
save_stage -def -verilog

# Time the final wires at both corners
if {$edits} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [stage_file $design.spef]
} else {
  file copy -force $::env(INPUT_SPEF) [stage_file $design.spef]
}
set figures [concat [corner_slacks] [list routed_wns_ps [dict get $before wns_ps] \
  routed_hold_wns_ps [dict get $before hold_wns_ps] edits $edits drc $drc_count antennas $antenna_count]]
if {[info exists flat_hold]} {
  lappend figures flat_hold_pins [dict get $flat_hold edited] flat_hold_buffers [dict get $flat_hold buffers] \
    flat_hold_short [dict get $flat_hold short]
}
if {$level eq "top"} {
  set figures [concat $figures [report_clock_alignment eco]]
  report_late_registers $late_pins
  check_port_buffers
}
lappend figures slew_violations [slew_violations]
set clock_slew [clock_pin_slew]
lappend figures clock_slew_ps $clock_slew eco_minutes $eco_minutes
check_macros
report_corner_stage eco $figures

# Stop where a clock pin is slower than sign-off will allow
# The figures above are written first, so that the miss can be read.
if {$level eq "top" && $clock_slew > $eco_clock_slew_limit} {
  fail_stage "clock pin slew $clock_slew ps is over $eco_clock_slew_limit ps"
}
