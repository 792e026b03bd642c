# FLOW SETTINGS
if {abs($aspect - [target aspect]) > 0.001 || abs($utilization - [target utilization]) > 0.001} {
  miss "flow settings aspect $aspect and utilization $utilization differ from the targets"
}
if {$m6_free_share < [target m6_free] - 0.001} {
  miss "flow keeps [format %.3f $m6_free_share] of M6 free"
}

# OUTLINE
set ratio [expr {$die_width / $die_height}]
puts [format "outline %.3f x %.3f um, %.3f to 1" $die_width $die_height $ratio]
if {abs($ratio - [target aspect]) > 0.02} {
  miss [format "outline ratio %.3f, not [target aspect]" $ratio]
}

# PINS
# All signal pins on the bottom edge, which faces the spine.
set off_edge 0
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] != [$die yMin]} {
      incr off_edge
      if {$off_edge <= 5} {
        miss "pin [$bterm getName] is not on the bottom edge"
      }
    }
  }
}
if {$off_edge > 5} {
  miss "$off_edge pins off the bottom edge in all"
}

# MACROS
# Register files have their pins on the left edge in R0. Each must face the logic, toward the middle of the lane.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set west [expr {[$box xMax] < $middle}]
  if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
    miss "[$inst getName] at [um [$box xMin]] um in $orient turns its pins away from the logic"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    miss "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "[$inst getName] is outside the core"
  }
}

# M6 KEEP-OUT
set blocked 0.0
foreach obstruction [$block_db getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] == [$die dx]} {
    set blocked [expr {$blocked + [um [$box getDY]]}]
  }
}
set free [expr {$blocked / $die_height}]
puts [format "M6 kept free for the top: %.1f%% of the height" [expr {100 * $free}]]
if {$free < [target m6_free] - 0.02} {
  miss [format "only %.1f%% of M6 is kept free" [expr {100 * $free}]]
}
