source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/gcm_engine/setup.tcl

# Leaf buffers of the tree whose registers see more than LIMIT ps of slew at ss move to the middle of
# their registers and take BUFx12f of their own threshold voltage. Clock gates' pins are not counted.
# The new master is recorded as the leaf's own, so that the threshold-voltage step, which puts back
# every other change of size, keeps it, and the leaves are legalized at once with every other cell
# held. Their nets are routed again with the round's changed cells (eco_moved_leaves).
proc eco_move_slow_leaves {limit} {
  global eco_masters eco_moved_leaves
  set eco_moved_leaves {}
  set db [ord::get_db]
  set block [ord::get_db_block]
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set drivers [[$driver getInst] getName] $driver
    }
  }
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set xs {}
    set ys {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    set box [$inst getBBox]
    set moved [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      error "eco: leaf buffer $name is a [$master getName]"
    }
    set strong [$db findMaster BUFx12f_ASAP7_75t_$vt]
    set old_name [$master getName]
    if {$old_name ne [$strong getName] && ![$inst swapMaster $strong]} {
      error "eco: leaf $name keeps $old_name, the swap to [$strong getName] failed"
    }
    dict set eco_masters $name [$strong getName]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend eco_moved_leaves $inst
    puts [format "eco: leaf %s (%s to %s) moved %.1f um to the middle of its %d loads" $name \
      $old_name [[$inst getMaster] getName] $moved [llength $xs]]
  }
  if {[llength $eco_moved_leaves]} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_moved_leaves $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [dict size $drivers] leaf buffers moved for registers over $limit ps of clock slew at ss"
}

# Setup paths left after sizing are buffered, the delay cells kept as they are. On engine-23b's round
# the router's trees of some rebuilt nets did not reach their pins (RSZ-0074) and the buffering stopped
# after three buffers, which the step keeps; the long wires are then repeated below.
proc eco_buffer_setup {margin} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
  # The buffering reads the global routes of the nets it rebuilds, so the router first takes the nets
  # of the resized and moved cells again. A stop is kept as a note, with the buffers made before it.
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  if {[catch {repair_timing -setup -setup_margin $margin -sequence buffer,split -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -repair_tns 100} message]} {
    puts "eco: the buffering stopped: $message"
  }
  if {[llength $delay_cells]} {
    unset_dont_touch $delay_cells
  }
  puts "eco: [expr {[llength [$block getInsts]] - $before}] buffers added for setup"
}

# Setup paths under MARGIN ps at ss, after sizing, whose net runs from its driver to a single load more
# than LENGTH um away take a repeater halfway, of the driver's own threshold voltage.
proc eco_repeat_long_wires {margin length} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 \
      -endpoint_path_count 1 -corner ss] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set loads [lsearch -all -inline -not [lmap load [$net getITerms] {
        expr {[$load isInputSignal] ? $load : ""}}] ""]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x0 y0
      lassign [[lindex $loads 0] getAvgXY] found x1 y1
      if {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0 > $length} {
        dict set nets [$net getName] [list $iterm [lindex $loads 0] $x0 $y0 $x1 $y1]
      }
    }
  }
  dict for {name entry} $nets {
    lassign $entry driver load x0 y0 x1 y1
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> vt]} {
      set vt SL
    }
    set master [$db findMaster BUFx6f_ASAP7_75t_$vt]
    set inst_name [eco_new_name $block eco_repeater]
    set repeater [odb::dbInst_create $block $master $inst_name]
    set far [odb::dbNet_create $block ${inst_name}_net]
    $load disconnect
    $load connect $far
    [$repeater findITerm A] connect [$driver getNet]
    [$repeater findITerm Y] connect $far
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    puts [format "eco: %s repeats %s halfway along %.1f um to %s" $inst_name $name \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] [[$load getInst] getName]]
  }
  puts "eco: [dict size $nets] long wires on setup paths repeated"
}

# An output port whose net also feeds logic (scan_out[8] of engine-23: the QN of m_axis_seg_tlast's
# flop, which feeds two gates too) gets a buffer of its own beside its pin, on a net of its own.
# eco_buffer_ports judges an output by its driver alone, so it passes such a port. A gate that only
# feeds the driving register back alone does not count. A scan input does: engine-23b's round buffered
# s_axil_rdata and 35 more outputs whose register also starts the next register's scan input, which
# sign-off had not asked for on engine-23.
proc eco_feeds_back {inst driver} {
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne [$driver getInst]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_buffer_loaded_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![eco_feeds_back [$iterm getInst] $driver]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    # The port keeps its net, whose name the netlist writer gives the port: the driver and the inside
    # loads move to a new net behind the buffer, as in eco_buffer_ports. Moving the port to a new net
    # instead left the old net with the port's name, which a written netlist joins to the port, so the
    # buffer closed a loop and its output fought the driver (19 outputs of engine-24's final netlist).
    set name [eco_new_name $block eco_port_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    eco_place_beside $buffer $bterm
    puts "eco: [$bterm getName] feeds [llength $loads] loads inside, buffered by $name"
    incr count
  }
  puts "eco: $count outputs that feed logic inside buffered"
}

# PARASITICS OF NETS WITHOUT WIRES
# The round's extraction reads only wires. A net that a step made or rejoined has none until the route
# of the changed nets, so the round read it as pins alone. On engine-24 the repeaters' nets, the moved
# clock leaves' nets and the delay cells' nets read so: the judge of the round's last database put
# m_axis_seg_tdata[104] at +80.7 ps where sign-off read -50.7 ps, and its last repeater drove 0.5 fF
# where sign-off read 9.5 fF. Each such net now takes estimated parasitics from its pins' spread: a
# length of the half perimeter of their box, 8% longer for each pin past three (at most twice), with
# the capacitance per um of the extracted two-pin signal nets over 20 um at the start and the kit's
# resistance per um of signal wire, as a pi model at the driver and an Elmore delay to each load.
proc eco_net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins]} {
      set box [[lindex $bpins 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set count [llength $xs]
  if {$count < 2} {
    return [list 0.0 $count]
  }
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set factor [expr {$count <= 3 ? 1.0 : min(2.0, 1.0 + 0.08 * ($count - 3))}]
  return [list [expr {$half_perimeter * $factor}] $count]
}

# fF per um, from the parasitics read.
proc eco_wire_cap_per_um {} {
  set scene [sta::find_scene ss]
  set cap 0.0
  set length 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [eco_net_length $net] net_length count
    if {$count != 2 || $net_length < 20.0} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      continue
    }
    # Farads.
    set cap [expr {$cap + [$sta_net wire_capacitance $scene max]}]
    set length [expr {$length + $net_length}]
  }
  if {$length <= 0.0 || $cap <= 0.0} {
    error "eco: no extracted two-pin nets to take a wire capacitance from"
  }
  set per_um [expr {$cap * 1e15 / $length}]
  puts [format "eco: %.4f fF of wire per um over %.0f um of extracted two-pin nets" $per_um $length]
  return $per_um
}

proc eco_estimate_unwired_nets {} {
  global eco_cap_per_um eco_res_per_um eco_moved_leaves
  set restored {}
  foreach name [eco_stripped_nets {}] {
    dict set restored $name 1
  }
  # A moved leaf keeps its nets and their pins, so their wires come back at each extraction, but they
  # end where the leaf stood: engine-24's leaf clkbuf_4_5__f, moved 56 um, took the input net that the
  # round read at 7.9 fF to 23.1 fF at sign-off, and the registers behind it 39 ps later. Those nets
  # are estimated too.
  set forced {}
  if {[info exists eco_moved_leaves]} {
    foreach inst $eco_moved_leaves {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set forced [$net getName] 1
        }
      }
    }
  }
  set count 0
  set unnamed 0
  set total 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {([$net getWire] ne "NULL" || [dict exists $restored [$net getName]]) &&
        ![dict exists $forced [$net getName]]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      incr unnamed
      continue
    }
    lassign [eco_net_length $net] length pins
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {$pins < 2 || $length <= 0.0 || [llength $drivers] != 1} {
      continue
    }
    # A uniform line as a pi model: a sixth of its capacitance at the driver, 12/25 of its resistance,
    # the rest beyond. Each load sees the Elmore delay of the wire along its distance from the driver.
    set wire_cap [expr {$length * $eco_cap_per_um}]
    set wire_res [expr {$length * $eco_res_per_um}]
    set driver [get_full_name [lindex $drivers 0]]
    sta::set_pi_model $driver [expr {$wire_cap / 6}] [expr {$wire_res * 12 / 25}] [expr {$wire_cap * 5 / 6}]
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found x0 y0
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
      set distance [expr {min($length, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0)}]
      # kohm times fF gives ps.
      set elmore [expr {$distance * $eco_res_per_um * $wire_cap / 2}]
      if {$elmore > 0.0} {
        sta::set_elmore $driver [get_full_name $load] $elmore
      }
    }
    incr count
    set total [expr {$total + $length}]
  }
  puts [format "eco: %d nets without wires take estimated parasitics, %.0f um in all" $count $total]
  if {$unnamed} {
    error "eco: $unnamed nets without wires not found by name in the timing graph"
  }
}

proc eco_judge {label} {
  eco_estimate_unwired_nets
  eco_figures $label
}

# SESSIONS OF THEIR OWN
# The round runs this script again for each extraction, and make runs it for the route of the
# changed nets and for each judge.
set script [info script]
if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract_session $::env(ECO_EXTRACT) $::env(ECO_SPEF) [list $lane_lef]
  exit
}
if {[info exists ::env(ECO_ROUTE_DEF)]} {
  read_kit_lefs [list $lane_lef]
  set route $::env(ECO_ROUTE_DEF)
  read_def ${route}.def
  read_guides ${route}.guide
  set_thread_count $::env(THREADS)
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  # A full first pass among the kept wires, as on the lane: engine-23b's one-iteration probe met 2,053
  # kept nets (7,265 violations), 5.36% of the signal nets with the round's own. Nets that still meet
  # after it are freed up to 8%.
  eco_route_session $route ${route}_drc.rpt 9 5 8.0 9
  exit
}
if {[info exists ::env(ECO_MERGE)]} {
  read_kit_lefs [list $lane_lef]
  read_def $::env(ECO_MERGE)_merged.def
  # A DEF does not carry the global connections, and the fill of the finish needs them.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  eco_merge_session build/gcm_engine/$::env(STAGE)_eco.odb
  exit
}
if {[info exists ::env(ECO_JUDGE)]} {
  set corner $::env(CORNER)
  eco_judge_session $::env(ECO_JUDGE).odb $::env(ECO_JUDGE).spef $corner \
    constraints/gcm_engine.$::env(MODE).sdc [dict create $corner [dict get $lane_libs $corner]] \
    $::env(ECO_JUDGE).$::env(MODE)_$corner.judge
  exit
}

# A timing ECO round on the routed engine, in the lane's order: Vt swaps with the wires kept, hold,
# slew and capacitance, port buffers, then a route of the changed nets alone. Every step reads
# parasitics extracted from the wires.
set stage $::env(STAGE)
set prefix build/gcm_engine/${stage}_eco
read_db build/gcm_engine/$stage.odb

# TRUNK WIDTH
# The tree stage's rule (clock_trunk) doubles the trunk's width on M6 and M7, but the width table of
# both layers allows only 1, 5, 9 and more times the minimum width, so each end of a doubled wire
# broke M6.W.3 or M7.W.3 (54 and 6 markers in the sampled windows of engine-23's sign-off, at the
# axil_clk trunk by the west pins and at clock_repeater_1). The rule here takes the minimum width and
# keeps its double spacing. The wires keep their centre lines, so no spacing shrinks, and every
# extraction of the round reads the narrower trunk.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "eco: no rule clock_trunk in build/gcm_engine/$stage.odb"
}
foreach name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "eco: the rule clock_trunk has no width on $name"
  }
  puts "eco: clock_trunk on $name from [$layer_rule getWidth] to [$layer getWidth] nm wide, spacing [$layer_rule getSpacing] nm"
  $layer_rule setWidth [$layer getWidth]
}
read_kit_libs {ss ff} $lane_libs
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set_thread_count $::env(THREADS)
foreach corner {ss ff} {
  read_spef -corner $corner build/gcm_engine/$stage.spef
}
eco_figures "start, flow extraction"

# The global router must be started before the first edit, though the route comes later in a session
# of its own: a Vt swap without it stops in the router's callbacks (signal 11 in addDirtyNet).
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
eco_record
eco_write_start ${prefix}_start.def
global_route -start_incremental
eco_extract $script ${prefix}_0
set eco_cap_per_um [eco_wire_cap_per_um]
# kohm per um: set_wire_rc -signal of the kit's setRC.tcl.
set eco_res_per_um 0.0323151
eco_judge start

# CLOCK LEAVES FAR FROM THEIR REGISTERS
# Sign-off limits the slew at the registers' clock pins to 60 ps at TT. On engine-23, 37 pins read up
# to 92.7 ps behind seven leaf buffers that stood 40 to 100 um from their registers (clkbuf_4_15__f_
# at x 82 um for registers at x 123 to 129 um, y 226 to 232 um), at the west edge of the spine, where
# the legalizer had put them. Those pins read 1.05 to 1.2 times their TT slew at SS. Each leaf buffer
# whose registers see more than 60 ps at SS moves to the middle of its registers and takes the next
# strong size, BUFx12f; the legalizer then finds it a place there and its two nets are routed again.
eco_move_slow_leaves 60.0

# SETUP BY VT SWAPS
eco_vt_swap 20
eco_extract $script ${prefix}_1
eco_judge "after vt swaps"
if {[sta::worst_slack -max -corner ss] < 10.0} {
  eco_vt_swap 20
  eco_extract $script ${prefix}_1
  eco_judge "after vt swaps, second pass"
}

# OVERSIZED DELAY CELLS
# Paths from the inputs take the offset of the round's port budgets (eco_reference_offset) on top of
# the hold margin. A trimmed cell keeps 5 ps more, since its pins move.
set input_margin [expr {5 + max([eco_reference_offset clk ff], [eco_reference_offset axil_clk ff])}]
eco_trim_delay_cells 0.0 [expr {$input_margin + 5}] {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_R}
eco_extract $script ${prefix}_1
eco_judge "after delay cell trim"

# SIZING
# Sized cells are legalized before the extraction, because a wider cell left in place covered a kept
# net's wire point (ODB-0390 on engine-23's 240 resized cells).
if {[sta::worst_slack -max -corner ss] < 0.0} {
  eco_size_up 5
  eco_legalize
  eco_buffer_setup 5
  eco_repeat_long_wires 10.0 50.0
  eco_legalize
  eco_extract $script ${prefix}_1
  eco_judge "after sizing"
}
# The first pass sizes on the parasitics of the start; its repeaters' and buffers' nets only take
# estimated parasitics at the extraction after it. The second pass sizes and repeats on those, to
# 20 ps: with the estimates, the judge of engine-24's last database still read the spine path to
# m_axis_seg_tdata[104] 36 ps better than sign-off, from the routes of the changed nets.
if {[sta::worst_slack -max -corner ss] < 20.0} {
  eco_size_up 20
  eco_legalize
  eco_repeat_long_wires 20.0 50.0
  eco_legalize
  eco_extract $script ${prefix}_1
  eco_judge "after sizing, second pass"
}

# HOLD
# The payload inputs took two delay cells in the last round where one left 59.7 ps of hold, so each
# endpoint now takes one, sized from its own arrival at FF. Registers keep 8 ps: engine-24's sign-off
# read key_returned to u_dispatch.held_empty SI at -1.5 ps, which its round had read over 5 ps.
set delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $delay_cells]
eco_repair_hold 8 10 $delay_cells
eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
eco_extract $script ${prefix}_2
eco_judge "after hold"
eco_repair_hold 8 10 $delay_cells
eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
set_dont_use [get_lib_cells $delay_cells]
eco_extract $script ${prefix}_2
eco_judge "after hold, second pass"

# SLEW AND CAPACITANCE
# After hold, so that the delay cells' own loads are repaired too (hold21228 drove 24.9 fF against
# 23.04 fF when slew came first).
# The limit is the library's 320 ps. The round repairs to 310 ps, since sign-off's extraction of the
# routed changes read two pins of engine-23 at 321 and 322 ps where the round's own read none. At 300 ps
# (engine-23b's first round) 279 drivers were sized and 36 still stepped after four passes; here the
# step has eight.
set_max_transition 310 [current_design]
eco_repair_electrical ${prefix}_3.electrical.rpt 8
set_max_transition 320 [current_design]
eco_extract $script ${prefix}_3
eco_judge "after slew and capacitance"

# Drivers sized up for slew speed up hold paths behind them: engine-23's round went from +5.0 to
# -23.2 ps at FF in this step.
unset_dont_use [get_lib_cells $delay_cells]
eco_repair_hold 8 10 $delay_cells
eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
set_dont_use [get_lib_cells $delay_cells]
eco_extract $script ${prefix}_3
eco_judge "after hold behind the slew repair"

# SETUP BEHIND HOLD AND SLEW
# The nets of the delay cells and of the sized drivers take their estimated parasitics only at the
# extraction after each step: in this round's first try the spine paths read +5.1 ps after sizing and
# -15.9 ps after hold, with no delay cell on them. Sizing and repeaters again, to 20 ps, then hold.
if {[sta::worst_slack -max -corner ss] < 20.0} {
  eco_size_up 20
  eco_legalize
  eco_repeat_long_wires 20.0 50.0
  eco_legalize
  eco_extract $script ${prefix}_3
  eco_judge "after sizing behind hold and slew"
  unset_dont_use [get_lib_cells $delay_cells]
  eco_repair_hold 8 10 $delay_cells
  eco_repair_hold $input_margin 10 $delay_cells [all_inputs -no_clocks]
  set_dont_use [get_lib_cells $delay_cells]
  eco_extract $script ${prefix}_3
  eco_judge "after hold, last pass"
}

# PORT BUFFERS
# scan_in[7:0] and scan_out[7:0] meet the lanes' scan pins, which count as logic. Each lane drives its
# scan_out pin from its own BUFx12f beside the pin.
eco_buffer_ports BUFx4_ASAP7_75t_R {clk axil_clk}
eco_buffer_loaded_outputs BUFx4_ASAP7_75t_R
set changed [concat [eco_legalize] $eco_moved_leaves]
eco_extract $script ${prefix}_4
eco_judge "after port buffers"

# ROUTE OF THE CHANGED NETS
# The moved clock leaves, the repeaters and the port buffers took engine-23b's round to about 1.7% of
# the signal nets, over the 1% that engine-23's round was held to.
# Sizing on estimated parasitics adds more: the limit is 3%.
set share [expr {[info exists ::env(ECO_NET_SHARE)] ? $::env(ECO_NET_SHARE) : 3.0}]
set touched [eco_touched_nets $changed $share]
eco_write_route_input $touched ${prefix}_route ${prefix}_start.def
