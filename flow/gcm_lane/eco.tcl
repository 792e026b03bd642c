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

set block [ord::get_db_block]
eco_record
global_route -start_incremental

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells

set changed [eco_legalize]
eco_reroute $changed build/gcm_lane/${stage}_eco_drc.rpt 4
global_connect

save_stage [$block getName] ${stage}_eco
