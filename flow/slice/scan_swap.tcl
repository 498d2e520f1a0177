# Slice scan flop swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report scan} {
  source $flow_dir/common/$part.tcl
}

open_stage
scan_swap
report_stage scan
save_stage
