set slvt_limit 25.0
set channel_limit 12.0

read_db $::env(ODB)
set block [ord::get_db_block]
set misses 0

# SLVT SHARE
# Every instance with a signal pin counts, macros and hardened lanes aside. Taps, fill and decap do not.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts [format "%s: SLVT %d of %d instances, %.1f%% (limit %.0f%%)" [$block getName] $slvt $cells $share $slvt_limit]
if {$cells == 0 || $share > $slvt_limit} {
  puts "MISS SLVT share"
  incr misses
}

# CHANNELS
# Only the engine has them: the gap between the two lanes of a row, and the gap between a lane's port
# edge and the nearest placement row of the spine.
if {[$block getName] eq "gcm_engine"} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gcm_lane"} {
      lappend lanes $inst
    }
  }
  if {[llength $lanes] != 4} {
    puts "MISS found [llength $lanes] lanes, not 4"
    incr misses
    set lanes {}
  }
  set channels {}
  foreach lane $lanes {
    set box [$lane getBBox]
    foreach other $lanes {
      set other_box [$other getBBox]
      if {$other ne $lane && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMin]} {
        lappend channels "[$lane getName] to [$other getName]" [expr {[$other_box xMin] - [$box xMax]}]
      }
    }

    # The port edge faces the spine: the bottom edge in R0, the top edge when mirrored.
    set upper [expr {[$lane getOrient] eq "R0"}]
    set gap ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
        continue
      }
      set distance [expr {$upper ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
      if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
        set gap $distance
      }
    }
    if {$gap eq ""} {
      puts "MISS no spine row faces [$lane getName]"
      incr misses
    } else {
      lappend channels "[$lane getName] to spine" $gap
    }
  }
  foreach {name width} $channels {
    set width [ord::dbu_to_microns $width]
    puts [format "channel %-22s %6.2f um (limit %.0f um)" $name $width $channel_limit]
    if {$width > $channel_limit} {
      puts "MISS channel $name"
      incr misses
    }
  }
}

if {$misses} {
  puts "TARGETS FAILED: $misses misses"
  exit 1
}
puts "TARGETS PASSED"
