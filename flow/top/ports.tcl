# Top port buffers

# Give every switching port a buffer of its own again
# Repair may fold an input's buffer into the gate behind it, and hold repair
# pads an output between its buffer and the port.
proc free_cell_name {base} {
  set block [ord::get_db_block]
  set name $base
  set suffix 0
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  return $name
}

proc restore_port_buffers {buffer} {
  set block [ord::get_db_block]
  set restored 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [sta::find_clocks_matching $name 0 0]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 || ([llength $iterms] == 1
        && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
      continue
    }
    set plain [string map {[ _ ] {}} $name]
    if {[$bterm getIoType] eq "INPUT"} {
      set cell [add_cell $buffer [free_cell_name ${plain}_port_buffer]]
      set inner [add_net ${plain}_buffered]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $inner
    } else {
      set cell [add_cell $buffer [free_cell_name ${plain}_port_buffer]]
      set inner [add_net ${plain}_unbuffered]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$cell findITerm A] connect $inner
      [$cell findITerm Y] connect $net
    }
    place_at_port $cell $name
    incr restored
  }
  puts "port buffers: $restored restored"
  return $restored
}
