# LANES
# Lanes 0 and 1 above the spine in R0, lanes 2 and 3 below it mirrored, each port edge on the spine.
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} orient {R0 R0 MX MX} {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    miss "no lane $name"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    miss "$name is [$inst getOrient], not $orient"
  }
  dict set lanes $name [$inst getBBox]
}
set spine_bottom [[dict get $lanes u_lane2] yMax]
set spine_top [[dict get $lanes u_lane0] yMin]
foreach {upper lower} {u_lane0 u_lane2 u_lane1 u_lane3} {
  if {[[dict get $lanes $upper] yMin] != $spine_top || [[dict get $lanes $lower] yMax] != $spine_bottom} {
    miss "$upper and $lower do not border the spine on their port edges"
  }
}

# CHANNELS
set between [um [expr {[[dict get $lanes u_lane1] xMin] - [[dict get $lanes u_lane0] xMax]}]]
set rows_bottom [$die yMax]
set rows_top [$die yMin]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
    set rows_top [expr {max($rows_top, [$box yMax])}]
  }
}
set below [um [expr {$rows_bottom - $spine_bottom}]]
set above [um [expr {$spine_top - $rows_top}]]
puts [format "channels: %.2f um between lanes, %.2f and %.2f um from lanes to spine rows" $between $below $above]
foreach width [list $between $below $above] {
  if {$width > [target max_channel]} {
    miss [format "a channel of %.2f um, over %.1f" $width [target max_channel]]
  }
}

# SPINE MACROS
# One row, key store west of connection state west of the tag store, each pin edge facing at least
# 10 um of logic.
set row_macros {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend row_macros [list [[$inst getBBox] xMin] $inst]
  }
}
set row_macros [lmap entry [lsort -integer -index 0 $row_macros] {lindex $entry 1}]
set kinds [lmap inst $row_macros {string range [$inst getName] 0 5}]
if {[llength $row_macros] != 7 || $kinds ne {u_keys u_keys u_keys u_stat u_stat u_stat u_tags}} {
  miss "spine macros from west to east: $kinds"
}
set y [[[lindex $row_macros 0] getBBox] yMin]
foreach inst $row_macros {
  set box [$inst getBBox]
  if {[$box yMin] != $y} {
    miss "[$inst getName] is out of the macro row"
  }
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    miss "[$inst getName] is outside the spine"
  }
}
for {set index 0} {$index < [llength $row_macros]} {incr index} {
  set inst [lindex $row_macros $index]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set neighbour [expr {$index > 0 ? [[[lindex $row_macros [expr {$index - 1}]] getBBox] xMax] : [$core xMin]}]
    set room [um [expr {[$box xMin] - $neighbour}]]
  } elseif {[$inst getOrient] eq "MY"} {
    set neighbour [expr {$index < [llength $row_macros] - 1 ? [[[lindex $row_macros [expr {$index + 1}]] getBBox] xMin] : [$core xMax]}]
    set room [um [expr {$neighbour - [$box xMax]}]]
  } else {
    miss "[$inst getName] is [$inst getOrient]"
    continue
  }
  if {$room < 10.0} {
    miss [format "%s faces only %.2f um of logic" [$inst getName] $room]
  }
}

# PINS
# A lane's chain ports are on the edge nearer the lane, lanes 0 and 2 west and lanes 1 and 3 east.
set sides {
  left {s_axis_pay_* desc_* s_axil_* clk rst_n axil_clk axil_rst_n scan_en test_mode
    {scan_in\[[014589]\]} {scan_out\[[0145]\]}}
  right {m_axis_seg_* patch_* {scan_in\[[2367]\]} {scan_out\[[236789]\]}}
}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {$side eq "left" ? [$die xMin] : [$die xMax]}]
    set on_edge [expr {$side eq "left" ? [$box xMin] == $x : [$box xMax] == $x}]
    if {$side eq "" || !$on_edge || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      miss "pin $name is not on the $side edge of the spine"
    }
  }
}

# LANE CHAINS
# Top scan ports 2n and 2n+1 run through lane n, across any buffers that repair put on the way.
proc reached {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend found {*}[reached [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}
foreach lane {0 1 2 3} {
  set inst [$block_db findInst u_lane$lane]
  foreach chain {0 1} {
    set port [expr {2 * $lane + $chain}]
    set in_net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    set out_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$in_net eq "NULL" || $in_net ni [reached [[$block_db findBTerm "scan_in\[$port\]"] getNet]]} {
      miss "scan_in\[$port\] does not enter u_lane$lane chain $chain"
    }
    if {$out_net eq "NULL" || [[$block_db findBTerm "scan_out\[$port\]"] getNet] ni [reached $out_net]} {
      miss "u_lane$lane chain $chain does not leave on scan_out\[$port\]"
    }
  }
}
