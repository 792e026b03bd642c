source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/gcm_lane/setup.tcl

# A timing ECO round on a routed database, on the parasitics extracted from it.
set stage $::env(STAGE)
read_db build/gcm_lane/$stage.odb
read_kit_libs {ss ff}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach corner {ss ff} {
  read_spef -corner $corner build/gcm_lane/$stage.spef
}

report_stage build/gcm_lane/${stage}_eco_before

set block [ord::get_db_block]
eco_record
global_route -start_incremental

# REPAIR
# Hold repair can put a delay cell on a port's net beside its flops (pay_data[19] in run lane-9), so the
# ports that meet logic get a buffer after it. Setup is repaired with the engine round's margin of 20 ps,
# since the flow has read setup better than sign-off on every routed database so far.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells
eco_buffer_ports BUFx4_ASAP7_75t_R {clk}

# The route of the changed nets gets the full route's twenty iterations. The round on lane-10, bounded
# at five, had 4,677 violations after its first iteration and 1,928 after its third, against the 55 of the
# full route, and was stopped.
set changed [eco_legalize]
eco_reroute $changed build/gcm_lane/${stage}_eco_drc.rpt 19 10
global_connect
write_db build/gcm_lane/${stage}_eco_unchecked.odb
check_placement -verbose

save_stage [$block getName] ${stage}_eco
