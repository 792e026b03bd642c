# Replaces every DFFHQNx* by the scan flop SDFHx* of the same drive and Vt, keeping its name and
# nets. Scan enable goes to the given port. Flops with an asynchronous clear (reset synchronizer
# stages) are of another type and stay as they are.
proc swap_to_scan {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops on a clock, in serpentine order over bands of the given height, so that each link
# runs to a neighbour.
proc scan_order {clock band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {round($band * $dbu)}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
}

# Links the flops into the chain from port scan_in to port scan_out. The output port is taken off
# the tie cell that held it low, and a tie or buffer left without loads is removed.
proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out_bterm [$block findBTerm $scan_out]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $scan_in -> $scan_out: [llength $flops] flops"
}

# Registers behind the control outputs (valid, ready, last, resp), through buffers and inverters.
# The reset clears them and they stay known while the ports are idle.
proc reset_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {(valid|ready|last|resp)(\[[0-9]+\])?$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers $inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $registers]
}

# END EACH CHAIN ON A RESET REGISTER
# The last flop of a chain drives scan_out, and a flop without a reset leaves that port unknown after
# reset. Each chain takes the reset register of its clock nearest to its output port as its last link.
proc end_on_reset {chains outputs} {
  set block [ord::get_db_block]
  set flops [concat {*}$chains]
  set candidates {}
  foreach inst [reset_registers] {
    if {[lsearch -exact $flops $inst] >= 0} {
      lappend candidates $inst
    }
  }
  set ends {}
  foreach output $outputs {
    set box [[$block findBTerm $output] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $candidates {
      if {[lsearch -exact $ends $inst] >= 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: no reset register left to end the chain of $output"
    }
    lappend ends $best
  }
  set bodies {}
  set lengths {}
  foreach chain $chains {
    set kept {}
    foreach inst $chain {
      if {[lsearch -exact $ends $inst] < 0} {
        lappend kept $inst
      }
    }
    lappend bodies $kept
    lappend lengths [llength $chain]
  }

  # Each chain keeps its length, so the flops move across the boundary between neighbouring chains.
  for {set index 0} {$index < [llength $bodies] - 1} {incr index} {
    set body [lindex $bodies $index]
    set next [lindex $bodies [expr {$index + 1}]]
    set length [expr {[lindex $lengths $index] - 1}]
    while {[llength $body] > $length} {
      set next [linsert $next 0 [lindex $body end]]
      set body [lrange $body 0 end-1]
    }
    while {[llength $body] < $length} {
      lappend body [lindex $next 0]
      set next [lrange $next 1 end]
    }
    lset bodies $index $body
    lset bodies [expr {$index + 1}] $next
  }

  set result {}
  foreach body $bodies end $ends output $outputs {
    lappend result [concat $body [list $end]]
    puts "scan: $output ends on [$end getName] after [llength $body] flops"
  }
  return $result
}
