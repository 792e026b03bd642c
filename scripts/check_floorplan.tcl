set block_name $::env(BLOCK)
set odb $::env(ODB)

# TARGETS
# From the requirements and the plan, kept here apart from the flow's own settings, which are checked against them.
set targets [dict create \
  gcm_lane {aspect 1.2 utilization 0.53 max_utilization 0.65 layer_limit M6 supply_limit M6 m6_free 0.333 chains 2 keep_out 1.0} \
  gcm_engine {layer_limit M7 supply_limit M9 max_utilization 0.65 max_channel 12.0 chains 2 keep_out 1.0}]
proc target {key} {
  global targets block_name
  return [dict get $targets $block_name $key]
}

source flow/$block_name/setup.tcl
read_db $odb

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
  if {[string match DFFHQ* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
}
# Cells and taps over the core area that macros leave free.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% of the free core (limit %.0f%%), %.1f%% with macros" [expr {100 * $placed_utilization}] \
  [expr {100 * [target max_utilization]}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$placed_utilization > [target max_utilization]} {
  miss [format "utilization %.1f%% over %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * [target max_utilization]}]]
}

# KEEP-OUTS
# No cell stands within the keep-out of a macro or a lane, where the pins' buffers and the macro grids
# need room. Global placement ignores the cut rows, so a database whose cells are mostly off the site
# grid is legalized first, in this session only. A placed database is judged as it stands.
set row [lindex [$block_db getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] grid_x grid_y
set off_grid 0
set cells 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  lassign [$inst getLocation] x y
  if {($x - $grid_x) % $site_width || ($y - $grid_y) % $row_height} {
    incr off_grid
  }
}
if {$off_grid > 0.01 * $cells} {
  puts "$off_grid of $cells cells off the site grid: legalized before the keep-out check"
  detailed_placement
}
set halo [expr {round([target keep_out] * $dbu)}]
set blocks {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
set intruders 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach block $blocks {
    lassign $block x1 y1 x2 y2 name
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$inst getName] stands inside the keep-out of $name"
      }
      break
    }
  }
}
if {$intruders > 5} {
  miss "$intruders cells inside macro keep-outs in all"
}

# ROUTING LAYERS
# The flow's own setting, and every pin and supply shape of the block.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
if {$top_level > [[$tech findLayer [target layer_limit]] getRoutingLevel]} {
  miss "flow routes up to $max_layer, above [target layer_limit]"
}
foreach bterm [$block_db getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer [target layer_limit]] getRoutingLevel] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        miss "pin [$bterm getName] on [$layer getName], above [target layer_limit]"
      }
    }
  }
}
foreach net [$block_db getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer [target supply_limit]] getRoutingLevel]} {
        miss "supply shape of [$net getName] on [$layer getName], above [target supply_limit]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Every flop but the reset synchronizer stages is a scan flop, and each chain runs from its input
# port to its output port through scan inputs alone.
if {[llength $plain_flops]} {
  miss "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}
# The net after NET in a chain, through any buffers that repair put on it: a list of the scan flop
# whose SI it reaches and the output ports on the way.
proc chain_step {net} {
  set flop ""
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set term [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$term eq "SI"} {
      set flop [$iterm getInst]
    } elseif {$term eq "A" && [string match BUF* [$master getName]]} {
      lassign [chain_step [[[$iterm getInst] findITerm Y] getNet]] next_flop next_ports
      if {$next_flop ne ""} {
        set flop $next_flop
      }
      lappend ports {*}$next_ports
    }
  }
  return [list $flop $ports]
}

set chained 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set net [[$block_db findBTerm $scan_in] getNet]
  set length 0
  set seen {}
  while 1 {
    lassign [chain_step $net] next ports
    if {$next eq "" || [dict exists $seen [$next getName]] || ![string match SDFH* [[$next getMaster] getName]]} {
      break
    }
    dict set seen [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$scan_out ni $ports} {
    miss "chain $scan_in does not reach $scan_out after $length flops"
  }
  puts "chain $scan_in -> $scan_out: $length flops"
  incr chained $length
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on a chain"
}

# LEVEL RULES
source scripts/check_floorplan_$block_name.tcl

if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
