# Scan insertion by database edits

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_stage "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Walk back from a clock pin through buffers, inverters and clock gates to a port
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne $driver} {
      set iterm $clock_pin
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set iterm [lindex [signal_inputs $inst] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Count inversions from a pin back to a net through buffers and inverters
proc inversions_to {iterm target} {
  set count 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq $target} {
      return $count
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [signal_inputs [$driver getInst]]] != 1} {
      return -1
    }
    set master [[$driver getInst] getMaster]
    if {[string match INV* [$master getName]]} {
      incr count
    } elseif {![string match BUF* [$master getName]]} {
      return -1
    }
    set iterm [lindex [signal_inputs [$driver getInst]] 0]
  }
  return -1
}

# Names of added cells keep clear of brackets and of net names. Extraction
# writes both kinds into one name map, where an unescaped bracket or a shared
# name leaves the net without parasitics in sign-off's timing.
proc add_cell {master_name name} {
  if {[regexp {(^|[^\\])\[} $name] || [[ord::get_db_block] findNet $name] ne "NULL"} {
    fail_stage "added cell name $name has a bracket or is a net's name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail_stage "library cell $master_name is missing"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc add_net {name} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  return [odb::dbNet_create $block $name]
}

proc find_flop {base} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {$name eq $base || [string match "${base}\$*" $name] || [string match "${base}_reg*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    fail_stage "expected one flop named $base, found [llength $found]"
  }
  return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

# Build the delaying flop where synthesis removed it for having no reader
# in the RTL. Its data input is inverted, so QN gives the true enable.
proc add_delay_flop {base clock_port enable_net flop_master inverter} {
  set flop [add_cell $flop_master ${base}_reg]
  set cell [add_cell $inverter ${base}_d_inv]
  set inverted [add_net ${base}_d]
  [$cell findITerm A] connect $enable_net
  [$cell findITerm Y] connect $inverted
  [$flop findITerm D] connect $inverted
  [$flop findITerm CLK] connect [port_net $clock_port]
  [$flop findITerm QN] connect [add_net $base]
  puts "scan swap: created $base, which the netlist lacks"
  return $flop
}

# Return the net that carries a delayed flop's output as a true-polarity enable
proc delayed_enable_net {flop enable_net inverter} {
  set data [$flop findITerm D]
  set output [$flop findITerm QN]
  set inversions [inversions_to $data $enable_net]
  if {$inversions < 0} {
    fail_stage "[$flop getName] is not fed from [$enable_net getName] through buffers"
  }
  # QN inverts D, so an even count leaves the output inverted
  if {$inversions % 2} {
    return [$output getNet]
  }
  set cell [add_cell $inverter [$flop getName]_enable_inv]
  set net [add_net [plain_name [$flop getName]]_enable]
  [$cell findITerm A] connect [$output getNet]
  [$cell findITerm Y] connect $net
  return $net
}

# Replace every flop by its scan twin. Synchronizer stages and the delayed
# enable flops stay plain. Key registers take the delayed enable on SE.
proc scan_swap {} {
  global scan_cell_map scan_sync_patterns scan_delayed_enable scan_key_patterns
  global scan_inverter scan_clock_gate_masters scan_delay_flop

  set block [ord::get_db_block]
  set enable_net [port_net scan_en]

  set delayed_nets {}
  set kept {}
  foreach {domain base} $scan_delayed_enable {
    set flop [find_flop $base]
    if {$flop eq "NULL"} {
      set flop [add_delay_flop $base $domain $enable_net $scan_delay_flop $scan_inverter]
    }
    dict set delayed_nets $domain [delayed_enable_net $flop $enable_net $scan_inverter]
    lappend kept [$flop getName]
  }

  set swapped 0
  set key_count 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [name_matches $master_name $scan_clock_gate_masters]} {
      continue
    }
    set name [$inst getName]
    if {$name in $kept || [name_matches $name $scan_sync_patterns]} {
      lappend plain $name
      continue
    }
    regexp {^([^_]+)(_.*)$} $master_name -> cell suffix
    if {[string match SDF* $cell]} {
      continue
    }
    if {![dict exists $scan_cell_map $cell]} {
      fail_stage "$name ($master_name) has no scan twin and is not a synchronizer"
    }
    set twin [dict get $scan_cell_map $cell]$suffix

    # Build the twin beside the old flop and move its connections over
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    set output [[$inst findITerm $output_pin] getNet]
    set scan [add_cell $twin ${name}_scan]
    [$scan findITerm CLK] connect $clock
    if {$output_pin eq "Q"} {
      set inverter [add_cell $scan_inverter ${name}_d_inv]
      set inverted [add_net ${name}_d_inv]
      [$inverter findITerm A] connect $data
      [$inverter findITerm Y] connect $inverted
      [$scan findITerm D] connect $inverted
    } else {
      [$scan findITerm D] connect $data
    }
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    set domain [clock_domain [$scan findITerm CLK]]
    if {[name_matches $name $scan_key_patterns]} {
      if {![dict exists $delayed_nets $domain]} {
        fail_stage "key register $name is clocked by '$domain', which has no delayed scan enable"
      }
      [$scan findITerm SE] connect [dict get $delayed_nets $domain]
      incr key_count
    } else {
      [$scan findITerm SE] connect $enable_net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  set channel [open [stage_file scan_swap.txt] w]
  puts $channel "swapped $swapped"
  puts $channel "delayed_enable $key_count"
  puts $channel "plain [llength $plain]"
  foreach name [lsort $plain] {
    puts $channel "plain $name"
  }
  close $channel
  puts "scan swap: $swapped flops, $key_count on the delayed enable, [llength $plain] left plain"
  return $swapped
}

# Scan cells of one clock domain with their locations
proc scan_cells_by_domain {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend cells $domain [list $inst $x $y]
  }
  return $cells
}

# Order cells out along one half of their spread and back along the other,
# so that a chain starts and ends on the same side: the north for upright
# groups, the west for flat ones
proc order_out_and_back {cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lappend xs [lindex $cell 1]
    lappend ys [lindex $cell 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$height >= $width} {
    set sorted [lsort -integer -index 1 $cells]
    set half [expr {[llength $sorted] / 2}]
    set first [lsort -integer -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set second [lsort -integer -increasing -index 2 [lrange $sorted $half end]]
  } else {
    set sorted [lsort -integer -decreasing -index 2 $cells]
    set half [expr {[llength $sorted] / 2}]
    set first [lsort -integer -increasing -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
    set second [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  }
  set ordered {}
  foreach cell [concat $first $second] {
    lappend ordered [lindex $cell 0]
  }
  return $ordered
}

# Cut the cells into upright stripes of equal count, west to east, one a chain
proc chains_by_location {cells chain_count} {
  set sorted [lsort -integer -index 1 $cells]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [order_out_and_back [lrange $sorted $first $last]]
  }
  return $chains
}

# Cut a port from the logic that tied it, removing cells left without loads
proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [signal_inputs $inst]
      set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
      odb::dbInst_destroy $inst
      set net $upstream
    }
  }
}

# Net behind an input port's own buffer. A port without one gets a buffer
# that takes over all its loads.
proc buffered_input {port buffer} {
  set loads [net_loads [port_net $port]]
  set first [expr {[llength $loads] ? [[lindex $loads 0] getInst] : "NULL"}]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set port_buffer $first
  } else {
    set port_buffer [add_cell $buffer [string map {[ _ ] {}} $port]_buffer]
    set net [add_net [string map {[ _ ] {}} ${port}_buffered]]
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$port_buffer findITerm A] connect [port_net $port]
    [$port_buffer findITerm Y] connect $net
    place_at_port $port_buffer $port
  }
  set net [[$port_buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [add_net [string map {[ _ ] {}} ${port}_buffered]]
    [$port_buffer findITerm Y] connect $net
  }
  return $net
}

# Connect one chain from a scan-in port through the cells to a scan-out port,
# with a buffer at each port
proc stitch_chain {in_port cells out_port buffer} {
  set block [ord::get_db_block]
  set net [buffered_input $in_port $buffer]
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [add_net [plain_name [$inst getName]]_qn]
      [$inst findITerm QN] connect $net
    }
  }
  free_output_port $out_port
  set out_buffer [add_cell $buffer [string map {[ _ ] {}} $out_port]_buffer]
  set port_net [add_net [string map {[ _ ] {}} $out_port]]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $port_net
  [$block findBTerm $out_port] connect $port_net
  place_at_port $out_buffer $out_port
}

proc place_at_port {inst port} {
  set pin [[[ord::get_db_block] findBTerm $port] getBBox]
  $inst setLocation [$pin xMin] [$pin yMin]
  $inst setPlacementStatus PLACED
}

proc write_chains {chains} {
  global scan_sync_first_patterns
  set channel [open [stage_file scan_chains.txt] a]
  foreach {chain cells} $chains {
    # Each scan cell inverts from SI to QN, so the chain inverts on an odd length
    puts $channel "chain $chain length [llength $cells] inverting [expr {[llength $cells] % 2}]"
    set index 0
    foreach inst $cells {
      puts $channel "$chain $index [$inst getName]"
      incr index
    }
    set last [lindex $cells end]
    if {$last ne "" && [name_matches [$last getName] $scan_sync_first_patterns]} {
      close $channel
      fail_stage "chain $chain ends on synchronizer stage [$last getName]"
    }
  }
  close $channel
}

# Nets on the scan enable pins: the port's and the delayed ones
proc scan_enable_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL" && [$enable getNet] ni $nets} {
      lappend nets [$enable getNet]
    }
  }
  return $nets
}

# Give a high-fanout net a tree of buffers, clustered by location
proc buffer_tree {net fanout buffer} {
  set block [ord::get_db_block]
  set level 0
  set added 0
  while {[llength [net_loads $net]] > $fanout} {
    set loads [net_loads $net]
    set count [expr {int(ceil([llength $loads] / double($fanout)))}]
    set columns [expr {max(1, int(ceil(sqrt($count / 2.0))))}]
    set rows [expr {int(ceil($count / double($columns)))}]
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
    set bins {}
    foreach iterm $loads x $xs y $ys {
      set column [expr {($x - $x0) * $columns / $width}]
      set row [expr {($y - $y0) * $rows / $height}]
      dict lappend bins "$column,$row" [list $iterm $x $y]
    }
    dict for {bin members} $bins {
      set cell [add_cell $buffer [plain_name [$net getName]]_tree_buffer_${level}_[incr added]]
      set branch [add_net [plain_name [$net getName]]_tree_${level}_$added]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $branch
      $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $cell setPlacementStatus PLACED
    }
    incr level
  }
  return $added
}
