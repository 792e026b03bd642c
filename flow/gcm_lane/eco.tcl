source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/gcm_lane/setup.tcl

# SESSIONS OF THEIR OWN
# The round runs this script again for each extraction, and make runs it for the route of the
# changed nets and for each judge.
set script [info script]
if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract_session $::env(ECO_EXTRACT) $::env(ECO_SPEF)
  exit
}
if {[info exists ::env(ECO_ROUTE_DEF)]} {
  read_kit_lefs
  set route $::env(ECO_ROUTE_DEF)
  read_def ${route}.def
  read_guides ${route}.guide
  set_thread_count $::env(THREADS)
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  eco_route_session $route ${route}_drc.rpt 9 5 5.0 9
  exit
}
if {[info exists ::env(ECO_MERGE)]} {
  read_kit_lefs
  read_def $::env(ECO_MERGE)_merged.def
  # A DEF does not carry the global connections, and the fill of the finish needs them.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  eco_merge_session build/gcm_lane/$::env(STAGE)_eco.odb
  exit
}
if {[info exists ::env(ECO_JUDGE)]} {
  eco_judge_session $::env(ECO_JUDGE).odb $::env(ECO_JUDGE).spef $::env(CORNER) \
    constraints/gcm_lane.$::env(MODE).sdc {} $::env(ECO_JUDGE).$::env(MODE)_$::env(CORNER).judge
  exit
}

# A timing ECO round on a routed database. Every step reads parasitics extracted from the wires.
set stage $::env(STAGE)
set prefix build/gcm_lane/${stage}_eco
read_db build/gcm_lane/$stage.odb
read_kit_libs {ss ff}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)

# The global router must be started before the first edit, though the route comes later in a session
# of its own: a Vt swap without it stops in the router's callbacks (signal 11 in addDirtyNet).
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
eco_record
eco_write_start ${prefix}_start.def
global_route -start_incremental
eco_extract $script ${prefix}_0
eco_figures start
report_stage ${prefix}_before

# SETUP BY VT SWAPS
# The margin of 20 ps is the engine round's. Until the extraction took the cut layers' resistance
# (extract_kit_parasitics), the flow read setup better than sign-off on every routed database; with it,
# lane-14's final layout reads -26.4 ps as sign-off does. The margin now covers the hold cells and the
# route of the changed nets that follow the swaps.
eco_vt_swap 20
eco_extract $script ${prefix}_1
eco_figures "after vt swaps"
if {[sta::worst_slack -max -corner ss] < 10.0} {
  eco_vt_swap 20
  eco_extract $script ${prefix}_1
  eco_figures "after vt swaps, second pass"
}

# HOLD
# The 5 ps margin covers the lane's hold inside the engine, which read 4 to 6 ps worse in flat timing
# than alone. Setup at an endpoint that takes a delay cell stays above 10 ps.
set delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}
# Paths from the inputs also take the offset of the round's port budgets (eco_reference_offset).
set input_margin [expr {5 + [eco_reference_offset clk ff]}]
unset_dont_use [get_lib_cells $delay_cells]
eco_repair_hold 5 10 $delay_cells
eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
eco_extract $script ${prefix}_2
eco_figures "after hold"
eco_repair_hold 5 10 $delay_cells
eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
set_dont_use [get_lib_cells $delay_cells]
eco_extract $script ${prefix}_2
eco_figures "after hold, second pass"

# SLEW AND CAPACITANCE
eco_repair_electrical ${prefix}_3.electrical.rpt
eco_extract $script ${prefix}_3
eco_figures "after slew and capacitance"

# PORT BUFFERS
eco_buffer_ports BUFx4_ASAP7_75t_R {clk}
set changed [eco_legalize]
eco_extract $script ${prefix}_4
eco_figures "after port buffers"

# ROUTE OF THE CHANGED NETS
set share [expr {[info exists ::env(ECO_NET_SHARE)] ? $::env(ECO_NET_SHARE) : 1.0}]
set touched [eco_touched_nets $changed $share]
eco_write_route_input $touched ${prefix}_route ${prefix}_start.def
