source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/pdn.odb
read_kit_libs {ss ff} $lane_libs
read_constraints $flow_sdc
set_kit_rc $signal_rc_scale
set_kit_dont_use
set_thread_count $::env(THREADS)

# SCAN FLOPS
# The reset synchronizer stages have an asynchronous clear and no scan twin, so they stay as they are.
swap_to_scan scan_en

# GLOBAL PLACEMENT
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
# The spine's rows are only a quarter full. At a target density of 0.62 the placer packed the bands
# around the die's centre line, where the lanes' buses meet, and the router's first pass left tens of
# thousands of violations there. A lower target with routability-driven inflation spreads the cells.
# At 0.36 the gated groups spread with them, and the top's tree needed 1,225 hold cells against 70.
global_placement -timing_driven -density 0.45 -routability_driven -pad_left 1 -pad_right 1

# PORT REGISTERS
# Each data port's register goes to its pin's height just inside the edge, with the buffers and
# inverters between them beside it. Cells that share a row are set one cell width apart. Packed side
# by side they filled 85% of the rows beside the west payload pins, where 17% of the router's
# violations lay after its second pass.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set die_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
set edge_gap [ord::microns_to_dbu 1.0]
set taken {}
set moved 0
dict for {port entry} [port_registers {clk axil_clk rst_n axil_rst_n scan_*}] {
  lassign $entry registers cells
  set box [[$block_db findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($pin_y - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set west [expr {$pin_x < $die_middle}]
  foreach inst [concat $registers $cells] {
    set width [[$inst getMaster] getWidth]
    set used [expr {[dict exists $taken $west,$row] ? [dict get $taken $west,$row] : 0}]
    if {$west} {
      set x [expr {[$core xMin] + $edge_gap + $used}]
    } else {
      set x [expr {[$core xMax] - $edge_gap - $used - $width}]
    }
    dict set taken $west,$row [expr {$used + 2 * $width}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "port registers: $moved cells moved to their pins"
detailed_placement

# SCAN CHAINS
# Chain 8 holds the flops on clk and chain 9 those on axil_clk, so no chain crosses a clock.
foreach chain $scan_chains clock $scan_clocks {
  lassign $chain scan_in scan_out
  stitch_chain [lindex [end_on_reset [list [scan_order $clock 5.4]] [list $scan_out]] 0] $scan_in $scan_out
}

# New scan flops and placement buffers join the rails.
global_connect

save_stage $block global
