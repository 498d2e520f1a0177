# Slice power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report} {
  source $flow_dir/common/$part.tcl
}

open_stage

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with pins on the top strap layer
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  add_pdn_stripe -grid core -layer $layer {*}$options
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the straps onto the macro supply pins
define_pdn_grid -name macros -macro -cells [list $data_macro $tag_macro] \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_supply_pins
check_grid {VDD VSS}
check_macros
report_stage pdn
save_stage -def
write_abstract_lef [stage_file mee_slice.lef]
