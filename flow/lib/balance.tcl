# Branch balance of a clock tree, used after the tree is built and again on the global routes.
# Moves each clock gate of clk to the net whose arrival brings its flops nearest the mean of the
# ungated flops, in two passes, with parasitics estimated by ESTIMATE (-placement or -global_routing).
# A gate stays inside the local tree of its own tap, so TOPS names the tap nets, and the trunk above
# them is never touched. A tap's tree spans up to 120 um, and within the 60 um of the lane's trees a
# gate far from its tap found only late leaf nets, so drivers up to 150 um away count. On the global
# routes the moved nets are routed incrementally before each estimate, which needs every net routed.
# The lanes' clk pins stay on their legs.
proc balance_branches {estimate tops} {
  foreach pass {1 2} {
    set means [branch_arrivals]
    set target [dict get $means clk]
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "clk"} {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        dict set sinks [$inst findITerm CLK] [expr {[dict get $means [$inst getName]] - $arrival}]
      }
    }
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
      retap_clock_sinks $sinks $target 150 $tops
      global_route -end_incremental -allow_congestion
    } else {
      retap_clock_sinks $sinks $target 150 $tops
    }
    estimate_parasitics $estimate
  }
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
# tap's ungated flops can arrive well ahead of another tap's or of a gated branch. Each clk tap gets
# stages of BUFFER_CELL between its net and its ungated tree until its ungated flops reach the latest of
# the taps' ungated means and of the gated branches fed at their tap nets, at most four a tap.
proc level_taps {estimate tops buffer_cell stage_ps} {
  set block [ord::get_db_block]
  set means [branch_arrivals]
  set ungated {}
  set level 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_source $clock_pin] ne "clk"} {
      continue
    }
    set tap [tap_of $clock_pin $tops]
    if {$tap eq ""} {
      continue
    }
    if {[string match SDFH* $master] && [lindex [clock_branch $clock_pin] 0] eq ""} {
      dict lappend ungated $tap [late_arrival $clock_pin]
    } elseif {[string match ICG* $master] && [dict exists $means [$inst getName]]} {
      set tap_arrival [late_arrival [[net_driver [$block findNet $tap]] findITerm Y]]
      set level [expr {max($level, [dict get $means [$inst getName]] - [late_arrival $clock_pin] + $tap_arrival)}]
    }
  }
  dict for {tap arrivals} $ungated {
    dict set ungated $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set level [expr {max($level, [dict get $ungated $tap])}]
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
            ![string match macro_clock_buffer* [$inst getName]]} {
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
