source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

read_kit_lefs
read_kit_libs {ss}
read_verilog $netlist
link_design $block
read_constraints $flow_sdc

# OUTLINE
# Core area from the synthesized cells and the four register files at the target utilization.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / $utilization}]
set row 0.27
set site 0.054
set core_height [expr {round(sqrt($core_area / $aspect) / (2 * $row)) * 2 * $row}]
set core_width [expr {round($core_height * $aspect / (20 * $site)) * 20 * $site}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "lane outline: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Staging ring on the west edge above the payload pins, round-key store on the east edge beside the
# S-box array. Each register file has its pins on its left edge, so the west pair is mirrored to face
# the logic.
set macro_gap 2.16
set staging {}
set round_key {}
foreach cell [get_cells -filter "ref_name == fakeregfile_64x64"] {
  set inst [get_full_name $cell]
  if {[string match *round_key* $inst]} {
    lappend round_key $inst
  } else {
    lappend staging $inst
  }
}
set macro_height 28.0
set macro_width 8.36

# The west pair starts 16 rows up, clear of the pin fan-out. place_macro then moves each macro onto
# the routing tracks of its pins.
set pitch [expr {ceil(($macro_height + $macro_gap) / $row) * $row}]
set y [expr {$core_margin + 16 * $row}]
foreach inst $staging {
  place_macro -macro_name $inst -location [list $core_margin $y] -orientation MY
  set y [expr {$y + $pitch}]
}
set x [expr {$core_margin + floor(($core_width - $macro_width) / $site) * $site}]
set y [expr {$core_margin + floor(($core_height - $macro_height - $pitch) / $row - 16) * $row}]
foreach inst $round_key {
  place_macro -macro_name $inst -location [list $x $y] -orientation R0
  set y [expr {$y + $pitch}]
}

# ROWS AND TAPS
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# S-BOX ARRAY
# The AES round, its registers and the logic that feeds them, is held to the middle of the lane by a
# region that other cells may share.
set block_db [ord::get_db_block]
lassign $sbox_region fx1 fy1 fx2 fy2
set region [odb::dbRegion_create $block_db sbox_array]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round(($core_margin + $fx1 * $core_width) * $dbu)}] \
  [expr {round(($core_margin + $fy1 * $core_height) * $dbu)}] \
  [expr {round(($core_margin + $fx2 * $core_width) * $dbu)}] \
  [expr {round(($core_margin + $fy2 * $core_height) * $dbu)}]
set group [odb::dbGroup_create $region sbox_array]
set round_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_cipher.u_round.* [get_full_name $cell]]} {
    lappend round_registers $cell
  }
}
set round_cells [get_fanin -to [get_pins -of_objects $round_registers -filter "direction == input"] -flat -only_cells]
foreach cell [concat $round_registers $round_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}
puts "S-box array region holds [llength [$group getInsts]] cells"

# M6 STRIPES FOR THE TOP
set m6 [[ord::get_db_tech] findLayer M6]
set period [m6_period $die_height]
for {set y 0.0} {$y < $die_height - 0.001} {set y [expr {$y + $period}]} {
  set low [expr {$y + $m6_free_start * $period}]
  odb::dbObstruction_create $block_db $m6 0 [expr {round($low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($low + $m6_free_share * $period) * $dbu)}]
}

# PINS
# Every port is on the bottom edge, grouped from west to east in the order of the spine: payload and
# jobs by the staging ring, loads and saves in the middle beside the clock, segments at the east end.
set groups {
  {pay_*}
  {job_*}
  {kinv_*}
  {ldreq_*}
  {ld_valid ld_ready ld_data*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {sv_*}
  {tag_*}
  {ct_*}
}
set total 0
foreach names $groups {
  set total [expr {$total + [llength [get_ports $names]]}]
}
set x [expr {$core_margin + $macro_width + 1.0}]
set span [expr {$die_width - $x - 1.0}]
set regions {}
foreach names $groups {
  set ports [get_ports $names]
  set width [expr {$span * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names [lmap port $ports {get_full_name $port}] -region bottom:[format %.3f $x]-[format %.3f [expr {$x + $width}]]
  lappend regions $names $x [expr {$x + $width}]
  set x [expr {$x + $width}]
}
# With two tracks between neighbours, M3 (0.036 um pitch) and M5 (0.048 um) must hold every pin.
set slots [expr {int($span / (2 * 0.036)) + int($span / (2 * 0.048))}]
puts "lane pins: $total on the bottom edge, [format %.3f [expr {$span / $total}]] um a pin, $slots slots on M3 and M5"
if {$slots < $total} {
  error "the bottom edge has $slots pin slots for $total pins"
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks

# EVEN PIN PITCH BETWEEN THE STRAPS
# The pin placer packs each group at its minimum distance next to the cells it serves, and the router
# could not reach pins 49 to 72 nm apart (runs/lane_route.rst). Under an M5 supply pair the M5 tracks
# are taken and the M3 tracks carry the pair's via stacks to the rails, so a pin there has to jog at
# once (run lane-10 left 53 of its last 55 violations there). pdngen centres the first strap of a pair
# on its offset. Each group is spread evenly over the
# parts of its region between the pairs, in the order the placer chose, alternating M3 and M5.
set pin_size {}
foreach bterm [$block_db getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_size [[$box getTechLayer] getName] \
        [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    }
  }
}
set tracks {}
foreach layer $pin_layers {
  set grid [$block_db findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set tracks $layer [lsort -integer -unique [$grid getGridX]]
}

set strap_keepout 0.05
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
proc free_intervals {low high} {
  upvar core_margin core_margin m5_strap_offset offset m5_strap_pitch pitch pair_width pair_width \
    strap_keepout keepout m5_strap_width width
  set intervals {}
  set start $low
  set first [expr {int(floor(($low - $core_margin - $offset - $pair_width - $keepout) / $pitch))}]
  for {set k $first} {1} {incr k} {
    set pair_low [expr {$core_margin + $offset + $k * $pitch - $width / 2 - $keepout}]
    set pair_high [expr {$pair_low + $pair_width + 2 * $keepout}]
    if {$pair_low >= $high} {
      break
    }
    if {$pair_high <= $start} {
      continue
    }
    if {$pair_low > $start} {
      lappend intervals [list $start $pair_low]
    }
    set start [expr {max($start, $pair_high)}]
  }
  if {$start < $high} {
    lappend intervals [list $start $high]
  }
  return $intervals
}

proc track_in {grid low high target used} {
  set best ""
  foreach x $grid {
    if {$x < $low || $x > $high || [dict exists $used $x]} {
      continue
    }
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

set spread 0
set used {}
foreach {names low high} $regions {
  set placed {}
  foreach port [get_ports $names] {
    set bterm [$block_db findBTerm [get_full_name $port]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
  }
  set placed [lsort -integer -index 0 $placed]
  set intervals [free_intervals $low $high]
  set free 0.0
  foreach interval $intervals {
    set free [expr {$free + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set step [expr {$free / [llength $placed]}]
  set index 0
  foreach entry $placed {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set offset [expr {($index + 0.5) * $step}]
    foreach interval $intervals {
      lassign $interval interval_low interval_high
      if {$offset <= $interval_high - $interval_low} {
        break
      }
      set offset [expr {$offset - ($interval_high - $interval_low)}]
    }
    set x [track_in [dict get $tracks $layer] [expr {round($interval_low * $dbu)}] \
      [expr {round($interval_high * $dbu)}] [expr {round(($interval_low + $offset) * $dbu)}] \
      [expr {[dict exists $used $layer] ? [dict get $used $layer] : {}}]]
    if {$x eq ""} {
      error "lane pins: no free $layer track for [lindex $entry 1] between [format %.3f $interval_low] and [format %.3f $interval_high] um"
    }
    dict set used $layer $x 1
    lassign [dict get $pin_size $layer] width height
    place_pin -pin_name [lindex $entry 1] -layer $layer -location [list [expr {double($x) / $dbu}] [expr {$height / 2}]] \
      -pin_size [list $width $height] -force_to_die_boundary
    incr index
    incr spread
  }
}
puts "lane pins: $spread spread evenly over their groups"

save_stage $block floorplan
