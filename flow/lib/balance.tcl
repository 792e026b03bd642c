# Branch balance of a clock tree, used after the tree is built and again on the global routes.
# Moves each clock gate of clk to the net whose arrival brings its flops nearest the mean of the
# ungated flops, with parasitics estimated by ESTIMATE (-placement or -global_routing). A gate stays
# inside the local tree of its own tap, so TOPS names the tap nets, and the trunk above them is never
# touched. Drivers up to 150 um away count, and the nets of the tap's first buffers at any distance.
# Where no net comes within 8 ps, the gate gets a buffer of its own (FEED_CELL) beside the tap buffer,
# whose delay is taken as FEED_PS until feeds have been built and measured. Every move is checked on new estimates and undone where the branch came out further
# from the mean than before. On the global routes the moved nets are routed incrementally before each
# estimate, which needs every net routed. The lanes' clk pins stay on their legs.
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
    set reach [retap_clock_sinks $sinks $target 150 $tops]

    # OWN FEED BUFFERS
    set fed 0
    dict for {iterm figures} $reach {
      lassign $figures arrival wanted top_arrival
      set error [expr {abs($arrival - $wanted)}]
      if {$error <= 8.0 || $top_arrival eq "" || abs($top_arrival + $feed_ps - $wanted) + 3.0 >= $error} {
        continue
      }
      set name clock_feed_[incr ::clock_feed_index]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_feed_[incr ::clock_feed_index]
      }
      set tap [tree_root [$iterm getNet] $tops]
      lassign [[[net_driver $tap] findITerm Y] getAvgXY] found x y
      insert_clock_buffer $tap [list $iterm] $feed_cell $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
      incr fed
      puts [format "clock feed: %s on %s, %.1f ps for %.1f ps" [[$iterm getInst] getName] $name \
        [expr {$top_arrival + $feed_ps}] $wanted]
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
# BUFFER_CELL between its net and its ungated tree until its ungated flops reach the mean of the gated
# flops, at most four a tap. Aimed at the latest gated branch instead, the taps were lifted as far as
# the worst gate, and the gates balanced to that had no earlier net left.
proc level_taps {estimate tops buffer_cell stage_ps} {
  set block [ord::get_db_block]
  set ungated {}
  set gated_sum 0.0
  set gated_count 0
  foreach inst [$block getInsts] {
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
  set level [expr {$gated_sum / max(1, $gated_count)}]
  dict for {tap arrivals} $ungated {
    dict set ungated $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  if {$estimate eq "-global_routing"} {
    global_route -start_incremental
  }
  dict for {tap mean} $ungated {
    set stages [expr {min(4, max(0, round(($level - $mean) / $stage_ps)))}]
    puts [format "tap level %s: ungated mean %.1f ps against %.1f ps, %d stages" $tap $mean $level $stages]
    set net [$block findNet $tap]
    lassign [[[net_driver $net] findITerm Y] getAvgXY] found x y
    for {set index 1} {$index <= $stages} {incr index} {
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
      set net [insert_clock_buffer $net $loads $buffer_cell $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if {$estimate eq "-global_routing"} {
    global_route -end_incremental -allow_congestion
  }
  estimate_parasitics $estimate
}
set tap_level_index 0
