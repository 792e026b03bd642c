source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the lane's supply pins. Each used band of an M6 period holds one pair in its middle,
# one below and one above the free stripe that the top keeps for its buses.
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set period [m6_period $die_height]
set pair 0.672
set lower_pair [expr {$m6_free_start * $period / 2 - $pair / 2 - $core_margin}]
set free_end [expr {($m6_free_start + $m6_free_share) * $period}]
set upper_pair [expr {($free_end + $period) / 2 - $pair / 2 - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset $lower_pair
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset $upper_pair

# The S-box columns had a second M5 pair halfway between the regular ones. A core grid's straps run
# its full height, so that set also crossed the port fan-out below the array, where its via stacks
# took M3 and M4 from the pins' nets (run lane-10 left 53 of its last 55 route violations there). It
# is left out: the estimated drop rises from 0.634% to 0.661% on VDD, against the lane's 0.8%.

add_pdn_connect -grid core -layers {M1 M2}

# Two cuts a stack from the rails to M5, where the full strap width took six. The narrower pads leave
# four more M3 tracks under every pair for signals, at 0.02 points of estimated drop (0.615% to 0.634%).
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Their supply pins are horizontal M4 bars. A dense M5 grid over each one carries its 2.5 mW up to M6,
# where the core straps alone left it the worst drop in the lane. The grid has no halo, because a
# halo also strips the core straps from the rows beside the macro. The bars are 96 nm tall, and a via
# generated over the whole crossing (VIA45_1_2_58_58) draws a 120 x 96 nm M4 pad, an even multiple of the
# M4 width that the deck forbids (M4.W.3, 350 markers inside the lanes in the engine's run of engine-11
# with lane-10). One cut a crossing takes the kit's VIA45, whose M4 is 46 x 24 nm; it halves the cuts
# on the 1,184 crossings.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5} -max_rows 1 -max_columns 1
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block pdn
