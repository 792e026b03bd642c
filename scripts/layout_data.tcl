read_db $::env(ODB)

set block [ord::get_db_block]
set channel [open $::env(OUT) w]

proc microns {args} {
  lmap value $args { format %.3f [ord::dbu_to_microns $value] }
}

proc plain {name} {
  string map {\\ {}} $name
}

# OUTLINE
set die [$block getDieArea]
puts $channel "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"

# INSTANCES
# Flags: m for a block, c for a cell that drives a clock net. Taps, end caps and fill are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set flags ""
  if {[$master isBlock]} {
    append flags m
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      append flags c
      break
    }
  }
  puts $channel "inst [plain [$inst getName]] [$master getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getOrient] $flags"
}

# REGIONS
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $channel "region [$region getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

# PORTS
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells [lmap pin [$net getITerms] { plain [[$pin getInst] getName] }]
  puts $channel "port [plain [$port getName]] [microns $x $y] [$port getIoType] [join [lrange $cells 0 7]]"
}

# NETS
# Signal nets of a few pins give the unit of cells that synthesis renamed. A clock net is written with
# its driver first and the pin position of every sink, for the tree.
set fanout_limit 16
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set pins [$net getITerms]
  if {$type eq "CLOCK"} {
    set driver {}
    set sinks {}
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set point [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$port getIoType] eq "INPUT"} {
        set driver [list port:[plain [$port getName]] {*}$point]
      } else {
        lappend sinks port:[plain [$port getName]] {*}$point
      }
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set point [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set name [plain [[$pin getInst] getName]]
      if {[$pin isOutputSignal]} {
        set driver [list $name {*}$point]
      } else {
        lappend sinks $name {*}$point
      }
    }
    if {$driver ne ""} {
      puts $channel "clock [plain [$net getName]] [join $driver] [join $sinks]"
    }
  } elseif {[llength $pins] >= 2 && [llength $pins] <= $fanout_limit} {
    puts $channel "net [plain [$net getName]] [join [lmap pin $pins { plain [[$pin getInst] getName] }]]"
  }
}

close $channel
