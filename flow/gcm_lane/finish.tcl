source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/gcm_lane/setup.tcl

# The database after the sign-off ECO round, or the routed one where the round is skipped.
set source [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "route_eco"}]
read_db build/gcm_lane/$source.odb
read_kit_libs {ss ff}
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
write_def build/gcm_lane/final.def

# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
file mkdir build/gcm_lane/views
write_verilog -remove_cells {FILLER* TAPCELL*} build/gcm_lane/views/gcm_lane.v
extract_kit_parasitics
write_spef build/gcm_lane/views/gcm_lane.spef
write_sdc -no_timestamp build/gcm_lane/views/gcm_lane.sdc

# As at the top, the stage report reads the written parasitics once for each corner.
foreach corner {ss ff} {
  read_spef -corner $corner build/gcm_lane/views/gcm_lane.spef
}
report_stage build/gcm_lane/final
save_picture build/gcm_lane/final.png
