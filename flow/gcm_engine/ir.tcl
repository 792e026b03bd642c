source flow/lib/kit.tcl
source flow/lib/power.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/placed.odb
read_kit_libs {tt} [dict create tt [dict get $lane_libs tt]]
read_constraints $flow_sdc
set_kit_rc
estimate_parasitics -placement

# MACRO POWER
# Each state, key and tag macro counts 6 mW. Each lane counts its own estimate at the same toggle
# rate, cells and register files together.
set channel [open build/gcm_lane/placed.ir.rpt]
set lane_report [read $channel]
close $channel
regexp {power_cells_mw ([0-9.]+)} $lane_report -> lane_cells_mw
regexp {power_macros_mw ([0-9.]+)} $lane_report -> lane_macros_mw
set macro_power {}
foreach inst [get_cells -filter "ref_name == fakeram_256x128"] {
  dict set macro_power [[sta::sta_to_db_inst $inst] getName] 6.0
}
foreach inst [get_cells -filter "ref_name == gcm_lane"] {
  dict set macro_power [[sta::sta_to_db_inst $inst] getName] [expr {$lane_cells_mw + $lane_macros_mw}]
}

# BUMP SOURCES
# Each bump feeds its own rail over the pad-sized square of M9 straps beneath it.
set vsrc_files {}
foreach net {VDD VSS} {
  dict set vsrc_files $net build/gcm_engine/bumps_$net.csv
  set output($net) [open build/gcm_engine/bumps_$net.csv w]
}
set channel [open flow/gcm_engine/bumps.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name net x y pad
  puts $output($net) [format "%s,%s,%s,%s" $x $y $pad [expr {$net eq "VDD" ? 0.70 : 0.0}]]
}
close $channel
foreach net {VDD VSS} {
  close $output($net)
}

estimate_ir build/gcm_engine/placed 0.3 $macro_power BUMPS $vsrc_files
