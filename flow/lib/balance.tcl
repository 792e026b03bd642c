# Branch balance of a clock tree, used after the tree is built and again on the global routes.
# Moves each clock gate of clk, and each lane clock pin at the top, to the tree net whose arrival brings
# its flops nearest the mean of the ungated flops, in two passes, with parasitics estimated by ESTIMATE
# (-placement or -global_routing). On the global routes the moved nets are routed incrementally before
# each estimate, which needs every net routed. A lane counts the middle of its insertion delay range at
# the slow corner, read from its Liberty view in LANE_LIBS; without lane views there are no lanes.
proc balance_branches {estimate {lane_libs {}}} {
  set lane_delay 0.0
  if {$lane_libs ne {}} {
    set channel [open [dict get $lane_libs ss]]
    set lane_lib [read $channel]
    close $channel
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $lane_lib -> lane_min] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $lane_lib -> lane_max]} {
      error "no insertion delay in [dict get $lane_libs ss]"
    }
    puts "lane insertion delay: $lane_min to $lane_max ps"
    set lane_delay [expr {($lane_min + $lane_max) / 2}]
  }
  foreach pass {1 2} {
    set means [branch_arrivals]
    set target [dict get $means clk]
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [clock_source [$inst findITerm CLK]] eq "clk"} {
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        dict set sinks [$inst findITerm CLK] [expr {[dict get $means [$inst getName]] - $arrival}]
      } elseif {$master eq "gcm_lane"} {
        dict set sinks [$inst findITerm clk] $lane_delay
      }
    }
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
      retap_clock_sinks $sinks $target 60
      global_route -end_incremental -allow_congestion
    } else {
      retap_clock_sinks $sinks $target 60
    }
    estimate_parasitics $estimate
  }
}
