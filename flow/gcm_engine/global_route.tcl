source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/balance.tcl
source flow/lib/scan.tcl
source flow/lib/ports.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/cts.odb
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)

# GLOBAL ROUTE
# Over the lanes only M7 and the free third of M6 are open, so the spine carries nearly all wiring.
# The local trees' double-spacing rules are taken off first. Under overflow the router drops them a few
# nets at a time and routes everything again, which took over a quarter of an hour without converging.
# The trunk nets keep M6 and M7 (below), and their rule of double width and spacing on the long runs:
# from the root through the repeaters and the centre to the arm corners, and axil_clk's copy of them.
# The delay sections (clock_delay_* and the trims' clock_trim_*) are buffers stacked at one point,
# and each lane leg ends at the lanes' clk pins
# in their pin fields. Under any overflow the router drops the rule one net at a time and routes
# again each time, which on engine-12t's tree was stopped after 24 minutes. Tests on engine-14's tree
# with three rounds: the rule on every trunk net left 415 overflows, in the gcells at the lower lanes'
# port edges beside the clk pins and over the macro row; no rule at all left 370, over the macro row;
# the rule on the long runs alone left none.
# The tree stage left the trunk dont_touch by its rule, so that is undone while every trunk net still
# carries the rule.
hold_trunk 0
set block_db [ord::get_db_block]
set trunk_nets {}
foreach net [$block_db getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    continue
  }
  lappend trunk_nets $net
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {^clock_(lane|delay|trim)_} [$driver getName]]} {
    $net setNonDefaultRule NULL
  }
}
puts "trunk: [llength $trunk_nets] nets, [llength [lsearch -all -not [lmap net $trunk_nets {$net getNonDefaultRule}] NULL]] with the rule"
pin_access

# TRUNK AND THE REST
# The router cannot take the trunk alone and then the rest: set_nets_to_route keeps its list for the
# session, and an incremental route of any net outside that list crashes (GlobalRouter::addDirtyNet).
# The trunk is therefore routed in the same pass, held to M6 and M7 by the clock layer range, which
# the router applies only to clock nets that drive buffers. The local trees' inner nets are marked as
# signals for the pass, so that they keep the lower layers.
set trunk_names [lmap net $trunk_nets {$net getName}]
set inner_nets {}
foreach net [$block_db getNets] {
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $trunk_names [$net getName]] < 0} {
    $net setSigType SIGNAL
    lappend inner_nets $net
  }
}
set_routing_layers -signal $min_layer-$max_layer -clock M6-M7
set_global_routing_layer_adjustment $min_layer-$max_layer 0.1
global_route -congestion_report_file build/gcm_engine/groute_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose
foreach net $inner_nets {
  $net setSigType CLOCK
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Guide length by layer on the trunk, pin stacks left out, against one local tree's.
proc guide_layers {nets} {
  set lengths {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide isJumper] || max([$box dx], [$box dy]) <= 2 * min([$box dx], [$box dy])} {
        continue
      }
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set words [lmap {layer length} [lsort -stride 2 $lengths] {
    format "%s %.0f um" $layer [ord::dbu_to_microns $length]
  }]
  return [join $words ", "]
}
puts "trunk guides: [guide_layers $trunk_nets]"
puts "local tree guides: [guide_layers [lrange $inner_nets 0 199]]"

# BRANCH BALANCE ON THE ROUTES
# The tree was balanced on placement estimates, but a gated branch runs from its clock gate over a
# long wire to its first buffer, and on the routes such branches came up to 170 ps later than
# estimated, far beyond what hold repair can absorb. The taps' ungated trees are levelled and the
# clock gates balanced again on the global routes within their taps' trees, and the moved clock nets
# routed again.
set tops {}
foreach inst [$block_db getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend tops [[[$inst findITerm Y] getNet] getName]
  }
}
estimate_parasitics -global_routing
hold_trunk 0
level_taps -global_routing [lsearch -all -inline $tops clock_tap_*st_*] BUFx12_ASAP7_75t_L 22.0
balance_branches -global_routing $tops

# DELAY SECTIONS ON THE ROUTES
# The legs were trimmed on placement estimates, which take every clock wire as M5 at its smallest
# width, while the trunk routes on M6 and M7 at twice the width. They are trimmed again on the routes,
# with the trunk's layers for the changed nets.
set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_routing_layers -signal $min_layer-$max_layer -clock M6-M7
trim_delay {west east} [list lane_offsets $lane_libs] BUFx12_ASAP7_75t_L $trim_sizes -global_routing
trim_delay {axil} axil_offsets BUFx12_ASAP7_75t_L $trim_sizes -global_routing
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
hold_trunk 1
puts [format "clock offsets on the routes: top from the lanes %+.1f ps at SS, %+.1f ps at FF" \
  {*}[lane_offsets $lane_libs]]
puts [format "clock offsets on the routes: axil_clk from clk %+.1f ps at SS, %+.1f ps at FF" {*}[axil_offsets]]

# REPAIR ON ROUTED PARASITICS
# The branch balance above reads the platform's figures; the repair reads the signal wires scaled
# (signal_rc_scale in setup.tcl), which moves the top's clock arrivals about 20 ps later on its estimate
# alike at the top's registers and at the lanes' clock pins.
# After nets changed inside an incremental route, repair stops on EST-0104 (inconsistent parasitics
# state) until the parasitics are estimated once from placement and then from the routes again.
set_kit_rc $signal_rc_scale
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50

# HOLD REPAIR
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $delay_cells

# PORT BUFFERS AFTER REPAIR
# Hold repair can put a delay cell on an input's net beside its flops, so such inputs get a buffer again.
global_route -start_incremental
buffer_logic_inputs BUFx4_ASAP7_75t_R {clk axil_clk}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file build/gcm_engine/groute_congestion.rpt
check_placement -verbose
global_connect

save_stage $block groute

estimate_parasitics -global_routing
report_clock_skew > build/gcm_engine/groute.skew
report_stage build/gcm_engine/groute
save_picture build/gcm_engine/groute.png
