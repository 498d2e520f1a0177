# Slice corners

# Read the slow and fast libraries as two corners. The macros have one
# typical view, which serves both.
proc read_corner_libraries {} {
  require_env {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS}
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::dont_use_cells
}

# Open the previous stage's database at both corners
proc open_corner_stage {} {
  require_env {INPUT_DB SDC}
  read_corner_libraries
  read_db $::env(INPUT_DB)
  read_constraints $::env(SDC)
  set_parasitics_model
}

# Clock latency of every register at each corner: {corner {pin_name ps}}
proc register_latencies {} {
  set found {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict for {pin time} $pins {
      dict set found $corner [get_full_name $pin] $time
    }
  }
  return $found
}

# Report the registers' clock latency and spread, and how far the port
# registers stand from the mean, at each corner
proc report_port_register_arrival {{limit 30}} {
  set port_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    foreach inst [port_cells $bterm] {
      if {[is_register $inst]} {
        lappend port_pins "[$inst getName]/CLK"
      }
    }
  }
  set port_pins [lsort -unique $port_pins]
  set figures {}
  set channel [open [stage_file port_registers.txt] w]
  dict for {corner pins} [register_latencies] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set worst 0.0
    set outside 0
    foreach pin $port_pins {
      if {![dict exists $pins $pin]} {
        continue
      }
      set offset [expr {[dict get $pins $pin] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > $limit} {
        incr outside
        puts $channel [format "%s %s %+.1f" $corner $pin $offset]
      }
    }
    puts [format "clock at %s: %d registers, mean latency %.1f ps, spread %.1f ps,\
      %d port registers, worst %+.1f ps from the mean, %d beyond %d ps" \
      $corner [llength $times] $mean $spread [llength $port_pins] $worst $outside $limit]
    lappend figures ${corner}_latency_ps [format %.1f $mean] ${corner}_spread_ps [format %.1f $spread] \
      ${corner}_port_offset_ps [format %.1f $worst]
  }
  close $channel
  return $figures
}

# Worst slack of one side at one corner, in ps
proc scene_slack {scene side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $scene -format slack_only
  set text [sta::redirect_string_end]
  set worst ""
  foreach {-> slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Total negative setup slack at one corner, in ps
proc scene_tns {scene} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes $scene -format end -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1
  set text [sta::redirect_string_end]
  set total 0.0
  foreach {-> slack} [regexp -all -inline -line {(-[0-9.]+)\s+\(VIOLATED\)} $text] {
    set total [expr {$total + $slack}]
  }
  return $total
}

# Setup WNS and TNS at the slow corner, hold WNS at the fast one, in ps
proc corner_slacks {} {
  return [list wns_ps [format %.1f [scene_slack slow max]] tns_ps [format %.1f [scene_tns slow]] \
    hold_wns_ps [format %.1f [scene_slack fast min]] slow_hold_wns_ps [format %.1f [scene_slack slow min]]]
}

# Write the stage's figures to its report and one line to the stage log
proc report_corner_stage {stage figures} {
  sta::redirect_file_begin [stage_file timing.rpt]
  foreach {scene side} {slow max fast min slow min} {
    report_checks -path_delay $side -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
  sta::redirect_file_end

  set def [stage_file measure.def]
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
  set utilization [exec python3 $::scripts_dir/utilization.py --lef {*}$lefs -- $def]
  set slvt [exec python3 $::scripts_dir/slvt_share.py --report-only $def]
  file delete $def

  set summary [concat [list stage $stage] $figures $utilization $slvt]
  set channel [open [stage_file report.txt] w]
  puts $channel $summary
  close $channel
  set channel [open [file join [file dirname $::env(OUT_DIR)] stages.log] a]
  puts $channel $summary
  close $channel
  puts "report: $summary"
}

# Worst slew at any register, clock gate or macro clock pin, over both corners
proc clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock pin slew: at most %.1f ps, at %s" $worst $worst_pin]
  return [format %.1f $worst]
}
