source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/balance.tcl
source flow/lib/scan.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/placed.odb
read_kit_libs {ss ff} $lane_libs
read_constraints $flow_sdc
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# CLOCK TREE
# The lanes are macro sinks whose timing views carry their own insertion delay, so the tree builder
# delays the top's register tree to meet them. The state, key and tag macros are held off and hung
# on the register tree, or they would share the lanes' early macro tree.
build_clock_tree {fakeram_256x128 {clk}}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCKS
# Every fakeram input needs 50 ps of hold. Each macro gets a buffer of its own fed from a net of the
# same tree that arrives about 40 ps ahead of the flops, which covers most of it without hold buffers.
advance_macro_clocks {fakeram_256x128 {clk}} BUFx12_ASAP7_75t_L 25 40 30
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder puts the clock gates on the lanes' macro tree and leaves their branches up to
# 130 ps apart. Each clock gate and each lane clock pin is moved to the tree net whose arrival brings
# its flops nearest the mean of the ungated flops. A lane counts the middle of its insertion delay range
# at the slow corner.
balance_branches -placement $lane_libs

# AXIL_CLK DELAY
# The AXI4-Lite tree is three levels deep against about sixteen for clk, and the two clocks are timed
# together. A chain of root buffers brings its flops to the mean of the core's ungated flops.
set means [branch_arrivals]
delay_clock_port axil_clk BUFx12_ASAP7_75t_L 8
estimate_parasitics -placement
set step [expr {([dict get [branch_arrivals] axil_clk] - [dict get $means axil_clk]) / 8}]
set more [expr {round(([dict get $means clk] - [dict get [branch_arrivals] axil_clk]) / $step)}]
if {$more > 0} {
  delay_clock_port axil_clk BUFx12_ASAP7_75t_L $more
  estimate_parasitics -placement
}
set means [branch_arrivals]
puts [format "branch means: clk %.1f, axil_clk %.1f, all branches %.1f to %.1f ps" [dict get $means clk] \
  [dict get $means axil_clk] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# SCAN CHAINS BY LEAF
# Chains 8 and 9 are stitched again by leaf buffer, so only the links between leaf groups see skew.
set block_db [ord::get_db_block]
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
repair_timing -setup -repair_tns 50

# HOLD REPAIR
# The kit's delay cells give several buffers' delay in one site, so they are allowed for hold.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $delay_cells
detailed_placement

# SETUP AFTER LEGALIZATION
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
detailed_placement
check_placement -verbose
global_connect

save_stage $block cts

estimate_parasitics -placement
report_clock_skew > build/gcm_engine/cts.skew
report_clock_latency -include_internal_latency > build/gcm_engine/cts.latency
report_stage build/gcm_engine/cts
save_picture build/gcm_engine/cts.png
