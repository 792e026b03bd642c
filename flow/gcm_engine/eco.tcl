source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/gcm_engine/setup.tcl

# A timing ECO round on a database with a built tree, slow corner for setup and fast for hold.
set stage $::env(STAGE)
read_db build/gcm_engine/$stage.odb
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
estimate_parasitics -placement

repair_timing -hold -hold_margin 10
repair_timing -setup -repair_tns 100
detailed_placement
global_connect

save_stage $block ${stage}_eco
estimate_parasitics -placement
report_stage build/gcm_engine/${stage}_eco
