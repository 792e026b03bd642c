set block gcm_engine
set netlist build/gcm_engine/synth/gcm_engine.v
set flow_sdc constraints/gcm_engine.flow.sdc

# LANE VIEWS
# LANE_VIEWS can point at views of an earlier lane stage while the lane is still being finished.
set lane_views build/gcm_lane/views
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views $::env(LANE_VIEWS)
}
set lane_lef $lane_views/gcm_lane.lef
set lane_libs [dict create ss $lane_views/gcm_lane_SS.lib tt $lane_views/gcm_lane_TT.lib ff $lane_views/gcm_lane_FF.lib]

# OUTLINE
set die_margin 1.08
set lane_channel 5.4      ;# between the two lanes of a row
set spine_channel 2.16    ;# between a lane's port edge and the spine rows
set spine_height 172.80   ;# macro row of 84 um plus an interface band of 44.4 um on each side

# ESTIMATES BEFORE THE ROUTE
# Against the flow's extraction of engine-27's route, with the same lane views, the platform's wire
# figures read the top's signal nets short (scripts/estimate_check.tcl, runs/engine_signoff.rst): the
# worst setup endpoints of its global route read a median of 29.8 ps worse once routed (total negative
# slack -0.50 ns at global route, -10.05 ns routed), the wire delays on their paths 24% longer and nets
# over 5 fF of wire 11 to 13% more capacitive. With
# the resistance and capacitance of the signal layers and wire at 1.12 times the platform's, the median
# difference was -1.3 ps on the global routes (-9.54 ns in all) and +1.5 ps on the tree stage's
# placement estimates. Clock arrivals at the registers read a median of 2.2 ps from the routed ones
# unscaled and 20 ps late scaled, so the clock keeps the platform's figures wherever the tree is built or
# balanced (set_kit_rc, and the branch balance of the global-route stage).
set signal_rc_scale 1.12

# LAYERS
# Signals route on M2 to M7. M8 and M9 carry only the bump mesh.
set min_layer M2
set max_layer M7

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0

# SCAN
# Lane chains pass through the lanes' own scan ports, wired in the RTL. The top stitches its own flops.
set scan_chains {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
set scan_clocks {clk axil_clk}
