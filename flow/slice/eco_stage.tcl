# One functional ECO on the routed slice
#
# The stage edits the routed database of the stage before it (the base for
# the first ECO) with the patch that scripts/eco_patch.py made from that
# database's netlist and the synthesized RTL of this ECO.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/slice/settings.tcl
foreach part {load checks report place scan} {
  source $flow_dir/common/$part.tcl
}
source $flow_dir/slice/corners.tcl

set ::clock_tree_built 1
open_corner_stage
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set eco_started [clock seconds]
require_env {INPUT_SPEF PATCH SCAN_CHAINS ECO_STAGE}

# Time the base on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set before [corner_slacks]
puts "eco: base $before"

# Note every instance's master and place and every net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Masters and places of the cells, and pins of the signal nets
proc layout_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

lassign [layout_snapshot] was pins_before

remove_fillers
global_route -start_incremental

# Read the patch
# Each cell line gives kind, name, master and PIN=REFERENCE pairs. A reference
# is pin:INSTANCE/PIN for the net on an existing pin, net:NAME for a new net,
# port:NAME, or clock for a new flop's clock pin. Names come unescaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set new_nets {}
proc patch_net {reference} {
  global block new_nets
  set colon [string first : $reference]
  set kind [string range $reference 0 [expr {$colon - 1}]]
  set name [string range $reference [expr {$colon + 1}] end]
  switch $kind {
    net {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [add_net $name]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        fail_stage "patch names instance [string range $name 0 [expr {$slash - 1}]], which the database lacks"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail_stage "patch names pin $name, which has no net"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net $name]
    }
  }
  fail_stage "patch reference $reference is not understood"
}

set channel [open $::env(PATCH)]
set patch_lines [split [string trim [read $channel]] \n]
close $channel

# Add the cells and connect their pins
set added_flops {}
set added_gates {}
set rewired {}
set reused {}
foreach line $patch_lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields -> kind name master
      set inst [add_cell $master [db_name $name]]
      foreach pair [lrange $fields 4 end] {
        set equal [string first = $pair]
        set pin [string range $pair 0 [expr {$equal - 1}]]
        set reference [string range $pair [expr {$equal + 1}] end]
        if {$reference eq "clock"} {
          continue
        }
        set iterm [$inst findITerm $pin]
        set net [patch_net $reference]
        $iterm connect $net
        if {[string match pin:* $reference] && [$iterm isInputSignal]} {
          dict lappend reused [$net getName] $iterm
        }
      }
      if {$kind eq "register"} {
        lappend added_flops $inst
      } else {
        lappend added_gates $inst
      }
    }
    rewire {
      lassign $fields -> name pin reference
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        fail_stage "patch rewires $name, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      lappend rewired $old
    }
    default {
      fail_stage "patch line not understood: $line"
    }
  }
}
puts "eco: [llength $added_flops] flops and [llength $added_gates] gates added, [llength $rewired] pins rewired"

# Remove the gates that the rewired pins leave without loads
set removed {}
set queue $rewired
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && ([llength [net_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach input [signal_inputs $inst] {
    if {[$input getNet] ne "NULL" && [lsearch -exact $queue [$input getNet]] < 0} {
      lappend queue [$input getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] gates left without loads removed"

# Place each new cell at the mean of its drivers and loads
# The new cells are placed over a few rounds, since many of them connect
# only to each other. A net's other loads pull a cell only when it drives it.
set added [concat $added_flops $added_gates]
set placed {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [expr {[$iterm isOutputSignal] ? [net_loads $net] : [list [net_driver $net]]}]
      foreach other $others {
        if {$other eq "NULL"} {
          continue
        }
        set neighbour [$other getInst]
        if {[dict exists $was [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  fail_stage "[expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Clock each new flop from the ungated leaf of its nearest flop
proc ungated_leaf {iterm} {
  set net [$iterm getNet]
  set leaf $net
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $leaf
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return NULL
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $was [$inst getName]] && [is_register $inst] && [$inst findITerm SI] ne "NULL"} {
    lappend leaf_flops $inst
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set leaves {}
foreach flop $added_flops {
  lassign [$flop getLocation] x y
  set near [lsort -integer -index 1 [lmap other $leaf_flops {
    lassign [$other getLocation] ox oy
    list $other [expr {abs($ox - $x) + abs($oy - $y)}]
  }]]
  set leaf NULL
  foreach candidate [lrange $near 0 63] {
    set leaf [ungated_leaf [[lindex $candidate 0] findITerm CLK]]
    if {$leaf ne "NULL"} {
      break
    }
  }
  if {$leaf eq "NULL"} {
    fail_stage "no ungated clock leaf near [$flop getName]"
  }
  [$flop findITerm CLK] connect $leaf
  dict incr leaves [$leaf getName]
}
dict for {leaf count} $leaves {
  puts "eco: $count new flops on clock leaf $leaf"
}

# Find the scan enable nets that come from scan_en through buffers alone
set plain_enables {}
foreach net [scan_enable_nets] {
  set source $net
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$source getBTerms]]} {
      dict set plain_enables [$net getName] 1
      break
    }
    set driver [net_driver $source]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
}

# Scan cell that drives a scan input, through buffers alone
proc scan_predecessor {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return NULL
}

# Read the chain list of the database that this stage edits
set channel [open $::env(SCAN_CHAINS)]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set chains {}
set chain_order {}
foreach line $chain_lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "chain"} {
    set chain [lindex $fields 1]
    lappend chain_order $chain
    dict set chains $chain {}
  } else {
    dict lappend chains [lindex $fields 0] [lindex $fields 2]
  }
}
set positions {}
dict for {chain cells} $chains {
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail_stage "chain $chain lists $name, which the database lacks"
    }
    dict set positions $name [$inst getLocation]
  }
}

# A link of a chain can take a new flop when both its flops take the plain
# enable and the first drives the second's scan input, through buffers alone.
# Key registers keep their neighbours, since they take the delayed enable,
# and the new flops hold no key material.
proc plain_enable {inst} {
  global plain_enables
  set net [[$inst findITerm SE] getNet]
  expr {$net ne "NULL" && [dict exists $plain_enables [$net getName]]}
}
proc open_link {before_name after_name} {
  global block
  set before_flop [$block findInst $before_name]
  set after [$block findInst $after_name]
  expr {[plain_enable $before_flop] && [plain_enable $after] && [scan_predecessor $after] eq $before_flop}
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Spread the new flops over the chains
# Each new flop joins one of the shortest chains, so that the chains keep
# within one flop of each other, at the link where it adds the least scan
# wire. The chains are upright stripes of the slice, so a flop may join a
# chain some way from its place: shift runs at 10 ns.
set remaining [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added_flops]
foreach flop $remaining {
  dict set positions [$flop getName] [$flop getLocation]
}
while {[llength $remaining]} {
  set shortest [tcl::mathfunc::min {*}[lmap chain $chain_order {llength [dict get $chains $chain]}]]
  set candidates {}
  foreach chain $chain_order {
    set cells [dict get $chains $chain]
    if {[llength $cells] != $shortest} {
      continue
    }
    for {set index 1} {$index < [llength $cells]} {incr index} {
      set before_at [dict get $positions [lindex $cells [expr {$index - 1}]]]
      set after_at [dict get $positions [lindex $cells $index]]
      set link [distance $before_at $after_at]
      foreach flop $remaining {
        set at [dict get $positions [$flop getName]]
        lappend candidates [list [expr {[distance $at $before_at] + [distance $at $after_at] - $link}] $chain $index $flop]
      }
    }
  }
  set joined 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost chain index flop
    set cells [dict get $chains $chain]
    set before_name [lindex $cells [expr {$index - 1}]]
    set after_name [lindex $cells $index]
    if {![open_link $before_name $after_name]} {
      continue
    }
    set after [$block findInst $after_name]
    set si_net [[$after findITerm SI] getNet]
    [$flop findITerm SI] connect $si_net
    [$flop findITerm SE] connect [[$after findITerm SE] getNet]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set chains $chain [linsert $cells $index [$flop getName]]
    set remaining [lsearch -all -inline -not -exact $remaining $flop]
    puts [format "eco: %s joins chain %s between %s and %s, %.1f um more scan wire" \
      [$flop getName] $chain $before_name $after_name [expr {$cost / double($dbu)}]]
    set joined 1
    break
  }
  if {!$joined} {
    fail_stage "no chain of $shortest flops has a link between two plain-enable flops"
  }
}

# Write the chain list with the new flops in place
set channel [open [stage_file scan_chains.txt] w]
foreach chain $chain_order {
  set cells [dict get $chains $chain]
  puts $channel "chain $chain length [llength $cells] inverting [expr {[llength $cells] % 2}]"
  puts "eco: chain $chain holds [llength $cells] flops"
  set index 0
  foreach name $cells {
    puts $channel "$chain $index $name"
    incr index
  }
}
close $channel

# Legalize only the new cells
proc legalize_new_cells {} {
  global block was
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $was [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# Give the new loads of an existing net a buffer beside its driver
# In the integrity-status ECO, the failure counter's paths meet setup by a
# few ps in the base, and in a trial without these buffers a long branch to
# the new logic on one of their nets cost them over 100 ps.
set eco_isolate_reach 10.0
set eco_isolate_loads 4
set eco_isolate_buffer BUFx4f_ASAP7_75t_L
set isolated 0
dict for {name loads} $reused {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_register [$driver getInst]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set reach 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$reach < $eco_isolate_reach * $dbu && [llength $loads] <= $eco_isolate_loads} {
    continue
  }
  incr isolated
  insert_buffer -buffer_cell $eco_isolate_buffer -net $name -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_$::env(ECO_STAGE)_isolate_$isolated -net_name eco_$::env(ECO_STAGE)_isolate_$isolated
}
puts "eco: $isolated existing nets give their new loads a buffer"

# Repair the new logic alone
# Every cell and net of the base is held, so that repair sizes and buffers
# only the new cells and nets, and leaves the clock tree alone.
proc repair_new_logic {} {
  global block was pins_before
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $was [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $pins_before [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_opt_config -area_per_period 10
  repair_design
  repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_last_gasp
  if {[dict get [corner_slacks] hold_wns_ps] < 0} {
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 0 -skip_cell_moves
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Route again every net whose pins changed, moved or were resized since the snapshot
proc route_changes {snapshot} {
  global block eco_top_layer
  lassign $snapshot cells nets
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller] || ([dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set route_time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
  detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -droute_time_limit $route_time_limit \
    -output_drc [stage_file route_drc.rpt]
}

repair_new_logic
legalize_new_cells
puts "eco: estimated [corner_slacks]"
route_changes [list $was $pins_before]

# Repair again on the router's extraction while the new logic misses
# Estimates of the new nets read setup up to 30 ps better than the
# extraction of their routes.
set eco_repair_rounds 3
for {set round 1} {1} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set routed [corner_slacks]
  puts "eco: routed in round $round, $routed"
  if {([dict get $routed wns_ps] >= 0 && [dict get $routed hold_wns_ps] >= 0) || $round > $eco_repair_rounds} {
    break
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_new_logic
  legalize_new_cells
  route_changes $snapshot
}
foreach inst [$block getInsts] {
  if {![dict exists $was [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts [format "eco: %s %s at %.2f %.2f um" [[$inst getMaster] getName] [$inst getName] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
  }
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins

# Count what the router's checker finds on the filled layout
detailed_route -check_only -output_drc [stage_file final_drc.rpt]
set drc_count 0
if {[file exists [stage_file final_drc.rpt]]} {
  set channel [open [stage_file final_drc.rpt]]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_count [check_antennas -report_file [stage_file antenna.rpt]]
puts "router: $drc_count violations left, $antenna_count antenna violations"
set eco_minutes [format %.1f [expr {([clock seconds] - $eco_started) / 60.0}]]
save_stage -def -verilog

# Time the final wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file $design.spef]
set figures [concat [corner_slacks] [list base_wns_ps [dict get $before wns_ps] \
  base_hold_wns_ps [dict get $before hold_wns_ps] flops_added [llength $added_flops] \
  gates_added [llength $added_gates] gates_removed [llength $removed] drc $drc_count antennas $antenna_count]]
unset_case_analysis [get_ports scan_en]
lappend figures slew_violations [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
lappend figures clock_slew_ps [clock_pin_slew] eco_minutes $eco_minutes
check_macros
report_corner_stage eco_$::env(ECO_STAGE) $figures
