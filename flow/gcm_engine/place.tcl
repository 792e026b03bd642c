source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/pdn.odb
read_kit_libs {ss ff} $lane_libs
read_constraints $flow_sdc
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)

# SCAN FLOPS
# The reset synchronizer stages have an asynchronous clear and no scan twin, so they stay as they are.
swap_to_scan scan_en

# GLOBAL PLACEMENT
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
# The spine's rows are only a quarter full. At a target density of 0.62 the placer packed the bands
# around the die's centre line, where the lanes' buses meet, and the router's first pass left tens of
# thousands of violations there. A lower target with routability-driven inflation spreads the cells.
global_placement -timing_driven -density 0.45 -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chain 8 holds the flops on clk and chain 9 those on axil_clk, so no chain crosses a clock.
foreach chain $scan_chains clock $scan_clocks {
  lassign $chain scan_in scan_out
  stitch_chain [lindex [end_on_reset [list [scan_order $clock 5.4]] [list $scan_out]] 0] $scan_in $scan_out
}

# New scan flops and placement buffers join the rails.
global_connect

save_stage $block global
