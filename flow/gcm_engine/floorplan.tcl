source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_kit_lefs [list $lane_lef]
read_kit_libs {ss} [dict create ss [dict get $lane_libs ss]]
read_verilog $netlist
link_design $block
read_constraints $flow_sdc

# OUTLINE
# Two lanes side by side above the spine and two mirrored below it, each with its port edge on the spine.
set lane_master [[ord::get_db] findMaster gcm_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set die_width [expr {2 * $die_margin + 2 * $lane_width + $lane_channel}]
set die_height [expr {2 * $die_margin + 2 * $lane_height + 2 * $spine_channel + $spine_height}]
puts [format "engine outline: %.3f x %.3f um, lane %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform/openRoad/make_tracks.tcl

# LANES
set west $die_margin
set east [expr {$die_margin + $lane_width + $lane_channel}]
set lower $die_margin
set upper [expr {$die_margin + $lane_height + 2 * $spine_channel + $spine_height}]
place_macro -macro_name u_lane0 -location [list $west $upper] -orientation R0
place_macro -macro_name u_lane1 -location [list $east $upper] -orientation R0
place_macro -macro_name u_lane2 -location [list $west $lower] -orientation MX
place_macro -macro_name u_lane3 -location [list $east $lower] -orientation MX

# SPINE MACROS
# Seven state, key and tag macros in one row through the middle of the spine: key store to the west,
# connection state in the middle, nearest all four lanes, and the tag store to the east by the patch
# outputs. Pins are on a macro's left edge in R0. Macros stand back to back in pairs, the west one in
# R0 and the east one mirrored, so every pin edge faces a channel of logic wide enough for rows and taps.
set spine_bottom [expr {$lower + $lane_height + $spine_channel}]
set macro_width 16.72
set macro_height 84.0
set pairs {
  {u_keys.u_key_low u_keys.u_key_high}
  {u_keys.u_hash u_state.g_macro\[0\]}
  {u_state.g_macro\[1\] u_state.g_macro\[2\]}
  {u_tags}
}
set core_width [expr {$die_width - 2 * $die_margin}]
set gap [expr {($core_width - 7 * $macro_width) / ([llength $pairs] + 1)}]
set gap [expr {floor($gap / 0.054) * 0.054}]
set y [expr {$spine_bottom + round(($spine_height - $macro_height) / 2 / 0.27) * 0.27}]
set x [expr {$die_margin + $gap}]
foreach pair $pairs {
  foreach prefix $pair orient [expr {[llength $pair] == 2 ? {R0 MY} : {MY}}] {
    set found [get_cells -filter "ref_name == fakeram_256x128" $prefix.*]
    if {[llength $found] != 1} {
      error "expected one fakeram_256x128 under $prefix"
    }
    place_macro -macro_name [[sta::sta_to_db_inst $found] getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $macro_width}]
  }
  set x [expr {$x + $gap}]
}

# MACRO PIN ACCESS
# A spine macro has its 269 signal pins on one edge, on M4 at a pitch of 288 nm. On engine-11 the
# router shorted read-data bits at that edge, where rows began 1.08 um from it. A placement blockage
# keeps rows, cells and their rail stacks out of a strip along each pin edge, reaching past both
# corners by the spine channel, and pdn.tcl clears the core M5 and M7 from it. The edge is found from
# the pins, since mirroring moves it.
set access_width 3.24
set access_strips {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set pin_edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend pin_edges west
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend pin_edges east
    } else {
      error "[$inst getName]: pin [[$iterm getMTerm] getName] is not on a side edge"
    }
  }
  set pin_edges [lsort -unique $pin_edges]
  if {[llength $pin_edges] != 1} {
    error "[$inst getName]: pins on more than one edge ($pin_edges)"
  }
  set width [ord::microns_to_dbu $access_width]
  set overhang [ord::microns_to_dbu $spine_channel]
  if {$pin_edges eq "west"} {
    set strip [list [expr {[$box xMin] - $width}] [expr {[$box yMin] - $overhang}] [$box xMin] [expr {[$box yMax] + $overhang}]]
  } else {
    set strip [list [$box xMax] [expr {[$box yMin] - $overhang}] [expr {[$box xMax] + $width}] [expr {[$box yMax] + $overhang}]]
  }
  odb::dbBlockage_create [ord::get_db_block] {*}$strip
  lappend access_strips $strip
  puts "pin access: [$inst getName] [$inst getOrient], pins on the $pin_edges edge, strip [lmap value $strip {ord::dbu_to_microns $value}]"
}

# ROWS AND TAPS
# Rows stay only in the spine. The lane channels are too narrow for taps and hold no logic.
cut_rows -halo_width_x 1.08 -halo_width_y $spine_channel -row_min_width 14

# cut_rows leaves placement blockages alone, so the rows are split at the access strips here, on the
# site grid and with the same minimum width.
set block_db [ord::get_db_block]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach strip $access_strips {
    lassign $strip x1 y1 x2 y2
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$right <= $x1 || $left >= $x2} {
        lappend kept $piece
        continue
      }
      lappend kept [list $left [expr {$left + ($x1 - $left) / $site_width * $site_width}]]
      lappend kept [list [expr {$left + ($x2 - $left + $site_width - 1) / $site_width * $site_width}] $right]
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    if {$right - $left >= [ord::microns_to_dbu 14]} {
      odb::dbRow_create $block_db ${name}_[incr index] $site $left $origin_y $orient $direction \
        [expr {($right - $left) / $site_width}] $site_width
    }
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y $spine_channel -row_min_width 14

# Rows clear of the strips
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  foreach strip $access_strips {
    lassign $strip x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "row [$row getName] reaches into the pin access strip $strip"
    }
  }
}

# PINS
# Payload, descriptors, AXI4-Lite, clocks, resets and the top's scan inputs enter on the west edge of
# the spine. Segments, patch records and the top's scan outputs leave on the east edge. A lane's chain
# ports sit on the edge nearer that lane (lanes 0 and 2 west, 1 and 3 east), because a scan wire
# across the whole spine missed the 450 ps port budget in func mode by up to 103 ps.
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_span "[format %.3f [expr {$spine_bottom + 1.0}]]-[format %.3f [expr {$spine_top - 1.0}]]"
set west_ports [get_ports {s_axis_pay_* desc_* s_axil_* clk rst_n axil_clk axil_rst_n scan_en test_mode}]
set east_ports [get_ports {m_axis_seg_* patch_*}]
foreach bit {0 1 4 5 8 9} {
  lappend west_ports {*}[get_ports scan_in\[$bit\]]
}
foreach bit {2 3 6 7} {
  lappend east_ports {*}[get_ports scan_in\[$bit\]]
}
foreach bit {0 1 4 5} {
  lappend west_ports {*}[get_ports scan_out\[$bit\]]
}
foreach bit {2 3 6 7 8 9} {
  lappend east_ports {*}[get_ports scan_out\[$bit\]]
}
set_io_pin_constraint -pin_names [lmap port $west_ports {get_full_name $port}] -region left:$spine_span
set_io_pin_constraint -pin_names [lmap port $east_ports {get_full_name $port}] -region right:$spine_span
puts "engine pins: [llength $west_ports] west, [llength $east_ports] east, over [format %.1f [expr {$spine_height - 2}]] um each"
# At two tracks apart the west pins took only y 170 to 210 um of the spine's 172 um, and their port
# registers, buffers and delay cells held the router's last violations there (engine-18). Six tracks
# spread them over most of the edge.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 6 -min_distance_in_tracks

save_stage $block floorplan
