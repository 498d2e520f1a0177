# Top clock measures

proc slice_clock_pins {} {
  global slice_master
  set pins {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    lappend pins [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lsort -integer -index 1 $pins]
}

# Read the slice's insertion delay from a timing view: the index of input
# slews and the rising min and max clock tree paths
proc view_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set clock_pin [string first {pin("clk")} $text]
  if {$clock_pin < 0} {
    fail_stage "$path has no clk pin"
  }
  set found {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $clock_pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      fail_stage "$path has no $side clock tree path on clk"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      fail_stage "$path has no template $template"
    }
    dict set found index [split $index ,]
    dict set found $side [split $values ,]
  }
  return $found
}

proc interpolate {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Insertion of the slice's own tree at one corner: midway between the view's
# min and max clock tree paths at the given slew
proc slice_insertion {corner slew} {
  global slice_views
  if {![info exists slice_views($corner)]} {
    require_env {SLICE_SLOW_VIEW SLICE_FAST_VIEW}
    set slice_views($corner) [view_insertion $::env(SLICE_[string toupper $corner]_VIEW)]
  }
  set view $slice_views($corner)
  set index [dict get $view index]
  return [expr {([interpolate $index [dict get $view min] $slew] + [interpolate $index [dict get $view max] $slew]) / 2}]
}

proc pin_arrival {corner pin_name} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin_name}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail_stage "no clock arrives at $pin_name at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Clock arrival at the slice pins, the slices' register arrival behind them
# and the top's own register mean, at each corner. The slew at the pin is the
# slow corner's late one and the fast corner's early one.
proc clock_alignment {} {
  set top [register_latencies]
  set figures {}
  foreach corner {slow fast} {
    set arrivals {}
    set registers {}
    foreach entry [slice_clock_pins] {
      set inst [[lindex $entry 0] getInst]
      set pin_name "[$inst getName]/clk"
      set arrival [pin_arrival $corner $pin_name]
      set property [expr {$corner eq "slow" ? "slew_max" : "slew_min"}]
      set slew [get_property [get_pins $pin_name] $property]
      lappend arrivals $arrival
      lappend registers [expr {$arrival + [slice_insertion $corner $slew]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set slice_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set times [dict values [dict get $top $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $corner pin_spread $spread
    dict set figures $corner pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $corner slice_mean $slice_mean
    dict set figures $corner top_mean $top_mean
    dict set figures $corner offset [expr {$top_mean - $slice_mean}]
  }
  return $figures
}

proc report_clock_alignment {label} {
  set figures [clock_alignment]
  set words {}
  dict for {corner values} $figures {
    dict with values {
      puts [format "clock %s at %s: slice pins %.1f ps (spread %.1f), slice registers %.1f, top registers %.1f, offset %+.1f" \
        $label $corner $pin_mean $pin_spread $slice_mean $top_mean $offset]
      lappend words ${corner}_slice_pin_ps [format %.1f $pin_mean] ${corner}_slice_pin_spread_ps [format %.1f $pin_spread] \
        ${corner}_top_offset_ps [format %.1f $offset]
    }
  }
  return $words
}
