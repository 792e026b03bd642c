set block gcm_lane
set netlist build/gcm_lane/synth/gcm_lane.v
set flow_sdc constraints/gcm_lane.flow.sdc

# OUTLINE
set utilization 0.53
set aspect 1.2
set core_margin 1.08   ;# four rows, twenty sites

# LAYERS
# The lane routes on M2 to M6 and leaves M7 and up to the top.
set min_layer M2
set max_layer M6
set pin_layers {M3 M5}

# M6 KEEP-OUT FOR THE TOP
# The lane height is cut into whole periods of about 10.8 um. The middle third of each is blocked to
# the lane and left free for the top's merge and state buses. The lane's own M6 straps and wires use
# the outer thirds, so both die edges lie in a used band.
set m6_free_share [expr {1.0 / 3}]
set m6_free_start [expr {1.0 / 3}]   ;# start of the free band within its period
proc m6_period {die_height} {
  return [expr {$die_height / max(1, round($die_height / 10.8))}]
}

# M7 LANDING RULE
# The top lays a VDD and a VSS strap over the lane every pitch, measured from the lane's origin, and
# the lane's supply pins are the pieces of its M6 straps beneath them.
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 2.16
set m7_strap_offset 1.35   ;# left edge of the first VDD strap

# M5 STRAPS
# Supply pairs across the core, offset from its left edge. The bottom edge's pins stand between them.
set m5_strap_width 0.216
set m5_strap_spacing 0.096
set m5_strap_pitch 2.7
set m5_strap_offset 0.3

# S-BOX ARRAY
# Fractions of the core that hold the AES round, in the middle of the lane.
set sbox_region {0.30 0.42 0.78 0.96}

# SCAN
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
