source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

set stage $::env(STAGE)
file mkdir build/gcm_lane/views
read_db build/gcm_lane/$stage.odb

# OUTLINE
# The abstract is built from the outline, the placed pins and the M6 band rule alone, so every stage
# from the floorplan on writes the same file and the top can be started before the lane is routed.
set block_db [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block_db getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block_db getDieArea] dy]]
set core_left [ord::dbu_to_microns [[$block_db getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block_db getCoreArea] xMax]]
set core_top [ord::dbu_to_microns [[$block_db getCoreArea] yMax]]

# SUPPLY PINS
# The M6 pairs of pdn.tcl, taken from its rule rather than from the database. pdngen reads an offset
# as the centre of the pair's first strap and lays VSS below VDD.
set width 0.288
set spacing 0.096
set pair 0.672
set period [m6_period $die_height]
set free_end [expr {($m6_free_start + $m6_free_share) * $period}]
set first_centres [list [expr {$m6_free_start * $period / 2 - $pair / 2}] [expr {($free_end + $period) / 2 - $pair / 2}]]
set straps {}
for {set base 0.0} {$base < $die_height - 0.001} {set base [expr {$base + $period}]} {
  foreach centre $first_centres {
    foreach net {VSS VDD} {
      set low [expr {$base + $centre - $width / 2}]
      set high [expr {$low + $width}]
      if {$high <= $core_top} {
        lappend straps [list $net [format %.3f $low] [format %.3f $high]]
      }
      set centre [expr {$centre + $width + $spacing}]
    }
  }
}
set straps [lsort -real -index 1 $straps]

# From the grid stage on, the database must hold exactly these straps, or the top would see pins
# where the lane has none.
set built {}
foreach net {VDD VSS} {
  set supply [$block_db findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend built [list $net [format %.3f [ord::dbu_to_microns [$box yMin]]] [format %.3f [ord::dbu_to_microns [$box yMax]]]]
      }
    }
  }
}
if {$built ne {} && [lsort -real -index 1 $built] ne $straps} {
  error "the M6 straps of $stage.odb differ from the abstract's rule"
}

# PIN PIECES
# A supply strap is a pin only under the top's M7 straps of its own rail (the landing rule of
# setup.tcl), so the top lands a V6 array on every piece and sign-off feeds the lane at each of them.
# The straps span the core, and every piece must lie within it. The rest of the strap is blocked.
if {$m7_strap_offset < $core_left - 0.0005} {
  error "the first M7 landing lies left of the M6 straps"
}
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set pieces {VDD {} VSS {}}
for {set index 0} {$m7_strap_offset + $index * $m7_strap_pitch + $pair_width <= $core_right + 0.0005} {incr index} {
  set left [expr {$m7_strap_offset + $index * $m7_strap_pitch}]
  foreach net {VDD VSS} {
    dict lappend pieces $net [list [format %.3f $left] [format %.3f [expr {$left + $m7_strap_width}]]]
    set left [expr {$left + $m7_strap_width + $m7_strap_spacing}]
  }
}

# M6 BLOCKAGES
# M6 is blocked in the two used bands of every period, less the straps and a spacing around them.
# The middle third stays open to the top's buses.
set bands {}
for {set base 0.0} {$base < $die_height - 0.001} {set base [expr {$base + $period}]} {
  lappend bands [list $base [expr {$base + $m6_free_start * $period}]]
  lappend bands [list [expr {$base + $free_end}] [expr {min($base + $period, $die_height)}]]
}
set m6_rects {}
foreach band $bands {
  lassign $band low high
  foreach strap $straps {
    lassign $strap net strap_low strap_high
    if {$strap_high <= $low || $strap_low >= $high} {
      continue
    }
    if {$strap_low - $spacing > $low} {
      lappend m6_rects [list $low [expr {$strap_low - $spacing}]]
    }
    set low [expr {$strap_high + $spacing}]
  }
  if {$low < $high} {
    lappend m6_rects [list $low $high]
  }
}
set m6_rects [lmap rect $m6_rects {format "0.000 %.3f %.3f %.3f" [lindex $rect 0] $die_width [lindex $rect 1]}]

# The strap between its pieces, ending the same spacing short of each piece, so the top's V6 arrays
# keep their M6 spacing to the blockage.
foreach strap $straps {
  lassign $strap net low high
  set left 0.0
  foreach piece [dict get $pieces $net] {
    lappend m6_rects [format "%.3f %s %.3f %s" $left $low [expr {[lindex $piece 0] - $spacing}] $high]
    set left [expr {[lindex $piece 1] + $spacing}]
  }
  lappend m6_rects [format "%.3f %s %.3f %s" $left $low $die_width $high]
}

# SIGNAL PINS
set pins {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {$shapes eq {}} {
    error "pin [$bterm getName] is not placed in $stage.odb"
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [lsort $shapes]]
}

# LEF
set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n\n"
append lef "MACRO gcm_lane\n  CLASS BLOCK ;\n  FOREIGN gcm_lane 0 0 ;\n  ORIGIN 0 0 ;\n"
append lef [format "  SIZE %.3f BY %.3f ;\n" $die_width $die_height]
foreach pin [lsort -index 0 $pins] {
  lassign $pin name direction shapes
  append lef "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n"
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    append lef "      LAYER $layer ;\n        RECT $x1 $y1 $x2 $y2 ;\n"
  }
  append lef "    END\n  END $name\n"
}
foreach net {VDD VSS} use {POWER GROUND} {
  append lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n"
  foreach strap $straps {
    lassign $strap strap_net low high
    if {$strap_net eq $net} {
      foreach piece [dict get $pieces $net] {
        append lef "        RECT [lindex $piece 0] $low [lindex $piece 1] $high ;\n"
      }
    }
  }
  append lef "    END\n  END $net\n"
}

# The lane may place and route anywhere inside its outline below M6.
append lef "  OBS\n"
foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5} {
  append lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;\n" $layer $die_width $die_height]
}
append lef "    LAYER M6 ;\n"
foreach rect $m6_rects {
  append lef "      RECT $rect ;\n"
}
append lef "  END\nEND gcm_lane\n\nEND LIBRARY\n"

set channel [open build/gcm_lane/views/gcm_lane.lef w]
puts -nonewline $channel $lef
close $channel
puts "abstract: [llength $pins] signal pins, [llength $straps] M6 straps of [llength [dict get $pieces VDD]] pieces, [llength $m6_rects] M6 blockages"
