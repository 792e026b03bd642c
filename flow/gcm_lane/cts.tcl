source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/lane_clock.tcl
source flow/lib/scan.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/placed.odb
read_kit_libs {ss ff}
read_constraints $flow_sdc
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# CLOCK GATE CLONES
# Every gate drives its flops directly, with no tree below it. A group of 16 flops loads a gate with 6
# to 20 fF at placement, which an ICGx5 drives within about 45 ps.
clone_clock_gates 16 5

# UNGATED LEAVES
clock_leaf_buffers clk BUFx12_ASAP7_75t_L 16 5
detailed_placement

# ENABLE NETS
# The clones spread each gate's enable and the test enable over the lane, up to 660 ps of slew at SS
# against 320 ps. Design repair buffers them. Clock nets are left to the tree.
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
# Only the port's net is built, so every gate and leaf buffer is a sink of one tree and the nets below
# them get none. The sinks are clustered under BUFx16f leaves of up to 20 sinks within 40 um (about
# 55 fF). The tree builder's default cap limit for a leaf took two or three gates a leaf and gave a
# tree one level deeper. The root and buffer list given here replace those of build_clock_tree,
# because the tree builder keeps the last of a repeated option.
build_clock_tree {fakeregfile_64x64 {wclk rclk}} {-clk_nets clk -root_buf BUFx16f_ASAP7_75t_L
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_size 20
  -sink_clustering_max_diameter 40 -sink_buffer_max_cap_derate 0.075
  -sink_clustering_buffer BUFx16f_ASAP7_75t_L}

# CLOCK PIN BUFFER
# The port's driver saw the root net's 13 fF of wire, which took 64 ps at SS and a 70 ps slew at TT
# into the root buffer in sign-off's view. The tree builder's root buffer stands at the centre of the
# sinks, 45 um from the pin, so it is taken out and a BUFx24 at the pin drives the trunk, one stage less.
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  remove_clock_buffer [$iterm getInst]
}
buffer_clock_pin clk BUFx24_ASAP7_75t_L
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER FILE CLOCKS
# Hung on a leaf, a register file's two clock pins (50 fF) sat at the end of a long leaf wire and were
# clocked up to 75 ps after the flops that write it, against a 50 ps hold requirement. Each register
# file gets a clock buffer of its own, fed from a net of the same tree so that its clock arrives with
# the flops.
advance_macro_clocks {fakeregfile_64x64 {wclk rclk}} BUFx12_ASAP7_75t_L 30 0 60
detailed_placement
estimate_parasitics -placement

# GATE AND LEAF SIZES
# Each gate and leaf buffer takes the smallest size that brings its latest flop within 45 ps of its
# input. A lightly loaded gate is then no faster than it must be, which leaves the balance less to pad.
# The register files have their own buffers by now, since their 50 fF on a leaf buffer's net made
# that buffer a BUFx24 that was early once they left.
size_clock_drivers {{ICGx2 ICGx3 ICGx4 ICGx5} {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}} 45
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
# The tree builder's leaves reach their gates up to 36 ps apart, the corners of the lane last, and the
# gates differ by their loads. Every branch, the register files' included, is brought to the mean that
# 90% of the flops already reach: an early one gets BUFx2 pads ahead of its gate or leaf buffer, a
# late one a feed from an earlier net within 40 um, or else a stronger gate.
set target [branch_quantile [clock_branches] 0.9]
balance_clock_branches $target BUFx2_ASAP7_75t_L 20 40 4

# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree. They are stitched again by leaf buffer, so
# only the links between groups can see skew. The output ports are taken off first, so the old
# chain ends are left alone.
set flops [leaf_scan_order clk 5.4]
set half [expr {[llength $flops] / 2}]
foreach chain $scan_chains {
  [[ord::get_db_block] findBTerm [lindex $chain 1]] disconnect
}
set chains [end_on_reset [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {scan_out[0] scan_out[1]}]
stitch_chain [lindex $chains 0] {scan_in[0]} {scan_out[0]}
stitch_chain [lindex $chains 1] {scan_in[1]} {scan_out[1]}

# Buffers that placement repair put ahead of the old scan inputs may now drive nothing.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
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

# SETUP REPAIR WITH THE TREE
# Port budgets now count from the mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 50

# HOLD REPAIR
# The kit's delay cells are barred with the other narrow cells. They give several buffers' delay in
# one site row, so they are allowed here.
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
report_clock_skew > build/gcm_lane/cts.skew
report_stage build/gcm_lane/cts
save_picture build/gcm_lane/cts.png
