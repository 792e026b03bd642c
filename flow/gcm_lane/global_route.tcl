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

# SCAN OUTPUT DRIVERS
# The last flop of each chain lies deep in the lane, so the top saw its scan_out ports at 467 ps of
# slew. A strong buffer beside each port drives the top's wire instead. They are placed before the
# global route, so the routed lane has them without an ECO round.
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![string match scan_out* $port]} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]
  set driver [lindex [[$bterm getNet] getITerms] 0]
  set name "scan_out_driver_[string index $port end-1]"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$driver getNet] getName] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_in
}

detailed_placement

# GLOBAL ROUTE
# M6 carries the obstructions of the free stripes, so the router already sees two thirds of it. With
# 10% on every layer the detailed router met 34,393 violations after its first pass (run lane-10),
# most of them on M2 and M3, where pin access and the rails' via stacks take tracks that the global
# router counts as free. Those layers keep more in reserve. The platform's 25% had overflowed only in
# the pin fan-out, which the pins between the straps now relieve.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-$max_layer 0.10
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
