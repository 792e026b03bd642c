# The net at the root of the buffer tree that drives NET.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Builds the clock trees with the SRAM clock pins held off, then hangs each such pin on the leaf net
# of the nearest scan flop of the same tree, gated or not. Left on the net, the tree builder gives
# the SRAMs a macro tree of their own that clocks them far ahead of the flops. sram_pins is
# {master {pin ...} ...}. Any options are passed on to the tree builder.
proc build_clock_tree {sram_pins {options {}}} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_pins $master]} {
      continue
    }
    foreach term [dict get $sram_pins $master] {
      set iterm [$inst findITerm $term]
      lappend held [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }

  # The tree is LVT. Dummy loads are left out, because the tree builder picks them from the fast
  # corner's Liberty, whose cells it cannot match to a layout (CTS-0118).
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load {*}$options
  unset_dont_use $slvt

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set leaf [[$inst findITerm CLK] getNet]
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $leaf [tree_root $leaf]]
    }
  }
  foreach entry $held {
    lassign $entry iterm root
    lassign [[$iterm getInst] getLocation] x y
    set best $root
    set best_distance -1
    foreach flop $flops {
      lassign $flop fx fy leaf flop_root
      if {$flop_root ne $root} {
        continue
      }
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  puts "clock tree: [llength $held] SRAM clock pins hung on the register tree"
}

# Gives each instance of the named macros a clock buffer of its own beside its clock pins. It is fed
# from a net of the same tree, below the same clock gate, chosen so that the macro's clock arrives about
# ADVANCE ps ahead of the mean at the scan flops (earliest rising arrivals). A net whose driver lies
# further away costs half a picosecond a micron, for the wire and for the load that a long branch puts
# on the net. Only drivers within DISTANCE um are taken. The propagated clock must be set and
# parasitics estimated. macro_pins is {master {pin ...} ...}.
proc advance_macro_clocks {macro_pins buffer_cell buffer_delay advance distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]

  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  set target [expr {$sum / $count - $advance - $buffer_delay}]

  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set inst [$iterm getInst]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
        lappend drivers [list {*}[$inst getLocation] $arrival $net [tree_root $net]]
      }
    }
  }

  set index 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_pins $master]} {
      continue
    }
    set iterms [lmap term [dict get $macro_pins $master] {$inst findITerm $term}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set root [tree_root [[lindex $iterms 0] getNet]]
    set best ""
    set best_score 0.0
    foreach driver $drivers {
      lassign $driver driver_x driver_y arrival net driver_root
      set driver_distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
      if {$driver_root ne $root || $driver_distance > $distance} {
        continue
      }
      set score [expr {abs($arrival - $target) + 0.5 * $driver_distance}]
      if {$best eq "" || $score < $best_score} {
        set best $driver
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "no clock net within $distance um of [$inst getName]"
    }

    set name macro_clock_buffer_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 3]
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    incr index
    puts [format "macro clock: %s on %s through %s, driver arrival %.1f ps for a target of %.1f ps" \
      [$inst getName] [[lindex $best 3] getName] $name [lindex $best 2] $target]
  }
}

# Scan flops on a clock after the tree is built, grouped by the leaf net that clocks them. Flops of one
# leaf buffer see the same clock edge, so a link inside a group needs no hold buffer. Groups follow
# each other in serpentine order of their centres over bands of the given height, and the flops of a
# group in serpentine order over rows.
proc leaf_scan_order {clock band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {round($band * $dbu)}]
  set row_dbu [expr {round(0.27 * $dbu)}]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[clock_source $clock_pin] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups [[$clock_pin getNet] getName] [list $x $y $inst]
  }

  set centres {}
  dict for {leaf flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set band_index [expr {$y / $band_dbu}]
    lappend centres [list $band_index [expr {$band_index % 2 ? -$x : $x}] $leaf]
  }

  set order {}
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    set flops {}
    foreach flop [dict get $groups [lindex $centre 2]] {
      lassign $flop x y inst
      set row [expr {$y / $row_dbu}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
      lappend order [lindex $flop 2]
    }
  }
  puts "scan order: [llength $order] flops in [dict size $groups] leaf groups"
  return $order
}

# The first driver above a clock pin that is not a buffer, or the net at the port: a clock gate or the
# tree's root. Flops behind one clock gate form a branch.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Mean latest rising arrival at the scan flops of each branch, as {branch mean ...}, where a branch is
# a clock gate instance or the root net of an ungated tree.
proc branch_arrivals {} {
  set sums {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_branch [$inst findITerm CLK]] driver net
    set key [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict incr counts $key
    dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $arrival : $arrival}]
  }
  set means {}
  dict for {key sum} $sums {
    dict set means $key [expr {$sum / [dict get $counts $key]}]
  }
  return $means
}

# Moves each sink pin of sinks, given as {iterm internal_ps ...}, to the buffered net of the same tree
# within DISTANCE um whose driver arrives nearest to TARGET less the sink's own internal delay. Used for
# clock gates, whose internal delay is their branch, and for hardened blocks, whose internal delay is
# their insertion delay. The propagated clock must be set and parasitics estimated.
proc retap_clock_sinks {sinks target distance} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set inst [$iterm getInst]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend drivers [list {*}[$inst getLocation] $arrival $net [tree_root $net]]
      }
    }
  }

  set moved 0
  dict for {iterm internal} $sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set wanted [expr {$target - $internal}]
    set now [get_property $pin arrival_max_rise]
    set root [tree_root [$iterm getNet]]
    set best ""
    set best_error [expr {abs($now - $wanted)}]
    foreach driver $drivers {
      lassign $driver driver_x driver_y arrival net driver_root
      if {$driver_root ne $root || abs($driver_x - $x) + abs($driver_y - $y) > $limit} {
        continue
      }
      set error [expr {abs($arrival - $wanted)}]
      if {$error + 5.0 < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock retap: %s from %.1f to %.1f ps for %.1f ps" [get_full_name $pin] $now $best_arrival $wanted]
    }
  }
  puts "clock retap: $moved of [dict size $sinks] sinks moved"
}

# Puts COUNT more buffers in series between a clock port and its tree, beside the tree's first buffer.
proc delay_clock_port {port buffer_cell count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  set index 0
  while {[$block findInst ${port}_delay_$index] ne "NULL"} {
    incr index
  }
  for {set last [expr {$index + $count}]} {$index < $last} {incr index} {
    set buffer [odb::dbInst_create $block $master ${port}_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${port}_delayed_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock delay: $count $buffer_cell after $port"
}

# Registers that face the data ports: the first flops behind each input, through buffers, inverters
# and delay cells, and the flop that drives each output. Returns {port {registers cells} ...} for the
# ports that have one, where cells are the buffers and inverters passed on the way. Ports matching a
# pattern in SKIP are left out.
proc port_registers {skip} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set found {}
    set cells {}
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list [$bterm getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend cells $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend nets $output
            }
          }
        }
      }
    } else {
      set net [$bterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend found $driver
          break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
          break
        }
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
      }
    }
    if {[llength $found]} {
      dict set result $name [list [lsort -unique $found] $cells]
    }
  }
  return $result
}
