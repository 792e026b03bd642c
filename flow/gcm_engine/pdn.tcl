source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ALIGNMENT
# A VDD and a VSS strap of 2 um, the widest that M8 and M9 allow, sit under each bump column on M9 and
# under each bump row on M8, 1 um apart, so both rails reach every pad. Between bumps the same pair
# repeats every 6.25 um, which covers 80% of both layers. Straps of 1.6 um every 12.5 um left the
# mesh twice the drop.
set channel [open flow/gcm_engine/bumps.csv]
gets $channel
lassign [split [gets $channel] ,] name net bump_x bump_y
close $channel
set mesh_pitch [expr {$bump_pitch / 8}]
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m9_offset [expr {fmod($bump_x - $core_x - 2.5 + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y - $core_y - 2.5 + 10 * $mesh_pitch, $mesh_pitch)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The cut pitches keep V6 and V8 arrays within the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SPINE MACROS
# The macro row draws 42 mW on a sixth of the die. Each macro gets its own M5 grid on its M4 supply
# bars and M7 straps at a third of the core pitch above it. A halo strips the core straps around a macro
# grid, and on the side away from the pins it would take them from the rows there (4.4% on one VSS rail
# below the row), so the grid has a halo only over the pin access strip of floorplan.tcl, which holds no
# rows. The core M5 and M7 then leave the strip to the pins' wires.
set block_db [ord::get_db_block]
set pin_sides {}
set access_widths {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set side ""
  foreach blockage [$block_db getBlockages] {
    set strip [$blockage getBBox]
    if {[$strip yMin] >= [$box yMax] || [$strip yMax] <= [$box yMin]} {
      continue
    }
    if {[$strip xMax] == [$box xMin]} {
      set side west
    } elseif {[$strip xMin] == [$box xMax]} {
      set side east
    } else {
      continue
    }
    lappend access_widths [ord::dbu_to_microns [$strip getDX]]
  }
  if {$side eq ""} {
    error "[$inst getName] has no pin access strip"
  }
  dict lappend pin_sides [$inst getOrient] $side
}
if {[llength [lsort -unique $access_widths]] != 1} {
  error "the pin access strips differ in width: $access_widths"
}
set access_width [lindex $access_widths 0]

# The pin edge follows the orientation, so one grid serves each orientation.
dict for {orient sides} $pin_sides {
  if {[llength [lsort -unique $sides]] != 1} {
    error "fakeram_256x128 in $orient has its pins on more than one side"
  }
  set halo [expr {[lindex $sides 0] eq "west" ? [list $access_width 0 0 0] : [list 0 0 $access_width 0]}]
  define_pdn_grid -name spine_macros_$orient -macro -cells fakeram_256x128 -orient $orient -voltage_domains CORE \
    -halo $halo
  add_pdn_stripe -grid spine_macros_$orient -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid spine_macros_$orient -layer M7 -width 0.544 -spacing 0.48 -pitch 3.6 -offset 0.5
  add_pdn_connect -grid spine_macros_$orient -layers {M4 M5}
  add_pdn_connect -grid spine_macros_$orient -layers {M5 M6}
  add_pdn_connect -grid spine_macros_$orient -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid spine_macros_$orient -layers {M7 M8}
}

# LANES
# Each lane gets its own M7 at the landing rule of flow/gcm_lane/setup.tcl, measured from the lane's
# lower left corner. In the mirrored lanes (MX) only y is flipped, so their straps stand where those
# of the others do. The lane's supply pins are the pieces of its M6 straps under these straps, each
# reached by one V6 array, and the core grid's M7 gives way to them over the lane.
set lane_rule [interp create]
$lane_rule eval [list source flow/gcm_lane/setup.tcl]
foreach name {m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset} {
  set $name [$lane_rule eval [list set $name]]
}
interp delete $lane_rule

set lanes {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "gcm_lane"} {
    lappend lanes $inst
  }
}

# The abstract's VDD pieces give the number of strap pairs.
set lane_master [[lindex $lanes 0] getMaster]
set piece_lefts {}
foreach mpin [[$lane_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend piece_lefts [$box xMin]
  }
}
set pairs [llength [lsort -unique $piece_lefts]]

# pdngen reads an offset as the centre of the first strap, where the rule gives its left edge.
define_pdn_grid -name lanes -macro -cells gcm_lane -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_offset + $m7_strap_width / 2}] -starts_with POWER -number_of_straps $pairs
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

# CORE M6 OVER THE LANES
# pdngen runs the core grid's M6 straps through the lanes' free thirds, which the top keeps whole for
# its buses. Every such strap is removed with the vias on it.
proc overlaps {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    set params [$via getViaParams]
    return [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
  }
  set via [$box getTechVia]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed_straps 0
set removed_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block_db findNet $net] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        foreach lane $lanes {
          if {[overlaps $box [$lane getBBox]]} {
            lappend straps $box
            break
          }
        }
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia] || "M6" ni [via_layers $box]} {
        continue
      }
      foreach strap $straps {
        if {[overlaps $box $strap]} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
    foreach strap $straps {
      odb::dbSBox_destroy $strap
      incr removed_straps
    }
  }
}
puts "core M6 over the lanes: $removed_straps straps and $removed_vias vias removed"

# GRID OVER THE LANES
# Every M7 shape over a lane must be one of its landing straps, and every supply pin piece of every
# lane must carry a V6 array of its own net. pdngen ends each strap on its outermost M8 strap, which
# can lie just outside the lane, so only the straps' columns are compared.
proc lane_pin_boxes {inst net} {
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2
        }
        default {error "[$inst getName]: orientation [$inst getOrient] is not handled"}
      }
      lappend boxes [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
        [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
    }
  }
  return $boxes
}

set faults {}
foreach lane $lanes {
  set name [$lane getName]
  set lane_box [$lane getBBox]
  foreach net {VDD VSS} {
    set pieces [lane_pin_boxes $lane $net]
    set piece_columns [lsort -unique [lmap piece $pieces {list [lindex $piece 0] [lindex $piece 2]}]]
    set strap_columns {}
    set arrays 0
    set cuts 0
    foreach swire [[$block_db findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $lane_box]} {
          continue
        }
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] ne "M7"} {
            continue
          }
          lappend strap_columns [list [$box xMin] [$box xMax]]
        } elseif {[via_layers $box] eq {M6 M7}} {
          set found 0
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$centre_x > $x1 && $centre_x < $x2 && $centre_y > $y1 && $centre_y < $y2} {
              set covered($name,$net,$piece) 1
              set found 1
              break
            }
          }
          if {!$found} {
            lappend faults "$name $net: V6 at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] is off the pin pieces"
          }
          incr arrays
          if {[$box getBlockVia] ne "NULL"} {
            set params [[$box getBlockVia] getViaParams]
            incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          } else {
            incr cuts
          }
        }
      }
    }
    if {[lsort -unique $strap_columns] ne $piece_columns} {
      lappend faults "$name $net: [llength [lsort -unique $strap_columns]] M7 straps over the lane against [llength $piece_columns] pin columns, or not at the same x"
    }
    set bare 0
    foreach piece $pieces {
      if {![info exists covered($name,$net,$piece)]} {
        incr bare
      }
    }
    if {$bare} {
      lappend faults "$name $net: $bare of [llength $pieces] pin pieces have no V6"
    }
    puts [format "grid over %s %s: %d M7 straps, %d pin pieces, %d V6 arrays of %d cuts" $name $net \
      [llength $strap_columns] [llength $pieces] $arrays $cuts]
  }
}
if {$faults ne {}} {
  error "grid over the lanes:\n[join $faults \n]"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block pdn
