# Constraint check on a netlist

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Read the SDC; the make rule fails on any warning after this line
puts "check_constraints: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Look for unclocked registers and unconstrained endpoints
# A design with black boxes skips this, since their pins end paths that only
# their timing views can close.
if {$::env(CHECK_SETUP)} {
  if {![check_setup -verbose]} {
    puts "check_constraints: check_setup found unclocked or unconstrained paths"
    exit 1
  }
}
puts "check_constraints: done"
