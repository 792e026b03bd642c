source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/placed.odb
read_kit_libs {ss ff} $lane_libs
read_constraints $flow_sdc
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# CLOCK TREE
# The lanes are sinks of the tree through their clock pins. The state, key and tag macros are held
# off and hung on the register tree.
build_clock_tree {fakeram_256x128 {clk}}

# TIMING REPAIR WITH THE TREE
# Port budgets now count from the mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 50

# Hold takes many buffers: the register file inputs need about 80 ps behind their flops, and every
# scan link runs from QN straight to SI.
repair_timing -hold -hold_margin 5 -max_buffer_percent 50

# The hold buffers crowd around the register files and the payload buffer. Legalization is allowed
# to move cells further than its default to find them room.
detailed_placement -max_displacement {200 40}
global_connect

save_stage $block cts

estimate_parasitics -placement
report_clock_skew >> build/gcm_engine/cts.skew
report_stage build/gcm_engine/cts
