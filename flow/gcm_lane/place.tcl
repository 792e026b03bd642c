source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/pdn.odb
read_kit_libs {ss ff}
read_constraints $flow_sdc
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)

# SCAN FLOPS
swap_to_scan scan_en

# GLOBAL PLACEMENT
# SLVT is kept out of buffering and left to setup repair on the critical paths.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
set flops [scan_order clk 5.4]
set half [expr {[llength $flops] / 2}]
set chains [end_on_reset [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {scan_out[0] scan_out[1]}]
stitch_chain [lindex $chains 0] {scan_in[0]} {scan_out[0]}
stitch_chain [lindex $chains 1] {scan_in[1]} {scan_out[1]}

# New scan flops and placement buffers join the rails.
global_connect

save_stage $block global
