source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ALIGNMENT
# A VDD and a VSS strap of 2 um, the widest that M8 and M9 allow, sit under each bump column on M9 and
# under each bump row on M8, 1 um apart, so both rails reach every pad. Between bumps the same pair
# repeats every 6.25 um, which covers 80% of both layers. Straps of 1.6 um every 12.5 um left the
# mesh twice the drop.
set channel [open flow/gcm_engine/bumps.csv]
gets $channel
lassign [split [gets $channel] ,] name net bump_x bump_y
close $channel
set mesh_pitch [expr {$bump_pitch / 8}]
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m9_offset [expr {fmod($bump_x - $core_x - 2.5 + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $core_y - 2.5 + 10 * $mesh_pitch, $mesh_pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The cut pitches keep V6 and V8 arrays within the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SPINE MACROS
# The macro row draws 42 mW on a sixth of the die. Each macro gets its own M5 grid on its M4 supply
# bars and M7 straps at a third of the core pitch above it. The grid has no halo, because a halo also
# strips the core straps from the rows beside the macro (4.4% on one VSS rail below the row).
define_pdn_grid -name spine_macros -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid spine_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid spine_macros -layer M7 -width 0.544 -spacing 0.48 -pitch 3.6 -offset 0.5
add_pdn_connect -grid spine_macros -layers {M4 M5}
add_pdn_connect -grid spine_macros -layers {M5 M6}
add_pdn_connect -grid spine_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine_macros -layers {M7 M8}

# LANES
# The lanes' supply pins are their M6 straps, reached by vias from the M7 straps that cross them.
define_pdn_grid -name lanes -macro -cells gcm_lane -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block pdn
