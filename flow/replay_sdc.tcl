# Replay of a hand-off SDC on the hand-off netlist and parasitics

foreach name {DESIGN NETLIST LIBS SPEF SDC SETUP_PS HOLD_PS TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "replay: environment variable $name is not set"
    exit 1
  }
}

# Load one corner from the hand-off files alone
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The make rule fails on any warning after this line
puts "replay: reading $::env(SDC)"
read_sdc $::env(SDC)
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "replay: the SDC creates no clock"
  exit 1
}

# Compare with the session that wrote the file
set failed 0
foreach {side name} {max SETUP_PS min HOLD_PS} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set expected $::env($name)
  set gap [expr {abs($slack - $expected)}]
  puts [format "replay: worst %s slack %.3f ps, %.3f ps when written" $side $slack $expected]
  if {$gap > $::env(TOLERANCE_PS)} {
    puts [format "replay: %s slack differs by %.3f ps, more than %s ps" $side $gap $::env(TOLERANCE_PS)]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "replay: done, $clocks clocks"
