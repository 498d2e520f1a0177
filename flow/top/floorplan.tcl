# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
foreach part {load checks report scan} {
  source $flow_dir/common/$part.tcl
}

require_env {NETLIST SDC DESIGN}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f $value]
}

# Size the block around the row of slices
set slice [[ord::get_db] findMaster $slice_master]
if {$slice eq "NULL"} {
  fail_stage "no abstract of $slice_master was read"
}
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set row_height 0.27
set site_width 0.054
set die_width [expr {$west_region + $slice_count * $slice_width + ($slice_count - 1) * $slice_channel + $east_margin}]
set die_width [um [expr {ceil($die_width / $site_width) * $site_width}]]
set slice_y [expr {ceil(($south_strip + $slice_halo) / $row_height) * $row_height}]
set die_height [expr {$slice_y + $slice_height + $slice_halo + $north_strip}]
set die_height [um [expr {ceil($die_height / $row_height) * $row_height}]]
puts "block: $die_width x $die_height um, slices $slice_width x $slice_height um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices west to east in instance order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
  fail_stage "expected $slice_count slices, found [llength $slices]"
}
set index 0
foreach name $slices {
  set x [expr {$west_region + $index * ($slice_width + $slice_channel)}]
  place_macro -macro_name $name -location [list [um $x] [um $slice_y]] -orientation R0 -exact
  incr index
}

# Keep cells out of the channels and halos, and cut the rows there
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max(0, [$box xMin] / double($dbu) - $slice_channel / 2)}]
  set x1 [expr {min($die_width, [$box xMax] / double($dbu) + $slice_channel / 2)}]
  set y0 [expr {[$box yMin] / double($dbu) - $slice_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $slice_halo}]
  create_blockage -region [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Remove the two outermost rows at the north and south edges
# Over each slice the fabric and controller pins keep the M5 straps off the
# two outermost rails, which would then be fed only from straps over 100 um
# apart (run T11).
set edge_rows [expr {round(2 * $row_height * $dbu)}]
set top_rows_y [expr {round($die_height * $dbu) - $edge_rows}]
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y < $edge_rows || $row_y >= $top_rows_y} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$slice_channel / 2}] -halo_width_y $slice_halo

# Put each fabric and controller port right above or below the slice pin it feeds
proc put_pin {name layer x y width length} {
  place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] \
    -pin_size [list $width $length] -force_to_die_boundary
}

set placed {}
foreach name $slices {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(fab|ctl)_} $pin -> side] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      fail_stage "$name/$pin meets [llength $ports] block ports, expected one"
    }
    set port [[lindex $ports 0] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$side eq "fab"} {
      put_pin $port $pin_layer $x [expr {$die_height - $pin_length / 2}] 0.024 $pin_length
    } else {
      put_pin $port $pin_layer $x [expr {$pin_length / 2}] 0.024 $pin_length
    }
    lappend placed $port
  }
}

# Put the clock on the north edge in the channel at the middle of the slice row
# The trunk then starts at its first branch point, and the ports' clock
# latency, whose derates act on the whole of it, is shortest.
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $placed} {
    continue
  }
  set grouped 0
  foreach prefix $west_pin_prefixes {
    if {[string match $prefix* $name]} {
      set grouped 1
    }
  }
  if {!$grouped} {
    fail_stage "port $name has no place on the edges"
  }
  if {$name ne "clk"} {
    lappend west $name
  }
}
set slice_xs [lsort -real [lmap name $slices {expr {[[[$block findInst $name] getBBox] xMin] / double($dbu)}}]]
set clock_x [expr {([lindex $slice_xs 0] + [lindex $slice_xs end] + $slice_width) / 2}]
put_pin clk $pin_layer $clock_x [expr {$die_height - $pin_length / 2}] 0.024 $pin_length

# Put the rest of the west group below the north strip
set y [expr {$die_height - $north_strip - 2 * $slice_halo}]
foreach name [lsort -dictionary $west] {
  put_pin $name $west_pin_layer [expr {$pin_length / 2}] $y $pin_length 0.024
  set y [expr {$y - $west_pin_pitch}]
}

# Swap the top's own flops for scan flops
scan_swap

check_macros
report_stage floorplan
save_stage -def
