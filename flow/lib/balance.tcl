# Branch balance of a clock tree, used after the tree is built and again on the global routes.
# Moves each clock gate of clk to the net whose arrival brings its flops nearest the mean of the
# ungated flops, with parasitics estimated by ESTIMATE (-placement or -global_routing). A gate stays
# inside the local tree of its own tap, so TOPS names the tap nets, and the trunk above them is never
# touched. Only nets whose driver lies within 40 um count. On engine-17-cts-a, gates hung far out on
# the tap's first-level nets loaded the ungated tree below them, which then came up to 30 ps late.
# Where no such net comes within 8 ps, the gate gets a buffer of its own (FEED_CELL) at the tap, fed
# from the tap net or from a first-level net there, whose delay is taken as FEED_PS until feeds have
# been built and measured. Every move is checked on new estimates and undone where the branch came out
# further from the mean than before. On the global routes the moved nets are routed incrementally
# before each estimate, which needs every net routed. The lanes' clk pins stay on their legs.
proc balance_branches {estimate tops {feed_cell BUFx8_ASAP7_75t_L} {feed_ps 20.0}} {
  set block [ord::get_db_block]
  foreach pass {1 2 3} {
    set means [branch_arrivals]
    set target [dict get $means clk]
    set sinks {}
    set before {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "clk"} {
        set iterm [$inst findITerm CLK]
        set arrival [late_arrival $iterm]
        dict set sinks $iterm [expr {[dict get $means [$inst getName]] - $arrival}]
        dict set before $iterm [list [$iterm getNet] [expr {abs([dict get $means [$inst getName]] - $target)}]]
      }
    }

    # A feed buffer's delay is taken from the feeds already built, as their gates' arrival less the
    # tap's arrival and the wire allowed for.
    set residuals {}
    foreach inst [$block getInsts] {
      if {[string match clock_feed_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        set tap [[$inst findITerm A] getNet]
        lassign [[[net_driver $tap] findITerm Y] getAvgXY] found tap_x tap_y
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set span [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
            lappend residuals [expr {[late_arrival $iterm] - [late_arrival [[net_driver $tap] findITerm Y]] - 0.35 * $span}]
          }
        }
      }
    }
    if {[llength $residuals]} {
      set feed_ps [expr {[tcl::mathop::+ {*}$residuals] / [llength $residuals]}]
    }
    puts [format "clock feed: %.1f ps a feed buffer from %d feeds" $feed_ps [llength $residuals]]

    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    set reach [retap_clock_sinks $sinks $target 40 $tops]

    # OWN FEED BUFFERS
    set fed 0
    dict for {iterm figures} $reach {
      lassign $figures arrival wanted
      set error [expr {abs($arrival - $wanted)}]
      if {$error <= 8.0} {
        continue
      }
      set tap [tree_root [$iterm getNet] $tops]
      set tap_driver [net_driver $tap]
      lassign [[$tap_driver findITerm Y] getAvgXY] found tap_x tap_y
      lassign [$iterm getAvgXY] found x y
      set wire [expr {0.35 * [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]}]
      set best ""
      foreach source [feed_sources $tap] {
        lassign $source net source_arrival
        set reach_ps [expr {$source_arrival + $feed_ps + $wire}]
        if {$best eq "" || abs($reach_ps - $wanted) < abs([lindex $best 1] - $wanted)} {
          set best [list $net $reach_ps]
        }
      }
      if {abs([lindex $best 1] - $wanted) + 3.0 >= $error} {
        continue
      }
      set name clock_feed_[incr ::clock_feed_index]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_feed_[incr ::clock_feed_index]
      }
      insert_clock_buffer [lindex $best 0] [list $iterm] $feed_cell $name [ord::dbu_to_microns $tap_x] \
        [ord::dbu_to_microns $tap_y]
      incr fed
      puts [format "clock feed: %s on %s from %s, %.1f ps for %.1f ps" [[$iterm getInst] getName] $name \
        [[lindex $best 0] getName] [lindex $best 1] $wanted]
    }
    puts "clock feed: $fed buffers added"
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics $estimate

    # MOVES UNDONE
    # Feed buffers that lost their gate are removed only after this, so that a gate can go back to one.
    set means [branch_arrivals]
    set target [dict get $means clk]
    set undone 0
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    dict for {iterm entry} $before {
      lassign $entry net error
      set name [[$iterm getInst] getName]
      if {[$iterm getNet] ne $net && abs([dict get $means $name] - $target) > $error + 1.0} {
        puts [format "clock retap undone: %s at %.1f ps from the mean, %.1f ps before" $name \
          [expr {[dict get $means $name] - $target}] $error]
        $iterm disconnect
        $iterm connect $net
        incr undone
      }
    }
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match clock_feed_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
    puts "clock retap: $undone moves undone, $removed feed buffers without a gate removed"
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics $estimate
  }
}
set clock_feed_index 0

# Nets that can feed a gate's or a macro's own buffer at its tap: the tap net, and the nets of the
# buffers that stand at the tap buffer, other feeds left out, as {{net arrival_ps} ...}.
proc feed_sources {tap} {
  set driver [net_driver $tap]
  set output [$driver findITerm Y]
  lassign [$output getAvgXY] found tap_x tap_y
  set sources [list [list $tap [late_arrival $output]]]
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
        [regexp {^(clock_feed_|macro_clock_buffer)} [$inst getName]]} {
      continue
    }
    set load_output [$inst findITerm Y]
    lassign [$load_output getAvgXY] found x y
    if {abs($x - $tap_x) + abs($y - $tap_y) <= [ord::microns_to_dbu 10.0]} {
      lappend sources [list [$load_output getNet] [late_arrival $load_output]]
    }
  }
  return $sources
}

# The tap net above a clock pin, through buffers and clock gates, or nothing outside the taps' trees.
proc tap_of {iterm tops} {
  set net [$iterm getNet]
  while {[lsearch -exact $tops [$net getName]] < 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# TAP LEVELS
# A gated branch carries its clock gate and a tree of its own, and the taps' trees differ in size, so a
# tap's ungated flops can arrive well ahead of the gated branches. Each clk tap gets stages of
# BUFFER_CELL between its net and its ungated tree while they bring its ungated flops nearer the mean
# of the gated flops, at most four a tap, and none where that mean is less than half of STAGE_PS
# away. Each stage is judged on new estimates, and one that leaves the tap further from that mean
# than before is taken out again. Aimed at the latest gated branch instead, the taps were lifted as far
# as the worst gate.
proc level_taps {estimate tops buffer_cell stage_ps} {
  set block [ord::get_db_block]
  lassign [tap_means $tops] ungated level
  set open [dict keys $ungated]
  for {set round 1} {$round <= 4 && [llength $open]} {incr round} {
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    set added {}
    foreach tap $open {
      set mean [dict get $ungated $tap]
      if {$level - $mean < $stage_ps / 2} {
        continue
      }
      set net [$block findNet $tap]
      lassign [[[net_driver $net] findITerm Y] getAvgXY] found x y
      set loads {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match ICG* [[$inst getMaster] getName]] &&
            ![regexp {^(macro_clock_buffer|clock_feed_)} [$inst getName]]} {
          lappend loads $iterm
        }
      }
      set name clock_level_[incr ::tap_level_index]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_level_[incr ::tap_level_index]
      }
      insert_clock_buffer $net $loads $buffer_cell $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      dict set added $tap $name
    }
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics $estimate
    if {![dict size $added]} {
      break
    }

    lassign [tap_means $tops] now
    set removed 0
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
    }
    dict for {tap name} $added {
      set before [dict get $ungated $tap]
      set after [dict get $now $tap]
      puts [format "tap level %s: ungated mean %.1f to %.1f ps against %.1f ps, round %d" $tap $before $after $level $round]
      if {abs($after - $level) >= abs($before - $level)} {
        remove_clock_buffer [$block findInst $name]
        set open [lsearch -all -inline -not -exact $open $tap]
        incr removed
        puts "tap level $tap: stage $name taken out"
      }
    }
    if {$estimate eq "-global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    if {$removed} {
      estimate_parasitics $estimate
    }
    lassign [tap_means $tops] ungated level
  }
}

# Mean late arrival of each clk tap's ungated flops, and of every gated clk flop, as {{tap ps ...} ps}.
proc tap_means {tops} {
  set ungated {}
  set gated_sum 0.0
  set gated_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[clock_source $clock_pin] ne "clk"} {
      continue
    }
    set tap [tap_of $clock_pin $tops]
    if {$tap eq ""} {
      continue
    }
    set arrival [late_arrival $clock_pin]
    if {[lindex [clock_branch $clock_pin] 0] eq ""} {
      dict lappend ungated $tap $arrival
    } else {
      set gated_sum [expr {$gated_sum + $arrival}]
      incr gated_count
    }
  }
  dict for {tap arrivals} $ungated {
    dict set ungated $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return [list $ungated [expr {$gated_sum / max(1, $gated_count)}]]
}
set tap_level_index 0

# MACRO CLOCKS
# Each macro gets a buffer of its own, fed from the clk tree of the register tap nearest it, so that
# its clock comes ADVANCE ps ahead of the flops' late mean at SS. Arrivals are read at the slow corner
# at the macro's pin. Aimed at the fast corner's early arrival at the driver, two macros of
# engine-17-cts-e came 80 ps ahead at SS once their long wires were counted. The buffer takes the net
# that retap_clock_sinks finds within DISTANCE um of the macro, and a macro that no such net brings
# within 8 ps gets a feed of its own at the tap, as a far clock gate does. The buffer then stands at
# that net's pin nearest the macro and drives the wire itself. Hung beside their macros, two buffers of
# engine-17-cts-f put about 45 um of wire each on the first net below the west upper tap after the
# balance, and the tap's 557 free flops came more than 30 ps after the flops' mean. The choice is
# made twice, the second time with each buffer's measured delay, and each buffer then takes the size
# of SIZES that brings its macro nearest the target.
proc feed_macro_clocks {masters taps advance distance sizes {buffer_ps 25.0} {feed_cell BUFx8_ASAP7_75t_L} {feed_ps 25.0} {wire_ps 0.35}} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "clk"} {
      set sum [expr {$sum + [late_arrival [$inst findITerm CLK]]}]
      incr count
    }
  }
  set target [expr {$sum / $count - $advance}]

  # BUFFERS AT THE PINS
  set buffers {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach name $taps {
      lassign [[[net_driver [$block findNet $name]] findITerm Y] getAvgXY] found tap_x tap_y
      set span [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$nearest eq "" || $span < [lindex $nearest 1]} {
        set nearest [list [$block findNet $name] $span]
      }
    }
    set name macro_clock_buffer_[dict size $buffers]
    insert_clock_buffer [lindex $nearest 0] [list $pin] [lindex $sizes end] $name [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]
    set buffer [$block findInst $name]
    dict set buffers [$buffer findITerm A] [list $pin $buffer_ps]
  }
  estimate_parasitics -placement

  foreach round {1 2} {
    # The choice is read with every buffer beside its macro.
    dict for {input entry} $buffers {
      lassign [[lindex $entry 0] getAvgXY] found x y
      set buffer [$input getInst]
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    }
    set sinks {}
    dict for {input entry} $buffers {
      dict set sinks $input [lindex $entry 1]
    }
    set reach [retap_clock_sinks $sinks $target $distance $taps $wire_ps]

    # OWN FEEDS
    set fed 0
    dict for {input figures} $reach {
      lassign $figures arrival wanted
      set error [expr {abs($arrival - $wanted)}]
      if {$error <= 8.0} {
        continue
      }
      set current [$input getNet]
      set tap [tree_root $current $taps]
      lassign [[[net_driver $tap] findITerm Y] getAvgXY] found tap_x tap_y
      lassign [$input getAvgXY] found x y
      set wire [expr {$wire_ps * [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]}]
      set driver [net_driver $current]
      if {[string match clock_feed_* [$driver getName]]} {
        set delay [expr {[late_arrival $input] - [late_arrival [$driver findITerm A]]}]
      } else {
        set delay [expr {$feed_ps + $wire}]
      }
      set best ""
      foreach source [feed_sources $tap] {
        lassign $source net source_arrival
        set reach_ps [expr {$source_arrival + $delay}]
        if {$best eq "" || abs($reach_ps - $wanted) < abs([lindex $best 1] - $wanted)} {
          set best [list $net $reach_ps]
        }
      }
      if {abs([lindex $best 1] - $wanted) + 3.0 >= $error} {
        continue
      }
      if {[string match clock_feed_* [$driver getName]]} {
        set feed_input [$driver findITerm A]
        $feed_input disconnect
        $feed_input connect [lindex $best 0]
        set name [$driver getName]
      } else {
        set name clock_feed_[incr ::clock_feed_index]
        while {[$block findInst $name] ne "NULL"} {
          set name clock_feed_[incr ::clock_feed_index]
        }
        insert_clock_buffer [lindex $best 0] [list $input] $feed_cell $name [ord::dbu_to_microns $tap_x] \
          [ord::dbu_to_microns $tap_y]
      }
      incr fed
      puts [format "macro clock: %s on %s from %s, %.1f ps for %.1f ps" [[$input getInst] getName] $name \
        [[lindex $best 0] getName] [lindex $best 1] $wanted]
    }
    puts "macro clock: $fed feeds, round $round"

    # BUFFERS AT THE NETS
    # A buffer behind its own feed stays beside the macro, since the feed already drives the long wire.
    set spans {}
    dict for {input entry} $buffers {
      set pin [lindex $entry 0]
      lassign [$pin getAvgXY] found x y
      set net [$input getNet]
      set nearest ""
      foreach iterm [$net getITerms] {
        if {$iterm eq $input} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $span < [lindex $nearest 0]} {
          set nearest [list $span $pin_x $pin_y]
        }
      }
      dict set spans $input [ord::dbu_to_microns [lindex $nearest 0]]
      if {[string match clock_feed_* [[net_driver $net] getName]]} {
        continue
      }
      set buffer [$input getInst]
      $buffer setLocation [expr {[lindex $nearest 1] - [[$buffer getMaster] getWidth] / 2}] \
        [expr {[lindex $nearest 2] - [[$buffer getMaster] getHeight] / 2}]
    }
    estimate_parasitics -placement

    # The next choice adds its own wire, so the measured delay is taken without the present one.
    dict for {input entry} $buffers {
      lassign $entry pin
      set delay [expr {[late_arrival $pin] - [late_arrival $input]}]
      if {![string match clock_feed_* [[net_driver [$input getNet]] getName]]} {
        set delay [expr {$delay - $wire_ps * [dict get $spans $input]}]
      }
      dict set buffers $input [list $pin $delay]
    }
  }

  # SIZES
  set arrivals {}
  foreach size $sizes {
    dict for {input entry} $buffers {
      [$input getInst] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    dict for {input entry} $buffers {
      dict lappend arrivals $input [late_arrival [lindex $entry 0]]
    }
  }
  dict for {input entry} $buffers {
    set best ""
    foreach size $sizes arrival [dict get $arrivals $input] {
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $size $arrival]
      }
    }
    [$input getInst] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "macro clock: %s on %s, %s, %.1f ps for %.1f ps" [[[lindex $entry 0] getInst] getName] \
      [[$input getNet] getName] {*}$best $target]
  }
  estimate_parasitics -placement
}

# MIXED LEVELS
# The tree builder can leave a flop on a net that also drives buffers of its local tree, a level or
# more above its neighbours. On engine-19a one flop of u_dispatch.g_job[1] hung so on the job tree's
# third level and came 25 ps ahead of every other flop, which set the early end of the skew. Each such
# flop moves to the leaf net below that net whose nearest pin lies closest to it. Nets named in TOPS,
# and the stages, feeds and macro buffers of the trunk, are left alone.
proc level_mixed_sinks {tops} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $tops [$net getName]] >= 0} {
      continue
    }
    set flops {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $iterm
      } elseif {[string match BUF* $master] && ![regexp {^(clock_|macro_clock_buffer)} [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        set only_flops 1
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![string match SDFH* [[[$load getInst] getMaster] getName]]} {
            set only_flops 0
          }
        }
        if {$only_flops} {
          lappend leaves $output
        }
      }
    }
    if {![llength $flops] || ![llength $leaves]} {
      continue
    }
    foreach iterm $flops {
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach leaf $leaves {
        foreach load [$leaf getITerms] {
          lassign [$load getAvgXY] found load_x load_y
          set span [expr {abs($x - $load_x) + abs($y - $load_y)}]
          if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $leaf $span]
          }
        }
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
      puts [format "clock level: %s from %s to %s" [[$iterm getInst] getName] [$net getName] \
        [[lindex $best 0] getName]]
    }
  }
  puts "clock level: $moved flops moved to leaf nets"
}

# The buffers and clock gates of the local trees below the nets named in TOPS, by their height above
# the flops, as {height {cell {flop_clock_pin ...} ...} ...}. A cell's height is that of its highest
# path. The trunk, its stages, feeds and macro buffers (instances clock_* and macro_clock_buffer*)
# are left out.
proc local_tree_cells {tops} {
  set below {}
  set heights {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set path {}
    while {[lsearch -exact $tops [$net getName]] < 0} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[string match BUF* $master]} {
        set input [$driver findITerm A]
      } else {
        break
      }
      if {![regexp {^(clock_|macro_clock_buffer)} [$driver getName]]} {
        lappend path $driver
      }
      set net [$input getNet]
    }
    if {[lsearch -exact $tops [$net getName]] < 0} {
      continue
    }
    set height 0
    foreach driver $path {
      incr height
      dict lappend below $driver $pin
      if {![dict exists $heights $driver] || [dict get $heights $driver] < $height} {
        dict set heights $driver $height
      }
    }
  }
  set result {}
  dict for {cell pins} $below {
    dict lappend result [dict get $heights $cell] $cell $pins
  }
  return $result
}

proc mean_late_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# TREE SIZING
# The branch balance sets each branch's mean only in steps of a net, and inside a branch the tree
# builder's clusters differ in fanout and wire, so flops of one gate spread by up to 46 ps on
# engine-19a. Every buffer and clock gate of the local trees below TOPS takes the size that brings the
# mean late arrival of its flops nearest the flops' overall mean, level by level from the top down,
# so that each level corrects what the levels above it left. A level's sizes are tried for all its
# cells at once, and a cell keeps its size unless another comes more than 1 ps nearer. Leaves take
# LEAF_SIZES. Tried with every leaf at BUFx16f or BUFx24, a parent carried far more input load than
# in the final mix, and the leaves chosen so came up to 6 ps late. Parasitics are estimated from the
# placement, and the propagated clock must be set.
proc size_clock_tree {tops buffer_sizes leaf_sizes gate_sizes} {
  set db [ord::get_db]
  set levels [local_tree_cells $tops]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [tap_of [$inst findITerm CLK] $tops] ne ""} {
      lappend pins [$inst findITerm CLK]
    }
  }
  set target [mean_late_arrival $pins]
  foreach height [lsort -integer -decreasing [dict keys $levels]] {
    foreach kind {BUF ICG} sizes [list [expr {$height == 1 ? $leaf_sizes : $buffer_sizes}] $gate_sizes] {
      set group {}
      dict for {cell flops} [dict get $levels $height] {
        if {[string match $kind* [[$cell getMaster] getName]]} {
          dict set group $cell [list $flops [[$cell getMaster] getName]]
        }
      }
      if {![dict size $group]} {
        continue
      }
      set trials {}
      foreach size $sizes {
        dict for {cell entry} $group {
          $cell swapMaster [$db findMaster $size]
        }
        estimate_parasitics -placement
        dict for {cell entry} $group {
          dict lappend trials $cell [mean_late_arrival [lindex $entry 0]]
        }
      }
      set changed 0
      dict for {cell entry} $group {
        lassign $entry flops original
        set best [list $original 1e9]
        foreach size $sizes mean [dict get $trials $cell] {
          set error [expr {abs($mean - $target) + ($size eq $original ? 0.0 : 1.0)}]
          if {$error < [lindex $best 1]} {
            set best [list $size $error]
          }
        }
        $cell swapMaster [$db findMaster [lindex $best 0]]
        if {[lindex $best 0] ne $original} {
          incr changed
        }
      }
      estimate_parasitics -placement
      set means [lmap {cell entry} $group {mean_late_arrival [lindex $entry 0]}]
      puts [format "clock sizing: level %d, %d of %d %s cells resized, means %.1f to %.1f ps for %.1f ps" \
        $height $changed [dict size $group] $kind [tcl::mathfunc::min {*}$means] \
        [tcl::mathfunc::max {*}$means] $target]
    }
  }
}

# GATE CLONES
# A clock gate whose flops stand in two groups far apart gets a tree that serves neither well: on
# engine-21 the tree builder put every leaf of u_tags.g_capture[0] beside the larger group and reached
# the other, 100 um off, over leaf wires, so that branch spread 43.9 ps. Where the flops of a gate,
# sorted along the wider axis of their spread, show a gap of more than GAP um, the gate gets a clone
# with the same inputs at the centre of the group beyond the gap, and that group moves to the clone's
# output. Returns the clones' output nets.
proc clone_spread_gates {gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {[llength $loads] < 8} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set split -1
    set widest 0.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$step > $widest} {
        set widest $step
        set split $index
      }
    }
    if {$widest <= $gap} {
      continue
    }
    # The smaller group moves to the clone.
    set low [lrange $sorted 0 [expr {$split - 1}]]
    set high [lrange $sorted $split end]
    set group [expr {[llength $low] < [llength $high] ? $low : $high}]
    set name [$gate getName]_clone
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $clone setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    $clone setPlacementStatus PLACED
    lappend nets $net
    puts [format "gate clone: %s takes %d of %d flops beyond a gap of %.1f um, at %.1f %.1f" $name \
      [llength $group] [llength $loads] $widest $centre_x $centre_y]
  }
  return $nets
}
