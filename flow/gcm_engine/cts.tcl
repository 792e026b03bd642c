source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/balance.tcl
source flow/lib/scan.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/placed.odb
read_kit_libs {ss ff} $lane_libs
read_constraints $flow_sdc
set_kit_rc $signal_rc_scale
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set block_db [ord::get_db_block]
set trunk_cell BUFx12_ASAP7_75t_L

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc port_point {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# TRUNK POINTS
# Taken from the lanes' clk pins, the macro row and the clock ports. The lane pins mirror each other
# about the spine's centre line, and the trunk centre lies midway between them.
set lane_pins {}
set lane_points {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "gcm_lane"} {
    dict set lane_pins [$inst getName] [$inst findITerm clk]
    lappend lane_points [list {*}[pin_point [$inst findITerm clk]] [$inst getName]]
  }
}
set by_x [lsort -real -index 0 $lane_points]
set by_y [lsort -real -index 1 $lane_points]
set west_x [expr {([lindex $by_x 0 0] + [lindex $by_x 1 0]) / 2}]
set east_x [expr {([lindex $by_x 2 0] + [lindex $by_x 3 0]) / 2}]
set lower_pin_y [expr {([lindex $by_y 0 1] + [lindex $by_y 1 1]) / 2}]
set upper_pin_y [expr {([lindex $by_y 2 1] + [lindex $by_y 3 1]) / 2}]
set west_lanes [list [lindex $by_x 0 2] [lindex $by_x 1 2]]
set east_lanes [list [lindex $by_x 2 2] [lindex $by_x 3 2]]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($upper_pin_y + $lower_pin_y) / 2}]

set macro_low 1e9
set macro_high 0
set macro_west 1e9
set macro_clock_pins {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set macro_low [expr {min($macro_low, [ord::dbu_to_microns [$box yMin]])}]
  set macro_high [expr {max($macro_high, [ord::dbu_to_microns [$box yMax]])}]
  set macro_west [expr {min($macro_west, [ord::dbu_to_microns [$box xMin]])}]
  lappend macro_clock_pins [$inst findITerm clk]
}
set lower_band_y [expr {($lower_pin_y + $spine_channel + $macro_low) / 2}]
set upper_band_y [expr {($macro_high + $upper_pin_y - $spine_channel) / 2}]
set tap_y [dict create lower $lower_band_y row $centre_y upper $upper_band_y]
puts [format "trunk: centre %.2f %.2f, arms at x %.2f and %.2f, band taps at y %.2f and %.2f" \
  $centre_x $centre_y $west_x $east_x $lower_band_y $upper_band_y]

# MACRO CLOCKS HELD OFF
# The state, key and tag macros get buffers of their own once the register tree is built and balanced.
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# Sinks of a clock port by trunk tap: side of the trunk centre, and band or macro row by height.
proc tap_sinks {port centre_x macro_low macro_high} {
  set sinks {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_point $iterm] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set region [expr {$y < $macro_low ? "lower" : ($y > $macro_high ? "upper" : "row")}]
    dict lappend sinks $side,$region $iterm
  }
  return $sinks
}

# DELAY SECTION COUNT
# The register legs must meet the lanes' mean flop arrival, which is the lane leg's stage plus the
# middle of the lane's insertion range. The first count allows 32 ps a stage and four stages for a
# tap and its local tree, and is trimmed on the built tree.
lassign [view_insertion [dict get $lane_libs ss]] lane_min lane_max
set stage_ps 32.0
set delay_stages [expr {max(0, round(($lane_min + $lane_max) / 2 / $stage_ps + 1 - 4))}]
puts "lane insertion at SS: $lane_min to $lane_max ps, delay section of $delay_stages stages"

# CLK TRUNK
# Root beside the port, three repeaters east along the top of the upper band and south in the centre
# channel, the centre buffer and one buffer at each arm corner. Each corner drives its lane leg and
# its register leg, which is the delay section followed by the taps of the two band quadrants and of
# the macro row's channels. Most port registers sit behind the clock gates of their banks, so their
# trees are those of the gates.
set sinks [tap_sinks clk $centre_x $macro_low $macro_high]

# EDGE GROUPS
# Sinks more than 30 um outward of their arm, such as the status counters beside the west interface,
# were the far end of their band's tree and spread its free branch by 50.6 ps (engine-20-cts-d). Each
# such group gets a tap of its own at its centre.
foreach key [dict keys $sinks] {
  lassign [split $key ,] side region
  set arm_x [expr {$side eq "west" ? $west_x : $east_x}]
  set near {}
  set far {}
  foreach iterm [dict get $sinks $key] {
    set outward [expr {$side eq "west" ? $arm_x - [lindex [pin_point $iterm] 0] : [lindex [pin_point $iterm] 0] - $arm_x}]
    if {$outward > 30.0} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {[llength $far] >= 16} {
    dict set sinks $key $near
    dict set sinks $side,${region}_edge $far
  }
}

lassign [port_point clk] port_x port_y
set core_west [ord::dbu_to_microns [[$block_db getCoreArea] xMin]]
set root_x [expr {$core_west + 1.0}]
set run_east [expr {$centre_x - $root_x}]
set run_south [expr {$port_y - $centre_y}]
set net [insert_clock_buffer [[$block_db findBTerm clk] getNet] {} $trunk_cell clock_root $root_x $port_y]
set trunk_nets [list [[$block_db findBTerm clk] getNet] $net]
for {set index 1} {$index <= 3} {incr index} {
  set along [expr {$index * ($run_east + $run_south) / 4}]
  if {$along <= $run_east} {
    set point [list [expr {$root_x + $along}] $port_y]
  } else {
    set point [list $centre_x [expr {$port_y - ($along - $run_east)}]]
  }
  set net [insert_clock_buffer $net {} $trunk_cell clock_repeater_$index {*}$point]
  lappend trunk_nets $net
}
set centre_net [insert_clock_buffer $net {} $trunk_cell clock_centre $centre_x $centre_y]
lappend trunk_nets $centre_net

set tap_nets {}
foreach side {west east} arm_x [list $west_x $east_x] lanes [list $west_lanes $east_lanes] {
  set corner_net [insert_clock_buffer $centre_net {} $trunk_cell clock_corner_$side $arm_x $centre_y]
  set lane_sinks [lmap lane $lanes {dict get $lane_pins $lane}]
  set lane_net [insert_clock_buffer $corner_net $lane_sinks $trunk_cell clock_lane_$side $arm_x $centre_y]
  lappend trunk_nets $corner_net $lane_net
  set net $corner_net
  for {set index 1} {$index <= $delay_stages} {incr index} {
    set net [insert_clock_buffer $net {} $trunk_cell clock_delay_${side}_$index $arm_x $centre_y]
    lappend trunk_nets $net
  }
  foreach region {lower row upper lower_edge row_edge upper_edge} {
    if {![dict exists $sinks $side,$region]} {
      continue
    }
    set members [dict get $sinks $side,$region]
    if {[string match *_edge $region]} {
      set point [lmap axis {0 1} {
        expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_point $iterm] $axis}]] / [llength $members]}
      }]
    } else {
      set point [list $arm_x [dict get $tap_y $region]]
    }
    lappend tap_nets [insert_clock_buffer $net $members $trunk_cell clock_tap_${side}_$region {*}$point]
    puts [format "clock tap %s %s: %d sinks, tap at %.2f %.2f" $side $region [llength $members] {*}$point]
  }
}

# AXIL_CLK TRUNK
# The same stages with the same wire per stage as the clk path from its root to a band tap, folded
# into the west channel of the macro row. Each stage runs one way in y, and in x only for what the
# channel's height cannot take, so its wire stays as long as the clk stage it copies.
set lengths [lrepeat 4 [expr {($run_east + $run_south) / 4}]]
lappend lengths [expr {$centre_x - $west_x}] {*}[lrepeat $delay_stages 0.0] [expr {$upper_band_y - $centre_y}]
set fold_west [expr {$core_west + 2.0}]
set fold_east [expr {$macro_west - 2.0}]
set fold_low [expr {$macro_low + 2.0}]
set fold_high [expr {$macro_high - 2.0}]
lassign [port_point axil_clk] x y
set x $fold_west
set step_x 1
set points [list [list $x $y]]
foreach length $lengths {
  set up [expr {$fold_high - $y}]
  set down [expr {$y - $fold_low}]
  if {$up >= $down} {
    set step [expr {min($length, $up)}]
    set y [expr {$y + $step}]
  } else {
    set step [expr {min($length, $down)}]
    set y [expr {$y - $step}]
  }
  set rest [expr {$length - $step}]
  if {$rest > 0 && ($step_x > 0 ? $fold_east - $x : $x - $fold_west) < $rest} {
    set step_x [expr {-$step_x}]
  }
  set x [expr {$x + $step_x * $rest}]
  lappend points [list $x $y]
}
set names {clock_axil_root clock_axil_repeater_1 clock_axil_repeater_2 clock_axil_repeater_3 \
  clock_axil_centre clock_axil_corner}
for {set index 1} {$index <= $delay_stages} {incr index} {
  lappend names clock_delay_axil_$index
}
set net [[$block_db findBTerm axil_clk] getNet]
set axil_sinks {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axil_sinks $iterm
  }
}
lappend trunk_nets $net
foreach name $names point [lrange $points 0 end-1] {
  set net [insert_clock_buffer $net {} $trunk_cell $name {*}$point]
  lappend trunk_nets $net
}
lappend tap_nets [insert_clock_buffer $net $axil_sinks $trunk_cell clock_tap_axil {*}[lindex $points end]]
puts "clock tap axil: [llength $axil_sinks] sinks at [format {%.2f %.2f} {*}[lindex $points end]]"

# TRUNK RULE
# Double width and spacing on M6 and M7, the two layers that global route gives the trunk.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LOCAL TREES
# One tree below each tap and one below each clock gate, which the tree builder does not balance
# against each other. The tree is LVT, and dummy loads are left out because the tree builder picks
# them from the fast corner's Liberty, whose cells it cannot match to a layout (CTS-0118).
clone_spread_gates 30.0
detailed_placement
global_connect
set gated_nets {}
foreach inst [$block_db getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
# The net names go in as one plain string. As a Tcl list, names with escaped brackets would keep their
# quoting, and the tree builder would not find them (CTS-0056).
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}] " "] \
  -root_buf $trunk_cell -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
unset_dont_use $slvt
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tops [lmap net $tap_nets {$net getName}]
level_mixed_sinks $tops
estimate_parasitics -placement

# BRANCH BALANCE
# The gates are balanced within their taps' trees, the taps' ungated trees are levelled to the latest
# tap or gated branch, and the gates are balanced again to the new mean.
balance_branches -placement $tops
level_taps -placement [lsearch -all -inline $tops clock_tap_*st_*] $trunk_cell 22.0
balance_branches -placement $tops

# TREE SIZING
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set buffer_sizes [concat $leaf_sizes BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
size_clock_tree [lsearch -all -inline $tops clock_tap_*st_*] $buffer_sizes $leaf_sizes $gate_sizes

# MACRO CLOCKS
# Every fakeram input needs 50 ps of hold. The macros are clocked 20 ps ahead of the flops at SS and
# hold repair gives their inputs the rest.
# They are hung once the branches are balanced and sized, so that they are aimed at the flops' final mean.
feed_macro_clocks fakeram_256x128 [lsearch -all -inline $tops clock_tap_*st_*] 20.0 60 \
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# DELAY SECTION TRIM
# The clk legs are trimmed to the lanes' mean and axil_clk to the top's clk mean, between the corners,
# since the top's buffers speed up from SS to FF a little more than the lanes do.
set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
trim_delay {west east} [list lane_offsets $lane_libs] $trunk_cell $trim_sizes -placement
trim_delay {axil} axil_offsets $trunk_cell $trim_sizes -placement
detailed_placement
estimate_parasitics -placement

# CLOCK FIGURES
foreach corner {ss ff} {
  set pins [lmap lane [dict keys $lane_pins] {corner_arrival $lane/clk $corner}]
  puts [format "clock %s: lane pins %.1f to %.1f ps, top mean clk %.1f ps, axil_clk %.1f ps" $corner \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [mean_clock_arrival clk $corner] \
    [mean_clock_arrival axil_clk $corner]]
}
puts [format "clock offsets: top from the lanes %+.1f ps at SS, %+.1f ps at FF" {*}[lane_offsets $lane_libs]]

# Late arrival at SS of each tap's flops, gated ones included.
set by_tap {}
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_tap [tap_of [$inst findITerm CLK] $tops] [late_arrival [$inst findITerm CLK]]
  }
}
dict for {tap arrivals} $by_tap {
  puts [format "clock tap %s: %d flops, %.1f to %.1f ps, mean %.1f ps at SS" $tap [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
puts [format "clock offsets: axil_clk from clk %+.1f ps at SS, %+.1f ps at FF" {*}[axil_offsets]]

hold_trunk 1

# SCAN CHAINS BY LEAF
# Chains 8 and 9 are stitched again by leaf buffer, so only the links between leaf groups see skew.
foreach chain $scan_chains {
  [$block_db findBTerm [lindex $chain 1]] disconnect
}
foreach chain $scan_chains clock $scan_clocks {
  lassign $chain scan_in scan_out
  stitch_chain [lindex [end_on_reset [list [leaf_scan_order $clock 5.4]] [list $scan_out]] 0] $scan_in $scan_out
}

# Buffers that placement repair put ahead of the old scan inputs may now drive nothing.
set removed 0
foreach inst [$block_db getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan: $removed buffers without loads removed"

# The built tree is kept, so that the repairs below can be rerun from it.
save_stage $block cts_tree

# DESIGN REPAIR
# The new scan links and the tie cells, one of which drives over a hundred pins, are buffered.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design

# SETUP REPAIR WITH THE TREE
# Port budgets now count from the mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_iterations 300 -verbose

# INPUT HOLD
# An input's minimum delay counts from the mean arrival of its clock, so its hold need at FF is its
# registers' arrival less that mean, plus their hold time and the uncertainty, less the path it has.
# Each input gets one delay cell, the smallest that leaves its worst register 5 ps of slack, and hold
# repair does the rest. The kit's delay cells are barred with the other narrow cells and allowed here.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set input_cells 0
dict for {port entry} [port_registers {clk axil_clk rst_n axil_rst_n scan_* test_mode}] {
  set bterm [$block_db findBTerm $port]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pins [lmap register [lindex $entry 0] {get_pins [$register getName]/D}]
  set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  if {$worst >= 5.0} {
    continue
  }
  lassign [port_point $port] x y
  set cell [sta::sta_to_db_inst [insert_buffer -net [get_nets [[$bterm getNet] getName]] \
    -buffer_cell [lindex $delay_cells 0] -buffer_name input_hold -net_name input_hold_net -location [list $x $y]]]
  foreach master [lrange $delay_cells 1 end] {
    if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]] >= 5.0} {
      break
    }
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  incr input_cells
}
puts "input hold: $input_cells delay cells"

# HOLD REPAIR
# The kit's delay cells give several buffers' delay in one site, so they stay allowed for hold.
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement

# SETUP AFTER LEGALIZATION
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_iterations 300
detailed_placement
check_placement -verbose
global_connect

save_stage $block cts

estimate_parasitics -placement
report_clock_skew > build/gcm_engine/cts.skew
report_clock_latency -include_internal_latency > build/gcm_engine/cts.latency
report_stage build/gcm_engine/cts
save_picture build/gcm_engine/cts.png
