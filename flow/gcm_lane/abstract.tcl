source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

set stage $::env(STAGE)
file mkdir build/gcm_lane/views
read_db build/gcm_lane/$stage.odb

# The M6 keep-outs are taken off first, so the free stripes stay open to the top's router, and M6 is
# then blocked only in the bands that the lane uses.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
foreach obstruction [$block_db getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers build/gcm_lane/views/gcm_lane_full.lef

# Replace the whole-layer M6 blockage by the used bands, minus the supply straps and a spacing around them.
set die_width [ord::dbu_to_microns [[$block_db getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block_db getDieArea] dy]]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block_db findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]
set spacing 0.096
set rects {}
set period [m6_period $die_height]
set bands {}
for {set base 0.0} {$base < $die_height - 0.001} {set base [expr {$base + $period}]} {
  lappend bands [list $base [expr {$base + $m6_free_start * $period}]]
  lappend bands [list [expr {$base + ($m6_free_start + $m6_free_share) * $period}] [expr {min($base + $period, $die_height)}]]
}
set rects {}
foreach band $bands {
  lassign $band low high
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_high <= $low || $strap_low >= $high} {
      continue
    }
    if {$strap_low - $spacing > $low} {
      lappend rects [list $low [expr {$strap_low - $spacing}]]
    }
    set low [expr {$strap_high + $spacing}]
  }
  if {$low < $high} {
    lappend rects [list $low $high]
  }
}
set channel [open build/gcm_lane/views/gcm_lane_full.lef]
set lef [read $channel]
close $channel
set m6 "    LAYER M6 ;\n"
foreach rect $rects {
  append m6 [format "      RECT 0.000 %.3f %.3f %.3f ;\n" [lindex $rect 0] $die_width [lindex $rect 1]]
}
set split [string first "\n  OBS\n" $lef]
set obstructions [string range $lef $split end]
if {![regsub {    LAYER M6 ;\n\s+RECT [^\n]*\n} $obstructions $m6 obstructions]} {
  error "no M6 obstruction found in the abstract"
}
set lef [string range $lef 0 [expr {$split - 1}]]$obstructions
set channel [open build/gcm_lane/views/gcm_lane.lef w]
puts -nonewline $channel $lef
close $channel
puts "abstract: [llength $rects] M6 blockages in the used bands"
