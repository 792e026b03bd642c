# Timing at the slow corner, hold at the fast one, area, Vt share and the constraint checks of a
# stage, written beside its database as STAGE.rpt. The last lines are one summary line a figure.
proc report_stage {prefix} {
  set file $prefix.rpt
  set channel [open $file w]
  close $channel

  report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $file
  report_checks -corner ff -path_delay min -group_path_count 3 -digits 1 >> $file
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $prefix.check_setup
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set channel [open $prefix.check_setup]
  set check [read $channel]
  close $channel
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoints?} $check -> unconstrained

  set channel [open $file a]
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner ss]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner ss]]
  puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner ff]]
  puts $channel "cells $cells"
  puts $channel [format "cell_area_um2 %.0f" $area]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $channel "unconstrained_endpoints $unconstrained"
  close $channel
  puts [exec tail -7 $file]
}

# A layout picture 500 pixels wide, for the run records.
proc save_picture {file} {
  set die [[ord::get_db_block] getDieArea]
  save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 500.0}] $file
}
