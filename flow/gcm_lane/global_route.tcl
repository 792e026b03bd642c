source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/cts.odb
read_kit_libs {ss ff}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# M6 carries the obstructions of the free stripes, so the router already sees two thirds of it. The
# platform's 25% adjustment left 110 overflows in the pin fan-out along the bottom edge, so 10% is
# reserved here.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.10
pin_access
global_route -congestion_report_file build/gcm_lane/groute_congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file build/gcm_lane/groute_congestion.rpt
check_placement -verbose
global_connect

save_stage $block groute

estimate_parasitics -global_routing
report_stage build/gcm_lane/groute
