source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/balance.tcl
source flow/lib/scan.tcl
source flow/lib/ports.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/cts.odb
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# Over the lanes only M7 and the free third of M6 are open, so the spine carries nearly all wiring.
# The tree's double-spacing rules are taken off first. Under overflow the router drops them a few nets
# at a time and routes everything again, which took over a quarter of an hour without converging.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.1
pin_access
global_route -congestion_report_file build/gcm_engine/groute_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

# BRANCH BALANCE ON THE ROUTES
# The tree was balanced on placement estimates, but a gated branch runs from its clock gate over a
# long wire to its first buffer, and on the routes such branches came up to 170 ps later than
# estimated, far beyond what hold repair can absorb. The clock gates and lane clock pins are balanced
# again on the global routes, and the moved clock nets routed again.
estimate_parasitics -global_routing
balance_branches -global_routing $lane_libs

# REPAIR ON ROUTED PARASITICS
# After nets changed inside an incremental route, repair stops on EST-0104 (inconsistent parasitics
# state) until the parasitics are estimated once from placement and then from the routes again.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50

# HOLD REPAIR
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $delay_cells

# PORT BUFFERS AFTER REPAIR
# Hold repair can put a delay cell on an input's net beside its flops, so such inputs get a buffer again.
global_route -start_incremental
buffer_logic_inputs BUFx4_ASAP7_75t_R {clk axil_clk}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file build/gcm_engine/groute_congestion.rpt
check_placement -verbose
global_connect

save_stage $block groute

estimate_parasitics -global_routing
report_clock_skew > build/gcm_engine/groute.skew
report_stage build/gcm_engine/groute
save_picture build/gcm_engine/groute.png
