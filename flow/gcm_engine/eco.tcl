source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/gcm_engine/setup.tcl

# A timing ECO round on the routed engine, on the parasitics extracted from it: slew repair, setup and
# hold repair, and buffers on the ports that meet logic, then a route of the changed nets alone.
set stage $::env(STAGE)
read_db build/gcm_engine/$stage.odb
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach corner {ss ff} {
  read_spef -corner $corner build/gcm_engine/$stage.spef
}
report_stage build/gcm_engine/${stage}_eco_before

eco_record
global_route -start_incremental

# REPAIR
# Slew first: in run engine-10 the scan-enable nets of the load registers reached 478 ps at SS. Then
# buffers on the ports that meet logic (the two reset inputs and the outputs driven by gates), setup,
# and hold last, with the delay cells freed. Hold repair can put a delay cell on a port's net, so the
# ports are buffered once more after it. On engine-10 the flow read setup 17.9 ps better than sign-off
# (-64.9 against -82.8 ps), so setup is repaired with a margin of 20 ps.
repair_design
eco_buffer_ports BUFx4_ASAP7_75t_R {clk axil_clk}
repair_timing -setup -setup_margin 20 -repair_tns 100
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells
eco_buffer_ports BUFx4_ASAP7_75t_R {clk axil_clk}

set changed [eco_legalize]
eco_reroute $changed build/gcm_engine/${stage}_eco_drc.rpt 4
# The routed database is kept before the checks, so that a failing check does not lose the route.
global_connect
write_db build/gcm_engine/${stage}_eco_unchecked.odb
check_placement -verbose

save_stage $block ${stage}_eco
