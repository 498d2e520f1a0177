# Slice global placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report scan place} {
  source $flow_dir/common/$part.tcl
}

open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold placement density down along the macro pin edges, where hold buffers
# will go after the clock tree. The blockages are removed after placement
# because fixed tap cells under them fail the placement check.
set strips {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set strip [expr {round($hold_buffer_strip * $dbu)}]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - $strip}]
  }
  lappend strips [create_blockage -region [list [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {($x + $strip) / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] -max_density $hold_buffer_density]
}

# Buffer every switching port
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Keep port registers and their buffers along their pin edge
set north {}
set south {}
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
    continue
  }
  if {[[$bterm getBBox] yMin] > $middle} {
    lappend north {*}[port_cells $bterm]
  } else {
    lappend south {*}[port_cells $bterm]
  }
}
keep_in_strip north_ports north [lsort -unique $north] $port_strip_density $port_strip_least
keep_in_strip south_ports south [lsort -unique $south] $port_strip_density $port_strip_least

global_placement -timing_driven -density $place_density

foreach blockage $strips {
  odb::dbBlockage_destroy $blockage
}

check_macros
report_stage gplace -timing
save_stage -def
