source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/gcm_engine/setup.tcl

# The finish starts from the ECO round on the routed database, or from the route itself where
# SOURCE_STAGE says so.
set source [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "route_eco"}]
read_db build/gcm_engine/$source.odb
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

# SUPPLY CONNECTIONS
# The trunk's buffers stay dont_touch from the tree stage on, and global_connect passes over them, so
# engine-14's 48 trunk buffers reached the final database with no supply. The hold is released first.
hold_trunk 0
global_connect

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches from the database.
save_stage $block final
write_def build/gcm_engine/final.def

# HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
file mkdir build/gcm_engine/views
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} build/gcm_engine/views/gcm_engine.v
extract_kit_parasitics
write_spef build/gcm_engine/views/gcm_engine.spef
write_sdc -no_timestamp build/gcm_engine/views/gcm_engine.sdc

# The stage report reads the written parasitics once for each corner. On the in-memory extraction
# the report of run engine-10 read hold at FF as -82.5 ps, where the ECO round's session, with the
# parasitics read for each corner, read -19.8 ps on the same routes and sign-off -30.6 ps.
foreach corner {ss ff} {
  read_spef -corner $corner build/gcm_engine/views/gcm_engine.spef
}
report_stage build/gcm_engine/final
save_picture build/gcm_engine/final.png
