# Stage reports

set ::scripts_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts]

# Report area and, once placed, setup timing at the slow corner.
# One line per stage also goes to the design's stage log.
proc report_stage {stage args} {
  set design [[ord::get_db_block] getName]
  set report [stage_file report.txt]
  set summary [list stage $stage]

  if {"-timing" in $args} {
    estimate_parasitics -placement
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    lappend summary wns_ps [format %.1f $wns] tns_ps [format %.1f $tns]
    sta::redirect_file_begin [stage_file timing.rpt]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
  }

  # Measure the layout with the project's scripts
  set def [stage_file measure.def]
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
  set utilization [exec python3 $::scripts_dir/utilization.py --lef {*}$lefs -- $def]
  set slvt [exec python3 $::scripts_dir/slvt_share.py --report-only $def]
  file delete $def
  lappend summary {*}$utilization {*}$slvt

  set channel [open $report w]
  puts $channel $summary
  close $channel
  set channel [open [file join [file dirname $::env(OUT_DIR)] stages.log] a]
  puts $channel $summary
  close $channel
  puts "report: $summary"
}
