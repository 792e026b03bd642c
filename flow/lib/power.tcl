# Static IR drop of both rails at the typical corner, from a cell power estimate at a fixed toggle
# rate on every net plus a fixed power for each macro instance, given as {instance milliwatts ...}.
# Sources are the grid's pins unless vsrc_files names a source file for a net. Writes PREFIX.ir.rpt.
proc estimate_ir {prefix activity macro_power source_type {vsrc_files {}}} {
  set supply 0.70
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # Propagating input activity through the XOR trees of AES and GHASH gives several times any
  # credible figure, so every net gets the same toggle rate instead.
  set_power_activity -global -activity $activity
  # Total less the macro group, whose Liberty power is replaced by the fixed figures below.
  set power [sta::design_power [sta::cmd_scene]]
  set cells_mw [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
  set macros_mw 0.0
  dict for {inst milliwatts} $macro_power {
    set_pdnsim_inst_power -inst $inst -power [expr {$milliwatts * 1e-3}]
    set macros_mw [expr {$macros_mw + $milliwatts}]
  }

  set channel [open $prefix.ir.rpt w]
  puts $channel [format "power_cells_mw %.2f" $cells_mw]
  puts $channel [format "power_macros_mw %.2f" $macros_mw]
  foreach net {VDD VSS} {
    set options [list -net $net -source_type $source_type -voltage_file $prefix.ir_$net.csv]
    if {[dict exists $vsrc_files $net]} {
      lappend options -vsrc [dict get $vsrc_files $net]
    }
    analyze_power_grid {*}$options
    set worst 0.0
    set input [open $prefix.ir_$net.csv]
    gets $input
    while {[gets $input line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    close $input
    puts $channel [format "ir_drop_%s_pct %.3f" $net [expr {100.0 * $worst / $supply}]]
  }
  close $channel
  puts [exec cat $prefix.ir.rpt]
}
