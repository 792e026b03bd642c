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
set sdc [input SDC constraints/gcm_engine.$mode.sdc]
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
set lanes [lmap cell [get_cells -filter "ref_name == gcm_lane"] {get_full_name $cell}]
if {![llength $lanes]} {
  error "no gcm_lane instance in $top_netlist"
}

# PARASITICS
# The top's SPEF must be read before the lanes'. A lane's SPEF read under its instance path then joins
# each port net to the top's network at the lane pin. Read the other way round, the top's networks
# replace the lanes' on every net across a boundary, which keeps the top's wire only.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
proc spef_lines {file pattern} {
  if {[catch {exec grep -E $pattern $file} found]} {
    return {}
  }
  return [split $found "\n"]
}
if {[input NO_PARASITICS 0]} {
  puts "note: no parasitics read, so wires have no delay"
} else {
  foreach file [list $top_spef $lane_spef] {
    if {![file exists $file]} {
      error "no parasitics at $file"
    }
  }
  read_parasitics $top_spef
  foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
  }

  # LANE PINS IN THE FILES
  # The top's SPEF names a lane pin as a connection of the net outside, often through its name map.
  # The lane's SPEF names it as a port of the net inside.
  set lane_keys {}
  foreach lane $lanes {
    dict set lane_keys $lane $lane
    foreach line [spef_lines $top_spef "^\\*\[0-9\]+ $lane\$"] {
      dict set lane_keys [lindex $line 0] $lane
    }
  }
  set keys [join [lmap key [dict keys $lane_keys] {string map {* {\*}} $key}] |]
  set top_side {}
  foreach line [spef_lines $top_spef "^\\*I ($keys):"] {
    regexp {^\*I ([^:]+):(\S+)} $line -> key port
    dict set top_side [dict get $lane_keys $key]/$port 1
  }
  set lane_side {}
  foreach line [spef_lines $lane_spef {^\*P }] {
    regexp {^\*P (\S+)} $line -> port
    dict set lane_side $port 1
  }

  # NETS ACROSS A LANE BOUNDARY
  # A lane pin is on the boundary when its net has leaf pins or ports both inside the lane and outside.
  # Such a net is keyed by its driver, the name that the annotation report below gives it.
  set crossing {}
  set lacking {}
  set short {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set inside 0
      set outside 0
      set driver ""
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical]} {
          continue
        }
        set name [get_full_name $other]
        if {[$other is_driver]} {
          set driver $name
        }
        if {[string match $lane/* $name]} {
          incr inside
        } else {
          incr outside
        }
      }
      $connected finish
      if {!$inside || !$outside} {
        continue
      }
      set name [get_full_name $pin]
      if {$driver eq ""} {
        set driver $name
      }
      dict lappend crossing $driver $name
      if {![dict exists $top_side $name]} {
        lappend lacking "$name (top)"
        dict set short $driver 1
      }
      if {![dict exists $lane_side [string range $name [string length $lane/] end]]} {
        lappend lacking "$name (lane)"
        dict set short $driver 1
      }
    }
  }

  # ANNOTATION
  # Every driver with a load must reach all of its loads through extracted wire, across a lane boundary too.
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
  set missing {}
  dict for {driver pins} $loads {
    set pins [lassign $pins kind]
    if {$kind eq "partially unannotated"} {
      dict set missing $driver 1
      continue
    }

    # An unannotated net counts only if it has a load. An unused input port has none.
    if {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
      set own 0
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
      set own 1
    }
    if {[llength [get_pins -quiet -of_objects $net]] > $own} {
      dict set missing $driver 1
    }
  }

  # BOTH SIDES OF THE BOUNDARY
  set joined 0
  dict for {driver pins} $crossing {
    if {![dict exists $short $driver] && ![dict exists $missing $driver]} {
      incr joined
    }
  }
  puts [format "parasitics: %d nets across a lane boundary at %d lane pins, %d with the wire of both sides" \
    [dict size $crossing] [llength [concat {*}[dict values $crossing]]] $joined]
  if {[llength $lacking]} {
    puts "parasitics: [llength $lacking] lane pins lack one side's wire, first [join [lrange $lacking 0 4] {, }]"
  }
  if {[dict size $missing]} {
    puts "parasitics: [dict size $missing] drivers without wire to every load, first [join [lrange [dict keys $missing] 0 4] {, }]"
  }
  if {[llength $lacking] || [dict size $missing]} {
    error "parasitics incomplete at [llength $lacking] lane pins and [dict size $missing] drivers"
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
