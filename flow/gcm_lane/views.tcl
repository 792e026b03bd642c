source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

# One corner a session. With several corners loaded, the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
set stage $::env(STAGE)
set code [string toupper $corner]
set views build/gcm_lane/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
file mkdir $views

read_db build/gcm_lane/$stage.odb
read_kit_libs [list $corner]
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_constraints $flow_sdc
set_kit_rc
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}

# The routed lane has extracted parasitics, one set for every corner. Earlier stages use the estimate.
if {$stage eq "final"} {
  read_spef build/gcm_lane/views/gcm_lane.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name gcm_lane_$code -cell_name gcm_lane $views/gcm_lane_$code.lib
