# Puts a buffer of its own beside each input port that reaches anything other than a flop or a buffer,
# so that no port meets logic directly. A macro or block pin counts as logic, as in sign-off's port
# check: the engine's scan_in ports meet the lanes' scan pins and need their own buffers. The clock and
# the ports in SKIP are left alone.
proc buffer_logic_inputs {buffer_cell skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skip} {
      continue
    }
    set net [$bterm getNet]
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
      lappend loads $iterm
      set name [[[$iterm getInst] getMaster] getName]
      if {(![string match DFF* $name] && ![string match SDF* $name] && ![string match BUF* $name]) ||
          [[[$iterm getInst] getMaster] isBlock]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set index 0
    while {[$block findInst port_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block port_buffered_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr count
  }
  puts "port buffers: $count inputs buffered with $buffer_cell"
}
