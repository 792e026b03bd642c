source flow/lib/kit.tcl

set skew_limit 80.0
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_db $::env(ODB)
set block_name [[ord::get_db_block] getName]
read_kit_libs [list $corner]
read_sdc constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics where they exist, else the flow's estimate from placement.
if {$spef ne ""} {
  read_spef $spef
} else {
  set_kit_rc
  estimate_parasitics -placement
}

# SKEW
# Spread of the clock's rising edge over every register clock pin of the block.
utl::teeStringBegin
report_clock_latency -include_internal_latency -digits 1
set report [utl::teeStringEnd]
set misses 0
set clocks 0
set clock ""
set edge ""
foreach line [split $report "\n"] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set clock $name
    set edge ""
  }
  regexp {^(rise|fall) -> } $line -> edge
  if {$edge ne "rise" || ![regexp {^\s*([-\d.]+) skew$} $line -> skew]} {
    continue
  }
  incr clocks
  puts [format "%s %s: skew %.1f ps at %s (limit %.0f ps)" $block_name $clock $skew $corner $skew_limit]
  if {$skew > $skew_limit} {
    incr misses
  }
}
if {$clocks == 0 || $misses} {
  puts "CLOCK SKEW FAILED"
  exit 1
}
puts "CLOCK SKEW PASSED"
