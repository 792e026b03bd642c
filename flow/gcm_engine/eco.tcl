source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/gcm_engine/setup.tcl

# SESSIONS OF THEIR OWN
# The round runs this script again for each extraction, and make runs it for the route of the
# changed nets and for each judge.
set script [info script]
if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract_session $::env(ECO_EXTRACT) $::env(ECO_SPEF) [list $lane_lef]
  exit
}
if {[info exists ::env(ECO_ROUTE_DEF)]} {
  read_kit_lefs [list $lane_lef]
  set route $::env(ECO_ROUTE_DEF)
  read_def ${route}.def
  read_guides ${route}.guide
  set_thread_count $::env(THREADS)
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  eco_route_session $route ${route}_drc.rpt 9
  exit
}
if {[info exists ::env(ECO_MERGE)]} {
  read_kit_lefs [list $lane_lef]
  read_def $::env(ECO_MERGE)_merged.def
  # A DEF does not carry the global connections, and the fill of the finish needs them.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  eco_merge_session build/gcm_engine/$::env(STAGE)_eco.odb
  exit
}
if {[info exists ::env(ECO_JUDGE)]} {
  set corner $::env(CORNER)
  eco_judge_session $::env(ECO_JUDGE).odb $::env(ECO_JUDGE).spef $corner \
    constraints/gcm_engine.$::env(MODE).sdc [dict create $corner [dict get $lane_libs $corner]] \
    $::env(ECO_JUDGE).$::env(MODE)_$corner.judge
  exit
}

# A timing ECO round on the routed engine, in the lane's order: Vt swaps with the wires kept, hold,
# slew and capacitance, port buffers, then a route of the changed nets alone. Every step reads
# parasitics extracted from the wires.
set stage $::env(STAGE)
set prefix build/gcm_engine/${stage}_eco
read_db build/gcm_engine/$stage.odb
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
foreach corner {ss ff} {
  read_spef -corner $corner build/gcm_engine/$stage.spef
}
eco_figures "start, flow extraction"

# The global router must be started before the first edit, though the route comes later in a session
# of its own: a Vt swap without it stops in the router's callbacks (signal 11 in addDirtyNet).
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
eco_record
eco_write_start ${prefix}_start.def
global_route -start_incremental
eco_extract $script ${prefix}_0
eco_figures start

# SETUP BY VT SWAPS
eco_vt_swap 20
eco_extract $script ${prefix}_1
eco_figures "after vt swaps"
if {[sta::worst_slack -max -corner ss] < 10.0} {
  eco_vt_swap 20
  eco_extract $script ${prefix}_1
  eco_figures "after vt swaps, second pass"
}

# OVERSIZED DELAY CELLS
# Paths from the inputs take the offset of the round's port budgets (eco_reference_offset) on top of
# the hold margin. A trimmed cell keeps 5 ps more, since its pins move.
set input_margin [expr {5 + max([eco_reference_offset clk ff], [eco_reference_offset axil_clk ff])}]
eco_trim_delay_cells 0.0 [expr {$input_margin + 5}] {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_R}
eco_extract $script ${prefix}_1
eco_figures "after delay cell trim"

# SIZING
# Sized cells are legalized before the extraction, because a wider cell left in place covered a kept
# net's wire point (ODB-0390 on engine-23's 240 resized cells).
if {[sta::worst_slack -max -corner ss] < 0.0} {
  eco_size_up 5
  eco_legalize
  eco_extract $script ${prefix}_1
  eco_figures "after sizing"
}

# HOLD
# The payload inputs took two delay cells in the last round where one left 59.7 ps of hold, so each
# endpoint now takes one, sized from its own arrival at FF.
set delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}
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
# After hold, so that the delay cells' own loads are repaired too (hold21228 drove 24.9 fF against
# 23.04 fF when slew came first).
eco_repair_electrical ${prefix}_3.electrical.rpt
eco_extract $script ${prefix}_3
eco_figures "after slew and capacitance"

# Drivers sized up for slew speed up hold paths behind them: engine-23's round went from +5.0 to
# -23.2 ps at FF in this step.
unset_dont_use [get_lib_cells $delay_cells]
eco_repair_hold 5 10 $delay_cells
eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
set_dont_use [get_lib_cells $delay_cells]
eco_extract $script ${prefix}_3
eco_figures "after hold behind the slew repair"

# PORT BUFFERS
# scan_in[7:0] and scan_out[7:0] meet the lanes' scan pins, which count as logic. Each lane drives its
# scan_out pin from its own BUFx12f beside the pin.
eco_buffer_ports BUFx4_ASAP7_75t_R {clk axil_clk}
set changed [eco_legalize]
eco_extract $script ${prefix}_4
eco_figures "after port buffers"

# ROUTE OF THE CHANGED NETS
set share [expr {[info exists ::env(ECO_NET_SHARE)] ? $::env(ECO_NET_SHARE) : 1.0}]
set touched [eco_touched_nets $changed $share]
eco_write_route_input $touched ${prefix}_route ${prefix}_start.def
