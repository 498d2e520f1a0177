# Top abstract and timing view of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
foreach part {load checks} {
  source $flow_dir/common/$part.tcl
}

require_env {CORNER INPUT_DB SDC SPEF TECH_LEF CELL_LEFS MACRO_LEFS CORNER_LIBS OUT_DIR}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail_stage "CORNER is $corner, not SS, TT or FF"
}

# Load this corner's libraries alone, the slice's view among them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Time the wires as sign-off extracted them
# A driver whose net reaches no other pin, such as an unread input port,
# needs no parasitics. Any other gap means the SPEF is of another layout.
read_spef $::env(SPEF)
set annotation [stage_file annotation_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set kind ""
set gaps {}
foreach line [split [read $handle] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set kind [expr {$partial eq "" ? "full" : "partial"}]
  } elseif {$kind ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$kind eq "full" && [llength $pin] == 0 && [llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set others [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    } elseif {$kind eq "full" && [llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set others [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
    } else {
      set others 1
    }
    if {$others > 0} {
      lappend gaps "$kind $name"
    }
  }
}
close $handle
if {$kind eq ""} {
  fail_stage "cannot read $annotation"
}
if {[llength $gaps]} {
  puts [join [lrange $gaps 0 9] \n]
  fail_stage "[llength $gaps] loaded drivers lack parasitics in $::env(SPEF)"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
write_timing_model -library_name mee_top_$corner -cell_name mee_top [stage_file mee_top_$corner.lib]

if {$corner eq "SS"} {
  write_abstract_lef [stage_file mee_top.lef]
}
puts [format "report: view %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner $setup $hold]
