# BRANCHES
# A branch is the group of scan flops behind one clock gate, or behind one leaf buffer with no gate
# above it, or the pins of one register file's clock buffer. Its tap is the gate's CLK pin or the
# buffer's input, where delay can be added or a new feed taken without touching the flops. Returns
# {key {tap mean flops} ...}, with the mean of the latest rising arrivals. The propagated clock must
# be set and parasitics estimated.
proc clock_branches {} {
  set taps {}
  set sums {}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [clock_branch $clock_pin] gate net
    if {$gate ne ""} {
      set key [$gate getName]
      set tap [$gate findITerm CLK]
    } else {
      set leaf ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq ""} {
        continue
      }
      set key [$leaf getName]
      set tap [$leaf findITerm A]
      if {$tap eq "NULL"} {
        set tap [$leaf findITerm CLK]
      }
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict set taps $key $tap
    dict incr counts $key
    dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $arrival : $arrival}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
      }
      set key [$driver getName]
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      dict set taps $key [$driver findITerm A]
      dict incr counts $key
      dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] + $arrival : $arrival}]
    }
  }
  set branches {}
  dict for {key sum} $sums {
    set count [dict get $counts $key]
    dict set branches $key [list [dict get $taps $key] [expr {$sum / $count}] $count]
  }
  return $branches
}

# The branch mean below which the given share of the flops lies.
proc branch_quantile {branches share} {
  set entries {}
  set total 0
  dict for {key branch} $branches {
    lassign $branch tap mean count
    lappend entries [list $mean $count]
    incr total $count
  }
  set seen 0
  foreach entry [lsort -real -index 0 $entries] {
    incr seen [lindex $entry 1]
    if {$seen >= $share * $total} {
      return [lindex $entry 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $entries] end] 0]
}

# Puts COUNT buffers of CELL in series ahead of a tap pin, beside its cell. Each output net needs a
# name of its own, because a written netlist cannot hold a net and an instance of the same name.
proc pad_clock_tap {tap cell count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign [[$tap getInst] getLocation] x y
  set net [$tap getNet]
  for {set i 0} {$i < $count} {incr i} {
    set index 0
    while {[$block findInst clock_pad_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clock_pad_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_padded_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $tap disconnect
  $tap connect $net
}

# Takes the last pad ahead of a tap away again. Returns 0 if the tap has none.
proc unpad_clock_tap {tap} {
  set net [$tap getNet]
  set pad ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_pad_* [[$iterm getInst] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set input [[$pad findITerm A] getNet]
  $tap disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $tap connect $input
  return 1
}

# Moves a tap to the buffered clock net within DISTANCE um whose driver arrives nearest to EARLIER ps
# before the tap does now, but not more than SLACK ps earlier than that, since the pads of the next
# pass make up the rest. Returns 1 if the tap was moved.
proc advance_clock_tap {tap earlier distance slack} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set inst [$tap getInst]
  lassign [$inst getLocation] x y
  set now [get_property [get_pins [$inst getName]/[[$tap getMTerm] getName]] arrival_max_rise]
  set wanted [expr {$now - $earlier}]
  set root [tree_root [$tap getNet]]
  set best ""
  set best_error 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$tap getNet]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $limit} {
        continue
      }
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      set error [expr {$wanted - $arrival}]
      if {$error < -5.0 || $error > $slack || [tree_root $net] ne $root} {
        continue
      }
      if {$best eq "" || abs($error) < $best_error} {
        set best $net
        set best_error [expr {abs($error)}]
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  $tap disconnect
  $tap connect $best
  return 1
}

# Gives the cell of a tap the next stronger size of its kind. Returns 0 at the largest.
proc upsize_clock_tap {tap} {
  set inst [$tap getInst]
  if {![regexp {^(.+)_(ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> size flavour]} {
    return 0
  }
  foreach sizes {{ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC} {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}} {
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_$flavour]
      return 1
    }
  }
  return 0
}

# BRANCH BALANCE
# Brings every branch mean to within 0.6 STEP of TARGET ps. An early branch gets pad buffers of CELL
# ahead of its tap, their count rounded down, because a pad's delay varies with the tap's load and a
# pad too many made the latest branch of the lane. A late one loses a pad, or else takes a feed from
# an earlier net within DISTANCE um, or else a stronger cell at its tap. STEP is the first guess of
# one pad's delay and is measured again after each pass. Each pass is legalized before it is judged.
proc balance_clock_branches {target cell step distance passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set branches [clock_branches]
    set padded {}
    set pads 0
    set advanced 0
    set upsized 0
    set worst 0.0
    dict for {key branch} $branches {
      lassign $branch tap mean count
      set error [expr {$mean - $target}]
      set worst [expr {max($worst, abs($error))}]
      if {$error < -0.6 * $step} {
        set needed [expr {max(1, int(-$error / $step))}]
        pad_clock_tap $tap $cell $needed
        dict set padded $key [list $mean $needed]
        incr pads $needed
      } elseif {$error > 0.6 * $step} {
        if {[unpad_clock_tap $tap]} {
          incr pads -1
        } elseif {$distance > 0 && [advance_clock_tap $tap $error $distance [expr {3 * $step}]]} {
          incr advanced
        } else {
          incr upsized [upsize_clock_tap $tap]
        }
      }
    }
    puts [format "clock balance pass %d: target %.1f ps, worst branch %.1f ps off, %d pads of %.1f ps, %d taps advanced, %d upsized" \
      $pass $target $worst $pads $step $advanced $upsized]
    if {$pads == 0 && $advanced == 0 && $upsized == 0 && $worst < 0.6 * $step} {
      break
    }
    detailed_placement
    estimate_parasitics -placement

    # Delay of one pad, from the branches padded in this pass.
    set gained 0.0
    set added 0
    set branches [clock_branches]
    dict for {key entry} $padded {
      lassign $entry before needed
      if {[dict exists $branches $key]} {
        set gained [expr {$gained + [lindex [dict get $branches $key] 1] - $before}]
        incr added $needed
      }
    }
    if {$added > 0 && $gained > 0} {
      set step [expr {$gained / $added}]
    }
  }
}

# Puts a buffer of CELL between a clock port and everything it drives, at the port's pin, so that
# the port's driver sees one input in place of the root net's wire.
proc buffer_clock_pin {port cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set loads [lmap iterm [$net getITerms] {set iterm}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${port}_pin_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${port}_pin_buffered]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts "clock pin: $cell at the $port pin drives [llength $loads] loads"
}

# CLOCK GROUPS
# Splits sinks {x y item ...} into groups of at most SIZE. Each cut runs across the longer side of the
# box and divides the sinks in proportion to the groups on either side, unless the middle half holds
# a gap wider than GAP um, where it cuts instead. A gate's flops often lie in two clusters far apart,
# and a cut by count alone left groups that reached from one to the other.
proc split_sinks {sinks size gap} {
  set count [llength $sinks]
  if {$count <= $size} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set parts [expr {int(ceil($count / double($size)))}]
  set cut [expr {round($count * double($parts / 2) / $parts)}]
  set widest [expr {$gap * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set index [expr {$count / 4}]} {$index <= 3 * $count / 4} {incr index} {
    set width [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
    if {$width > $widest} {
      set widest $width
      set cut $index
    }
  }
  return [concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $size $gap] \
    [split_sinks [lrange $sinks $cut end] $size $gap]]
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Scan flop clock pins on a net, as {x y iterm ...}.
proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return $sinks
}

# CLOCK GATE CLONES
# The flops of every gate are split into groups of at most SIZE (split_sinks). The gate takes the first
# group and every other group gets a copy, each at the centre of its group, on the same clock, enable
# and scan test enable, so the gated logic is unchanged.
proc clone_clock_gates {size gap} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set part 0
    foreach group [split_sinks [flop_sinks $gated] $size $gap] {
      lassign [group_centre $group] x y
      if {$part == 0} {
        $gate setLocation $x $y
        incr part
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$part]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$gated getName]_clone_$part]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $output
      }
      incr part
      incr clones
    }
  }
  puts "clock gate clones: $clones copies of [llength $gates] gates, at most $size flops each"
}

# UNGATED LEAVES
# The flops on the clock port's net are split like a gate's, and each group gets a buffer of CELL at
# its centre, so that the ungated flops hang on the tree at the same depth as the gates.
proc clock_leaf_buffers {port cell size gap} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net [[$block findBTerm $port] getNet]
  set sinks [flop_sinks $net]
  set index 0
  foreach group [split_sinks $sinks $size $gap] {
    lassign [group_centre $group] x y
    set buffer [odb::dbInst_create $block $master clock_leaf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_leaf_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $output
    }
    incr index
  }
  puts "clock leaves: [llength $sinks] ungated flops on $index buffers"
}

# GATE AND LEAF SIZES
# Gives every clock gate and leaf buffer the smallest size of its ladder that brings its latest flop
# within TARGET ps of its own input, or else the largest. The sizes of a gate share one input
# capacitance, so the tree above keeps its balance. The propagated clock must be set and parasitics
# estimated. A swapped cell's nets keep the estimate made before the swap, which reads the net above
# it early, so the delay is taken from the cell's own input and not from the tree's root.
proc size_clock_drivers {ladders target} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.+)_(ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    if {[string match ICG* $size]} {
      lassign {CLK GCLK} input output
    } elseif {[string match clock_leaf_* [$inst getName]]} {
      lassign {A Y} input output
    } else {
      continue
    }
    set ladder {}
    foreach sizes $ladders {
      if {[lsearch -exact $sizes $size] >= 0} {
        set ladder $sizes
      }
    }
    set name [$inst getName]
    set loads {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach candidate $ladder {
      $inst swapMaster [[ord::get_db] findMaster ${candidate}_$flavour]
      set start [get_property [get_pins $name/$input] arrival_max_rise]
      set delay 0.0
      foreach load $loads {
        set delay [expr {max($delay, [get_property $load arrival_max_rise] - $start)}]
      }
      if {$delay <= $target} {
        break
      }
    }
    dict incr counts $candidate
  }
  puts "clock driver sizes for $target ps: $counts"
}
