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

# EVEN PIN PITCH
# The pin placer packs each group at its minimum distance next to the cells it serves: ld_data came
# 72 nm apart and sv_data 49 nm apart, against 77 nm over the edge, and the detailed router could not
# reach the packed pins (runs/lane_route.rst). Each group is spread evenly over its region in the
# order the placer chose, alternating M3 and M5, so that each layer carries a pin every second slot.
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
proc nearest_track {grid x} {
  set index [lsearch -sorted -integer -bisect $grid $x]
  set best [lindex $grid [expr {max($index, 0)}]]
  set next [lindex $grid [expr {$index + 1}]]
  if {$next ne "" && abs($next - $x) < abs($best - $x)} {
    set best $next
  }
  return $best
}
set spread 0
foreach {names low high} $regions {
  set placed {}
  foreach port [get_ports $names] {
    set bterm [$block_db findBTerm [get_full_name $port]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $placed]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach entry $placed {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [nearest_track [dict get $tracks $layer] [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]]
    lassign [dict get $pin_size $layer] width height
    place_pin -pin_name [lindex $entry 1] -layer $layer -location [list [expr {double($x) / $dbu}] [expr {$height / 2}]] \
      -pin_size [list $width $height] -force_to_die_boundary
    incr index
    incr spread
  }
}
puts "lane pins: $spread spread evenly over their groups"

save_stage $block floorplan
