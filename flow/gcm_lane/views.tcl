source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

# One corner a session. With several corners loaded, the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
set stage $::env(STAGE)
set code [string toupper $corner]
file mkdir build/gcm_lane/views

read_db build/gcm_lane/$stage.odb
read_kit_libs [list $corner]
read_constraints $flow_sdc
set_kit_rc
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name gcm_lane_$code -cell_name gcm_lane build/gcm_lane/views/gcm_lane_$code.lib
