# The net at the root of the buffer tree that drives NET, or the first net named in TOPS above it.
proc tree_root {net {tops {}}} {
  while 1 {
    if {[lsearch -exact $tops [$net getName]] >= 0} {
      return $net
    }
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
# parasitics estimated. macro_pins is {master {pin ...} ...}. Nets named in TOPS start trees of their
# own, so a macro stays in the tree of its tap.
proc advance_macro_clocks {macro_pins buffer_cell buffer_delay advance distance {tops {}}} {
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
        lappend drivers [list {*}[$inst getLocation] $arrival $net [tree_root $net $tops]]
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
    set root [tree_root [[lindex $iterms 0] getNet] $tops]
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
# whose arrival at the sink comes nearest to TARGET less the sink's own internal delay. Used for clock
# gates, whose internal delay is their branch. A sink moves only within its own
# tree, whose top may be a net named in TOPS, onto a net whose driver lies within DISTANCE um, and onto
# the top net only within 30 um, since a long wire there delays the whole tree. A net's arrival at the
# sink is read from its nearest pin plus WIRE_PS a micron, because a gate 100 um from its driver saw up
# to 46 ps of wire that the driver's arrival does not show. Feed buffers' nets are left to their own
# gates. Returns {iterm {predicted_ps wanted_ps} ...} for every sink. The propagated clock must be set
# and parasitics estimated.
proc retap_clock_sinks {sinks target distance {tops {}} {wire_ps 0.35}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $dbu}]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
        [regexp {^(macro_clock_buffer|clock_feed_)} [$driver getName]]} {
      continue
    }
    set root [tree_root $net $tops]
    set depth 0
    for {set above $net} {$above ne $root} {incr depth} {
      set above [[[net_driver $above] findITerm A] getNet]
    }
    set output [$driver findITerm Y]
    lassign [$output getAvgXY] found x y
    set points [list [list $x $y [late_arrival $output]]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y [late_arrival $iterm]]
      }
    }
    lappend drivers [list {*}[$driver getLocation] $net $root $depth $points $driver]
  }

  set moved 0
  set result {}
  dict for {iterm internal} $sinks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set wanted [expr {$target - $internal}]
    set now [get_property $pin arrival_max_rise]
    set current [$iterm getNet]
    set root [tree_root $current $tops]
    set best ""
    set best_arrival $now
    foreach driver $drivers {
      lassign $driver driver_x driver_y net driver_root depth points driver_inst
      if {$driver_root ne $root || $driver_inst eq $inst} {
        continue
      }
      set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$net eq $current || $span > $limit || ($depth == 0 && $span > 30 * $dbu)} {
        continue
      }
      set arrival ""
      foreach point $points {
        lassign $point point_x point_y point_arrival
        set reach [expr {$point_arrival + $wire_ps * (abs($point_x - $x) + abs($point_y - $y)) / $dbu}]
        if {$arrival eq "" || $reach < $arrival} {
          set arrival $reach
        }
      }
      if {abs($arrival - $wanted) + 3.0 < abs($best_arrival - $wanted)} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock retap: %s from %.1f to %.1f ps for %.1f ps" [get_full_name $pin] $now $best_arrival $wanted]
    }
    dict set result $iterm [list $best_arrival $wanted]
  }
  puts "clock retap: $moved of [dict size $sinks] sinks moved"
  return $result
}

# Puts a buffer of BUFFER_CELL with its middle at X, Y (um) between the driver of NET and the given
# sink pins, which move to the buffer's output net. The buffer is called NAME and its net NAME_net,
# because a written netlist cannot hold a net and an instance of one name: engine-14's trunk had 48
# such pairs, which stopped every sign-off check that reads the netlist and left its nets without
# parasitics.
proc insert_clock_buffer {net sinks buffer_cell name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "insert_clock_buffer: an instance called $name exists"
  }
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Takes a buffer out of a clock path. Its loads move to the net that drove it.
proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Rising clock arrival in ps at a pin at one corner, midway between the early and the late path.
proc corner_arrival {pin corner} {
  # Reading the arrival property brings the search up to date before the paths are walked.
  get_property [get_pins $pin] arrival_max_rise
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrival at $pin at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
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

# DELAY SECTIONS
# A register leg of the top's trunk ends in a delay section of buffers that drives the leg's taps
# (instances clock_tap_SIDE_*). These procs step the section a stage at a time and size its last stage.
# OFFSETS is a command that returns the leg's mean offset from its target as {ss ff} in ps. ESTIMATE is
# -placement or -global_routing. On the global routes every change is routed incrementally before the
# parasitics are estimated again, and the new or resized buffers are left for the next legalization.

proc delay_end {side} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_${side}* [$inst getName]]} {
      return [[$inst findITerm A] getNet]
    }
  }
  error "no clock tap on $side"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The last buffer of the side's delay section, or nothing when the section is empty.
proc delay_last {side} {
  set buffer [net_driver [delay_end $side]]
  if {$buffer ne "" && [regexp {^clock_(trim|delay)_} [$buffer getName]]} {
    return $buffer
  }
  return ""
}

proc delay_change {estimate script} {
  if {$estimate eq "-global_routing"} {
    global_route -start_incremental
    uplevel 1 $script
    global_route -end_incremental -allow_congestion
  } else {
    uplevel 1 $script
  }
  estimate_parasitics $estimate
}

# Adds a stage just ahead of the taps (STEP 1) or takes the last one out (STEP -1) on every side.
# Returns 0 where a side has no stage left to take out.
proc delay_step {sides step buffer_cell estimate} {
  if {$step < 0} {
    foreach side $sides {
      if {[delay_last $side] eq ""} {
        return 0
      }
    }
  }
  delay_change $estimate {
    foreach side $sides {
      set end [delay_end $side]
      if {$step > 0} {
        set taps {}
        foreach iterm [$end getITerms] {
          if {[$iterm isInputSignal] && [string match clock_tap_* [[$iterm getInst] getName]]} {
            lappend taps $iterm
          }
        }
        lassign [[[net_driver $end] findITerm Y] getAvgXY] found x y
        # The count starts again in every session, so a name that an earlier stage took is skipped.
        set name clock_trim_${side}_[incr ::delay_trim_index]
        while {[[ord::get_db_block] findInst $name] ne "NULL"} {
          set name clock_trim_${side}_[incr ::delay_trim_index]
        }
        # A delay section's stages stand at one point and carry no trunk rule.
        insert_clock_buffer $end $taps $buffer_cell $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      } else {
        remove_clock_buffer [delay_last $side]
      }
    }
  }
  return 1
}
set delay_trim_index 0

# Steps the stage count to the two counts around the target, taken as the mean of both corners, keeps
# the nearer, then sizes the last stage of every side alike for the smallest offset at either corner.
# One stage is 20 to 45 ps at SS, so the count alone cannot hold a window of 20 ps.
proc trim_delay {sides offsets buffer_cell sizes estimate} {
  set centre {offsets {expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2}}}
  set worst {offsets {expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}}}
  set now [{*}$offsets]
  puts [format "delay trim %s: %+.1f ps at SS, %+.1f ps at FF" $sides {*}$now]
  for {set round 0} {$round < 8 && [apply $centre $now] > 0} {incr round} {
    if {![delay_step $sides -1 $buffer_cell $estimate]} {
      break
    }
    set now [{*}$offsets]
    puts [format "delay trim %s: one stage less, %+.1f ps at SS, %+.1f ps at FF" $sides {*}$now]
  }
  for {set round 0} {$round < 8} {incr round} {
    delay_step $sides 1 $buffer_cell $estimate
    set next [{*}$offsets]
    puts [format "delay trim %s: one stage more, %+.1f ps at SS, %+.1f ps at FF" $sides {*}$next]
    if {[apply $centre $next] > 0} {
      if {[apply $worst $now] < [apply $worst $next]} {
        delay_step $sides -1 $buffer_cell $estimate
      } else {
        set now $next
      }
      break
    }
    set now $next
  }

  if {[delay_last [lindex $sides 0]] eq ""} {
    return $now
  }
  set best ""
  foreach size $sizes {
    delay_change $estimate {
      foreach side $sides {
        [delay_last $side] swapMaster [[ord::get_db] findMaster $size]
      }
    }
    set next [{*}$offsets]
    puts [format "delay trim %s: last stage %s, %+.1f ps at SS, %+.1f ps at FF" $sides $size {*}$next]
    if {$best eq "" || [apply $worst $next] < [lindex $best 1]} {
      set best [list $size [apply $worst $next] $next]
    }
  }
  delay_change $estimate {
    foreach side $sides {
      [delay_last $side] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
  }
  return [lindex $best 2]
}

# Insertion delay range {min max} of a hardened block's clk pin in its Liberty view.
proc view_insertion {lib} {
  set channel [open $lib]
  set view [read $channel]
  close $channel
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> high]} {
    error "no insertion delay in $lib"
  }
  return [list $low $high]
}

# Offset {ss ff} of the top's mean clk arrival from the lanes' mean, where a lane counts its pin's
# arrival plus the middle of its insertion range at that corner.
proc lane_offsets {lane_libs} {
  set offsets {}
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "gcm_lane"} {
        set sum [expr {$sum + [corner_arrival [$inst getName]/clk $corner]}]
        incr count
      }
    }
    lassign [view_insertion [dict get $lane_libs $corner]] low high
    lappend offsets [expr {[mean_clock_arrival clk $corner] - $sum / $count - ($low + $high) / 2}]
  }
  return $offsets
}

# Offset {ss ff} of the mean axil_clk arrival from the mean clk arrival.
proc axil_offsets {} {
  return [lmap corner {ss ff} {expr {[mean_clock_arrival axil_clk $corner] - [mean_clock_arrival clk $corner]}}]
}

# Marks the top's trunk, its taps and their stages (instances clock_*) and the trunk's nets dont_touch,
# or frees them for an edit. Left free, timing repair resized them on the paths that start at a
# register's clock, since the port budgets count from one, and every such move sent the timer through
# the whole clock network again.
proc hold_trunk {flag} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      $net setDoNotTouch $flag
    }
  }
}
