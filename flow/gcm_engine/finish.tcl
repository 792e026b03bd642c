source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/route.odb
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# FILL
# Plain fillers only, of every Vt, since a gap takes the implant of the cells beside it. Decap cells
# put in after routing can break the spacing to wires already there.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches from the database.
save_stage $block final
write_def build/gcm_engine/final.def

# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
file mkdir build/gcm_engine/views
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} build/gcm_engine/views/gcm_engine.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/gcm_engine/views/gcm_engine.spef
write_sdc -no_timestamp build/gcm_engine/views/gcm_engine.sdc

report_stage build/gcm_engine/final
save_picture build/gcm_engine/final.png
