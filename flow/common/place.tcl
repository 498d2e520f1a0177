# Placement procedures

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"}]
}

# Buffers and registers between a port and the first register behind it
proc port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [net_loads $net] {
          set inst [$iterm getInst]
          if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend cells $inst
          } elseif {[is_buffer $inst]} {
            lappend cells $inst
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  } else {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend cells $inst
        break
      }
      if {![is_buffer $inst]} {
        break
      }
      lappend cells $inst
      set net [[lindex [signal_inputs $inst] 0] getNet]
    }
  }
  return $cells
}

# Hold the cells in a strip along one edge, sized for the given density
proc keep_in_strip {name edge cells density least} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {[$core xMax] - [$core xMin]}]
  set depth [expr {max($area / $density / $width, $least * $dbu)}]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set depth [expr {int(ceil($depth / $row_height)) * $row_height}]
  if {$edge eq "north"} {
    set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]
  } else {
    set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "strip %s: %d cells within %.2f um of the %s edge" $name [llength $cells] \
    [expr {$depth / double($dbu)}] $edge]
}
