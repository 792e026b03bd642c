source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(ODB)
if {[info exists lane_libs]} {
  read_kit_libs {ss} [dict create ss [dict get $lane_libs ss]]
} else {
  read_kit_libs {ss}
}
set failures {}

# CONSTRAINTS
if {[catch {read_constraints $flow_sdc} message]} {
  lappend failures $message
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > build/$block/check_setup.rpt
set channel [open build/$block/check_setup.rpt]
set report [read $channel]
close $channel
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> count]} {
  lappend failures "$count unconstrained endpoints"
}
if {[regexp {There (?:are|is) (\d+) unclocked register} $report -> count]} {
  lappend failures "$count unclocked registers"
}

# MACROS
# Inside the core, fixed, and clear of each other. place_macro puts their pins on the routing tracks,
# which need not fall on the rows.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set macros {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin of every instance is on its rail, and both rails are one connected grid.
set open_pins 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 5} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open_pins > 5} {
  lappend failures "$open_pins supply pins off their rail in all"
}
# After global placement the cells are off their rows, so they are legalized here, in this session
# only, before the grid is traced.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLOW CHECK FAILED"
  exit 1
}
puts "FLOW CHECK PASSED"
