set check $::env(CHECK)
set mode $::env(MODE)
set corner [dict get {setup SS hold FF} $check]

# FILES
# Each level's final netlist and parasitics as the sign-off run writes them. Any of them can be
# replaced from the environment, and NO_PARASITICS=1 times the netlists alone.
proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set top_netlist [input TOP_NETLIST build/signoff/gcm_engine/layout/final.v]
set lane_netlist [input LANE_NETLIST build/signoff/gcm_lane/layout/final.v]
set top_spef [input TOP_SPEF build/signoff/gcm_engine/parasitics/$corner.spef]
set lane_spef [input LANE_SPEF build/signoff/gcm_lane/parasitics/$corner.spef]
set sdc constraints/gcm_engine.$mode.sdc
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set cell_libs build/lib
set macro_libs [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib]
set slack_limit 0.0
set skew_limit 100.0

# LIBRARIES
# Cells at the corner of the check. The macros have only a typical view, which the derates below widen.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $cell_libs/${group}_${vt}_$corner.lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# NETLISTS
# The lane's netlist gives the gcm_lane module, so every lane copy is timed through its own cells.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design gcm_engine

# PARASITICS
# A lane's SPEF names its own nets, so it is read under each instance path.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {[input NO_PARASITICS 0]} {
  puts "note: no parasitics read, so wires have no delay"
} else {
  foreach file [list $top_spef $lane_spef] {
    if {![file exists $file]} {
      error "no parasitics at $file"
    }
  }
  foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
  }
  read_parasitics $top_spef

  # Every net with a load must be annotated. OpenSTA does not join a net's networks across a lane
  # boundary, so a net that crosses it keeps the wire of one side only. Those nets are counted, not failed.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set kind ""
  set loads {}
  foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
      continue
    }
    if {[regexp {^ (\S+)$} $line -> driver]} {
      dict set loads $driver [list $kind]
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      dict lappend loads $driver $load
    }
  }
  set crossing 0
  set missing {}
  dict for {driver pins} $loads {
    set pins [lassign $pins kind]
    set levels [lsort -unique [lmap pin [concat $driver $pins] {regexp -inline {^u_lane\d/} $pin}]]
    if {$kind eq "partially unannotated" && [llength $levels] > 1} {
      incr crossing
    } elseif {$kind eq "partially unannotated"} {
      lappend missing $driver
    } else {
      # An unannotated net counts only if it has a load. An unused input port has none.
      if {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet $driver]
        set own 0
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        set own 1
      }
      if {[llength [get_pins -quiet -of_objects $net]] > $own} {
        lappend missing $driver
      }
    }
  }
  puts "parasitics: $crossing nets across a lane boundary with the wire of one side only"
  if {[llength $missing]} {
    error "[llength $missing] nets without parasitics, first [lindex $missing 0]"
  }
}

# CONSTRAINTS
# The top's constraints of the mode, with the port budgets counted from the built tree. The register
# files inside the lanes get the derate that the lane's own constraints give them.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# REPORTS
set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
puts [format "flat %s %s at %s: worst slack %.1f ps, total %.1f ps" $mode $check $corner $worst $total]
set misses [expr {$worst < $slack_limit}]

# CLOCK SKEW THROUGH THE HIERARCHY
# Spread of each clock's rising edge over every register clock pin, the lanes' included.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 1
set latency [sta::redirect_string_end]
puts $latency
set clocks 0
set clock ""
set edge ""
foreach line [split $latency "\n"] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set clock $name
    set edge ""
  }
  regexp {^(rise|fall) -> } $line -> edge
  if {$edge ne "rise" || ![regexp {^\s*([-\d.]+) skew$} $line -> skew]} {
    continue
  }
  incr clocks
  puts [format "flat %s %s: skew %.1f ps at %s (limit %.0f ps)" $mode $clock $skew $corner $skew_limit]
  if {$skew > $skew_limit} {
    incr misses
  }
}
if {$clocks == 0} {
  incr misses
}

if {$misses} {
  puts "FLAT TIMING FAILED"
  exit 1
}
puts "FLAT TIMING PASSED"
