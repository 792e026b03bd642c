source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

# One corner a session. With several corners loaded, the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
set code [string toupper $corner]
file mkdir build/gcm_engine/views

read_db build/gcm_engine/final.odb
read_kit_libs [list $corner] $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
read_spef build/gcm_engine/views/gcm_engine.spef

# TIMING VIEW
# Paths inside the lanes are in their own views, so this one holds the top's ports to its own registers.
write_timing_model -library_name gcm_engine_$code -cell_name gcm_engine build/gcm_engine/views/gcm_engine_$code.lib
