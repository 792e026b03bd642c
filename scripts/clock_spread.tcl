source flow/lib/kit.tcl

set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/gcm_lane/views_cts"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
foreach file [list $odb $lane_views/gcm_lane_SS.lib] {
  if {![file isfile $file]} {
    puts "CLOCK SPREAD FAILED: no file '$file'"
    exit 1
  }
}

read_db $odb
set block [ord::get_db_block]
read_kit_libs {ss} [dict create ss $lane_views/gcm_lane_SS.lib]
read_sdc constraints/[$block getName].func.sdc
set_propagated_clock [all_clocks]
set_kit_rc
estimate_parasitics -placement

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# TAPS
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    set output [$inst findITerm Y]
    dict set taps [[$output getNet] getName] [list [$inst getName] [arrival $output]]
  }
}
if {[dict size $taps] == 0} {
  puts "CLOCK SPREAD FAILED: no clock tap (clock_tap_*) in $odb"
  exit 1
}

# SINKS BY TAP AND BRANCH
# Each register or macro clock pin is followed up to its tap net. The first clock gate on the way
# names its branch, and every other driver on the way counts as a level. Macros form a branch of
# their own, since their buffers are set ahead of the flops on purpose.
set rows {}
set late_by_clock {}
set early_by_clock {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    if {[$master getName] eq "gcm_lane" || $pin eq "NULL"} {
      continue
    }
    set branch macros
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set pin [$inst findITerm CLK]
    set branch free
  } else {
    continue
  }
  set sink [arrival $pin]
  set net [$pin getNet]
  set depth 0
  set leaf ""
  set gate ""
  while {![dict exists $taps [$net getName]]} {
    set driver [output_driver $net]
    if {$driver eq ""} {
      break
    }
    if {$leaf eq ""} {
      set leaf [expr {$sink - [arrival $driver]}]
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]] && $gate eq ""} {
      set gate $cell
      set input [$cell findITerm CLK]
      if {$branch eq "free"} {
        set branch [$cell getName]
      }
    } else {
      set input [$cell findITerm A]
      incr depth
    }
    set net [$input getNet]
  }
  if {![dict exists $taps [$net getName]]} {
    incr outside
    continue
  }
  set tap [lindex [dict get $taps [$net getName]] 0]
  set clock [expr {$tap eq "clock_tap_axil" ? "axil_clk" : "clk"}]
  set early_arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_min_rise]
  dict lappend late_by_clock $clock $sink
  dict lappend early_by_clock $clock $early_arrival
  set key [list $tap $branch]
  if {![dict exists $rows $key]} {
    set gate_figure [expr {$gate eq "" || $branch eq "macros" ? "" :
      [format "%.1f %s" [arrival [$gate findITerm CLK]] [[$gate getMaster] getName]]}]
    dict set rows $key [dict create arrivals {} levels {} leaves {} gate $gate_figure]
  }
  dict with rows $key {
    lappend arrivals $sink
    lappend levels $depth
    lappend leaves $leaf
  }
}

# REPORT
puts [format "%-22s %-44s %6s %7s %7s %7s %7s %7s %6s  %s" tap branch sinks early late mean spread leaf \
  levels gate]
foreach key [lsort -index 0 [dict keys $rows]] {
  lassign $key tap branch
  dict with rows $key {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-22s %-44s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %3d-%-2d  %s" $tap $branch \
      [llength $arrivals] $early $late $mean [expr {$late - $early}] [tcl::mathfunc::max {*}$leaves] \
      [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $gate]
  }
}
dict for {net tap} $taps {
  puts [format "tap %s: output %.1f ps" {*}$tap]
}
dict for {clock lates} $late_by_clock {
  set late [tcl::mathfunc::max {*}$lates]
  set early [tcl::mathfunc::min {*}[dict get $early_by_clock $clock]]
  puts [format "%s: %d sinks, late %.1f to %.1f ps, earliest early %.1f ps, late range %.1f ps, skew %.1f ps" \
    $clock [llength $lates] [tcl::mathfunc::min {*}$lates] $late $early \
    [expr {$late - [tcl::mathfunc::min {*}$lates]}] [expr {$late - $early}]]
}
puts "sinks outside the taps: $outside"
