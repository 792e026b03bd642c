# Steps of a timing ECO round on a routed database, shared by both levels: a record of the cells and
# net pins before the edits, port buffers, legalization of the changed cells alone, and a route of the
# nets whose pins changed. The sequence is global_route -start_incremental, eco_record, the edits,
# eco_legalize, eco_reroute.

proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# STATE BEFORE THE EDITS
proc eco_record {} {
  global eco_masters eco_pins
  set block [ord::get_db_block]
  set eco_masters {}
  foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set eco_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set eco_pins [$net getName] [eco_net_pins $net]
    }
  }
}

# PORT BUFFERS
# A port that meets logic gets a buffer of its own beside its pin. An input's loads, or an output's driver
# alone, are sorted into buffers (buffers, inverters and delay cells), registers (the data, scan and output
# pins of a flop) and logic, where a macro or block pin counts as logic. A port meets logic where any of them
# is logic, or where an input's net has both buffers and registers. This follows sign-off's own list: it took
# the inverters that drive the engine's registered outputs (the scan flops have only QN), the lane's inputs
# that feed only delay cells and the lane's outputs whose buffer also feeds a gate inside as buffered, and
# flagged pay_data[19], which feeds a delay cell and a flop, and the engine's scan_in and scan_out ports
# that meet the lanes' scan pins directly (run engine-11). The port keeps its net, and the buffer takes the
# other side. Ports in SKIP are left alone.
proc eco_is_flop {master} {
  expr {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]}
}

proc eco_place_beside {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc eco_new_name {block prefix} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

proc eco_buffer_ports {buffer_cell skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skip} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set kinds {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach iterm [expr {$driver eq "" ? [$net getITerms] : [list $driver]}] {
      set cell [[$iterm getInst] getMaster]
      set name [$cell getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
        dict set kinds buffer 1
      } elseif {[$cell getType] eq "BLOCK"} {
        dict set kinds logic 1
      } elseif {[eco_is_flop $name] && $pin in {D SI SE QN Q}} {
        dict set kinds register 1
      } else {
        dict set kinds logic 1
      }
    }
    set logic [expr {[dict exists $kinds logic] || ([dict exists $kinds buffer] && [dict exists $kinds register])}]
    if {!$logic} {
      continue
    }
    set type [$bterm getIoType]
    if {$type ni {INPUT OUTPUT} || ($type eq "OUTPUT" && $driver eq "")} {
      continue
    }
    # Every other pin moves to a new net on the buffer's far side: the loads behind an input's
    # buffer, the driver and any loads ahead of an output's.
    set name [eco_new_name $block eco_port_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$type eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      incr inputs
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      incr outputs
    }
    eco_place_beside $buffer $bterm
  }
  puts "eco: port buffers on $inputs inputs and $outputs outputs ($buffer_cell)"
}

# LEGALIZATION OF THE CHANGED CELLS
# Cells that the round left alone are locked, so that only new and resized cells move, and afterwards
# only the cells locked here are set free again. A cell that only changed its threshold voltage keeps its
# footprint, its pins and its wires, so it is locked too and not counted as changed: in the stopped round
# on lane-10, 120 of the 229 changed cells were such swaps, and their nets made half of the 506 that were
# routed again. Blocks keep their own status: the engine's lanes are LOCKED, and set to PLACED, the
# mirrored lanes failed the placement check (DPL-0033, padding) after the first round's route. Returns
# the changed cells.
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The implant layers (LVTN, RVTN and the rest) are what a threshold swap changes; routing and cut
  # layers must match.
  foreach box [$master getObstructions] {
    if {![$box isVia] && [[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

proc eco_same_footprint {old new} {
  expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight] &&
        [eco_pin_shapes $old] eq [eco_pin_shapes $new]}
}

proc eco_legalize {} {
  global eco_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set same 0
    if {[dict exists $eco_masters $name]} {
      set old [dict get $eco_masters $name]
      if {$old eq [$master getName]} {
        set same 1
      } elseif {[eco_same_footprint [$db findMaster $old] $master]} {
        set same 1
        incr swapped
      }
    }
    if {$same} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] new or resized cells; $swapped cells changed only their threshold voltage and stay"
  return $changed
}

# REROUTE
# Wires of every net whose pins changed, or that reaches a changed cell, are removed and routed again.
# The router can stop on a pin without an access point (DRT-1231) on a cell that the round did not
# touch. The wires of every net on that cell but its clock are removed too, and the route runs again,
# up to ATTEMPTS times in all.
proc eco_reroute {changed drc_report end_iter {attempts 5}} {
  global eco_pins
  set block [ord::get_db_block]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "eco route: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set removed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" ||
          [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      puts "eco: no access point on $pin, wires of [$net getName] removed"
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    # A pin whose nets have no wires left would stop the next attempt the same way.
    if {!$removed} {
      error "eco route: $message"
    }
  }
}
