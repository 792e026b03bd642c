source flow/lib/kit.tcl
source flow/lib/power.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/placed.odb
read_kit_libs {tt} [dict create tt [dict get $lane_libs tt]]
read_constraints $flow_sdc
set_kit_rc
estimate_parasitics -placement

# Sign-off gives M8 and M9 the sheet resistance of M7 (0.401 ohm a square), above the extraction
# rules' figures, so the estimate takes it too.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance [expr {0.401e-3 / 0.040}]
}

# MACRO POWER
# Each state, key and tag macro counts 6 mW. Each lane counts the power of its own sign-off run, which
# sign-off also gives every lane instance, and the solver feeds it into the middle of each lane supply
# pin shape as sign-off does.
set lane_mw ""
set channel [open runs/signoff.csv]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name figure value
  if {$name eq "gcm_lane" && $figure eq "power_mw"} {
    set lane_mw $value
  }
}
close $channel
if {$lane_mw eq ""} {
  error "runs/signoff.csv has no power_mw of gcm_lane"
}
set macro_power {}
foreach inst [get_cells -filter "ref_name == fakeram_256x128"] {
  dict set macro_power [[sta::sta_to_db_inst $inst] getName] 6.0
}
foreach inst [get_cells -filter "ref_name == gcm_lane"] {
  dict set macro_power [[sta::sta_to_db_inst $inst] getName] $lane_mw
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

# DROP BY PLACE
# The worst drop at each lane and among the top's own cells, from the solver's voltage files.
set report [open build/gcm_engine/placed.ir.rpt a]
puts $report [format "lane_power_mw %.2f" $lane_mw]
foreach net {VDD VSS} {
  set worst_lane 0.0
  set worst_cell 0.0
  set worst_cell_name ""
  set input [open build/gcm_engine/placed.ir_$net.csv]
  gets $input
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? 0.70 - $voltage : $voltage}]
    set inst [lindex $fields 0]
    if {[regexp {^u_lane[0-3]$} $inst]} {
      puts $report [format "ir_drop_%s_%s_mv %.2f" $net $inst [expr {1e3 * $drop}]]
      set worst_lane [expr {max($worst_lane, $drop)}]
    } elseif {$drop > $worst_cell} {
      set worst_cell $drop
      set worst_cell_name $inst
    }
  }
  close $input
  puts $report [format "ir_drop_%s_lanes_pct %.3f" $net [expr {100.0 * $worst_lane / 0.70}]]
  puts $report [format "ir_drop_%s_top_cells_pct %.3f %s" $net [expr {100.0 * $worst_cell / 0.70}] $worst_cell_name]
}
close $report

# SEGMENT CURRENTS
# Written for the split of the drop at the lanes by layer. The solver is run again for each rail,
# because estimate_ir writes voltages only.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -vsrc [dict get $vsrc_files $net] \
    -enable_em -em_outfile build/gcm_engine/placed.ir_$net.current.csv
}
puts [exec cat build/gcm_engine/placed.ir.rpt]
