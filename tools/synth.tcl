# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner: LVT, then SLVT, then the macros
puts "synth: $top, reading libraries"
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
flow_source $env(SYNTH_WIRE_RC)

# Keep flops to cells with a scan twin
set_dont_use $env(SYNTH_DONT_USE)

# Read the RTL of this level
puts "synth: $top, reading RTL"
foreach box $env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_slang -top $top {*}$env(SYNTH_RTL)
set_reset_inputs $env(SYNTH_RESETS)

# Keep every register of the RTL under its own name and polarity, so that
# the sign-off's RTL check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Keep every clock gate of the RTL, also one that is always enabled
# The gates stand in the clock_gate wrapper as u_icg. A filter on ref_name
# would warn here, since registers have no cell yet.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

puts "synth: $top, synthesizing on $env(SYNTH_THREADS) threads"
synthesize -stages $out/stages

# Check that the clock gates came through
set kept [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $kept] of [llength $gates] clock gates kept"
if {[llength $kept] != [llength $gates]} {
  error "synthesis dropped clock gates of the RTL"
}

# Report
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 10 > $out/reports/timing.txt
report_estimate > $out/reports/estimate.txt
report_check_types > $out/reports/electrical.txt

write_netlist $out/$top.v
puts "synth: $top, wrote $out/$top.v"
