source flow/gcm_engine/setup.tcl
read_db $::env(ODB)

# IR FEED POINTS
# A bump feeds the grid through every M9 strap of its own rail that lies under its pad. Each such strap
# gets points on its centre line every 4 um across the pad, which spreads the current as the pad does.
set block_db [ord::get_db_block]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block_db findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        dict lappend straps $net [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

set points {VDD {} VSS {}}
set channel [open flow/gcm_engine/bumps.csv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name net x y pad
  set half [expr {$pad / 2}]
  set found 0
  foreach strap [dict get $straps $net] {
    lassign $strap left right bottom top
    set centre [expr {($left + $right) / 2}]
    if {$centre < $x - $half || $centre > $x + $half} {
      continue
    }
    for {set offset -$half} {$offset <= $half} {set offset [expr {$offset + 4.0}]} {
      set point_y [expr {$y + $offset}]
      if {$point_y >= $bottom && $point_y <= $top} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr found
      }
    }
  }
  if {!$found} {
    error "bump $name has no $net strap under its pad"
  }
}
close $channel

set output [open $::env(OUT) w]
foreach net {VDD VSS} {
  puts $output "sources.$net = \["
  foreach point [dict get $points $net] {
    puts $output "  $point,"
  }
  puts $output "\]"
}
close $output
puts "bump sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points"
