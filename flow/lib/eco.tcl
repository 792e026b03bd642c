proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# STATE BEFORE THE EDITS
proc eco_record {} {
  global eco_masters eco_pins eco_wired
  set block [ord::get_db_block]
  set eco_masters {}
  foreach inst [$block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set eco_pins {}
  set eco_wired {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set eco_pins [$net getName] [eco_net_pins $net]
      if {[$net getWire] ne "NULL"} {
        dict set eco_wired [$net getName] 1
      }
    }
  }
}

proc eco_start_wired {name} {
  global eco_wired
  dict exists $eco_wired $name
}

# PORT BUFFERS
# A port that meets logic gets a buffer of its own beside its pin. An input's loads, or an output's driver
# alone, are sorted into buffers (buffers, inverters and delay cells), registers (the data, scan and output
# pins of a flop) and logic, where a macro or block pin counts as logic. A port meets logic where any of them
# is logic, or where an input's net has both buffers and registers. This follows sign-off's own list: it took
# the inverters that drive the engine's registered outputs (the scan flops have only QN), the lane's inputs
# that feed only delay cells and the lane's outputs whose buffer also feeds a gate inside as buffered, and
# flagged pay_data[19], which feeds a delay cell and a flop, and the engine's scan_in and scan_out ports
# that meet the lanes' scan pins directly (run engine-11). The port keeps its net, and the buffer takes the
# other side. Ports in SKIP are left alone.
proc eco_is_flop {master} {
  expr {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]}
}

proc eco_place_beside {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc eco_new_name {block prefix} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

proc eco_buffer_ports {buffer_cell skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skip} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set kinds {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach iterm [expr {$driver eq "" ? [$net getITerms] : [list $driver]}] {
      set cell [[$iterm getInst] getMaster]
      set name [$cell getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
        dict set kinds buffer 1
      } elseif {[$cell getType] eq "BLOCK"} {
        dict set kinds logic 1
      } elseif {[eco_is_flop $name] && $pin in {D SI SE QN Q}} {
        dict set kinds register 1
      } else {
        dict set kinds logic 1
      }
    }
    set logic [expr {[dict exists $kinds logic] || ([dict exists $kinds buffer] && [dict exists $kinds register])}]
    if {!$logic} {
      continue
    }
    set type [$bterm getIoType]
    if {$type ni {INPUT OUTPUT} || ($type eq "OUTPUT" && $driver eq "")} {
      continue
    }
    # Every other pin moves to a new net on the buffer's far side: the loads behind an input's
    # buffer, the driver and any loads ahead of an output's.
    set name [eco_new_name $block eco_port_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$type eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      incr inputs
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      incr outputs
    }
    eco_place_beside $buffer $bterm
  }
  puts "eco: port buffers on $inputs inputs and $outputs outputs ($buffer_cell)"
}


# PARASITICS FROM THE WIRES
# Each step of the round is written out and extracted again in a session of its own, because
# extraction drops the router's patches from the database in memory; the round then reads the new
# parasitics for every corner. The tool strips the wires of every net whose cells it changed, put-back
# changes included, so those nets would be extracted as bare pins. Their wiring is taken back from the
# starting DEF for the extraction, as for the route: on lane-14 the round read +19.9 ps on a ring
# write-data path that 181 bare nets made 46 ps too fast.
proc eco_extract_session {source spef {extra_lefs {}}} {
  if {[file extension $source] eq ".def"} {
    read_kit_lefs $extra_lefs
    read_def $source
  } else {
    read_db $source
  }
  extract_kit_parasitics
  write_spef $spef
}

proc eco_write_start {def} {
  global eco_start_def
  write_def $def
  set eco_start_def $def
}

# Nets that had wires at the start, lost them to the tool and still join the same pins.
proc eco_stripped_nets {touched} {
  global eco_pins
  set stripped {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched $name] &&
        [dict exists $eco_pins $name] && [eco_start_wired $name] &&
        [dict get $eco_pins $name] eq [eco_net_pins $net]} {
      lappend stripped $name
    }
  }
  return $stripped
}

proc eco_extract {script prefix {corners {ss ff}}} {
  global eco_start_def
  set database $prefix.odb
  write_db $database
  set start [clock seconds]
  set source $database
  set stripped [eco_stripped_nets {}]
  if {[llength $stripped]} {
    write_def ${prefix}_cut.def
    set channel [open $prefix.restore w]
    puts $channel [join $stripped \n]
    close $channel
    eco_splice_def ${prefix}_cut.def $eco_start_def $prefix.restore ${prefix}_wired.def
    set source ${prefix}_wired.def
  }
  exec env ECO_EXTRACT=$source ECO_SPEF=$prefix.spef openroad -exit -no_init -threads 1 $script \
    > $prefix.extract.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $prefix.spef
  }
  puts "eco: $prefix.spef extracted and read in [expr {[clock seconds] - $start}] s, [llength $stripped] stripped nets with their starting wires"
}

proc eco_figures {label} {
  puts [format "eco: %s setup %.1f ps (ss), hold %.1f ps (ff), %d slew and %d capacitance pins" $label \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# THRESHOLD-VOLTAGE SWAPS
# Setup is repaired by swapping Vt alone, so that every cell keeps its place and its wiring stays
# valid. Any change that does not keep the footprint is put back. Delay cells are held, because the
# tool takes a BUFx4 for a faster HB4 and, once that is put back, leaves the path unrepaired (six
# ring write-data paths of lane-14). The tool still strips the swapped
# cells' nets of their wires, which eco_extract and eco_write_route_input give back.
proc eco_vt_swap {margin} {
  global eco_masters
  set db [ord::get_db]
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
  repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
  if {[llength $delay_cells]} {
    unset_dont_touch $delay_cells
  }
  set swaps 0
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_masters $name] || [dict get $eco_masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    set old [$db findMaster [dict get $eco_masters $name]]
    if {[eco_same_footprint $old [$inst getMaster]]} {
      incr swaps
    } else {
      replace_cell [get_cells $name] [$old getName]
      incr restored
    }
  }
  puts "eco: $swaps threshold-voltage swaps kept, $restored other changes put back"
}

# SIZING
# What the swaps leave is sized up. A new size changes the footprint, so the cell is legalized and its
# nets routed again with the round's other edits. Delay cells are held as in the swaps.
proc eco_size_up {margin} {
  global eco_masters
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  if {[llength $delay_cells]} {
    set_dont_touch $delay_cells
  }
  repair_timing -setup -setup_margin $margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_last_gasp -repair_tns 100
  if {[llength $delay_cells]} {
    unset_dont_touch $delay_cells
  }
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_masters $name] && [dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
      incr sized
    }
  }
  puts "eco: $sized cells differ from the start after sizing"
}

# PORT BUDGETS AT ONE CORNER
# With several corners loaded, at_mean_arrival takes the register nearest the mean at every corner at
# once, while sign-off, one corner a session, takes the one nearest that corner's own mean. In lane-16's
# round the reference of the port budgets sat 3.7 ps after the mean at FF, so the round read hold from
# job_data[9] at +4.2 ps, where the judge at FF alone read -0.6 ps and sign-off -1.7 ps. Returns how
# far after CLOCK's mean at CORNER its reference pin sits, in ps; an error without a reference pin.
proc eco_reference_offset {clock corner} {
  set keys [array names ::clock_arrival::chosen "$clock,*"]
  if {![llength $keys]} {
    error "eco_reference_offset: no port budget of $clock has a reference pin"
  }
  # The mean updates the timing, which the arrival at the pin needs.
  set mean [mean_clock_arrival $clock $corner]
  set offset 0.0
  foreach key $keys {
    set times [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    set at [expr {[sta::time_sta_ui [dict get $times $clock $corner]]}]
    set offset [expr {max($offset, $at - $mean)}]
  }
  puts [format "eco: port budgets of %s count from %.1f ps after its mean at %s" $clock $offset $corner]
  return $offset
}

# HOLD FROM THE REAL ARRIVAL
# Each endpoint under the margin at FF gets one delay cell at its own pin, the smallest of CELLS (in
# rising delay) that lifts it to the margin, as long as setup at that pin stays above FLOOR. A pin that
# a delay cell already drives alone gets that cell upsized rather than a second one, so a later pass
# on new parasitics never stacks cells. An endpoint that one cell cannot hold is reported and left.
# With FROM, only paths from those pins or ports count.
proc eco_repair_hold {margin floor cells {from {}}} {
  set search [list -path_delay min -corner ff -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend search -from $from
  }
  set ends [find_timing_paths {*}$search]
  # Path ends do not survive a netlist change, so only the pin names are kept.
  set pins [lmap end $ends {get_full_name [$end pin]}]
  set inserted 0
  set upsized 0
  set short {}
  set skipped {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend skipped "$name (port)"
      continue
    }
    set before [get_property $pin slack_min]
    if {$before >= $margin} {
      continue
    }
    if {[get_property $pin slack_max] < $floor} {
      lappend skipped "$name (setup [format %.1f [get_property $pin slack_max]] ps)"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set inst ""
    if {$driver ne "NULL" && [llength [$net getITerms]] == 2 &&
        [[[$driver getInst] getMaster] getName] in $cells} {
      set inst [$driver getInst]
    }
    if {$inst eq ""} {
      lassign [$iterm getAvgXY] found x y
      # insert_buffer appends a number to both names.
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $name] -buffer_name eco_hold \
        -net_name eco_hold_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      incr inserted
    } else {
      incr upsized
    }
    set chosen [[$inst getMaster] getName]
    foreach master [lrange $cells [expr {[lsearch $cells $chosen] + 1}] end] {
      if {[get_property $pin slack_min] >= $margin} {
        break
      }
      replace_cell [get_cells [$inst getName]] $master
      if {[get_property $pin slack_max] < $floor} {
        replace_cell [get_cells [$inst getName]] $chosen
        break
      }
      set chosen $master
    }
    set after [get_property $pin slack_min]
    puts [format "eco: hold %s %.1f to %.1f ps with %s %s" $name $before $after [$inst getName] $chosen]
    if {$after < $margin} {
      lappend short [format "%s %.1f" $name $after]
    }
  }
  puts [format "eco: %d hold endpoints under %.1f ps at ff; %d delay cells added, %d upsized" [llength $pins] $margin $inserted $upsized]
  foreach line $short {
    puts "eco: one delay cell leaves $line ps"
  }
  foreach line $skipped {
    puts "eco: no delay cell at $line"
  }
}

# OVERSIZED DELAY CELLS
# Input hold is sized at the tree stage on placement estimates, and hold repair at the global route can
# put a second cell in front once the branches move. On engine-17's global routes s_axis_pay_tdata[29]
# carried two HB4 cells (252 ps at SS) and missed setup by 52.6 ps, with 93.1 ps of hold to spare at
# FF. A delay cell whose output misses setup by more than SETUP_MARGIN is taken one step down CELLS
# (fastest first) at a time while the hold slack through it stays at HOLD_MARGIN or more.
proc eco_trim_delay_cells {setup_margin hold_margin cells} {
  set trimmed 0
  set steps 0
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*"] {
    set name [get_full_name $inst]
    set pin [get_pins $name/Y]
    set before [get_property $pin slack_max]
    if {$before >= $setup_margin} {
      continue
    }
    set first [get_property $inst ref_name]
    set chosen $first
    set index [lsearch -exact $cells $chosen]
    while {$index > 0 && [get_property $pin slack_max] < $setup_margin} {
      set smaller [lindex $cells [incr index -1]]
      replace_cell $inst $smaller
      if {[get_property $pin slack_min] < $hold_margin} {
        replace_cell $inst $chosen
        break
      }
      set chosen $smaller
      incr steps
    }
    if {$chosen ne $first} {
      incr trimmed
      puts [format "eco: delay cell %s %s to %s, setup %.1f to %.1f ps, hold %.1f ps" $name $first $chosen \
        $before [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  puts "eco: $trimmed delay cells taken down $steps steps"
}

# SLEW AND CAPACITANCE
# Each driver of a pin over its slew or capacitance limit is sized up within its own family and Vt,
# one size a pass. repair_design is not used here: with the global router running
# it builds its trees from global routes that its own new nets lack (RSZ-0074 on lane-10).
proc eco_electrical_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  lsort -unique $pins
}

proc eco_larger_cells {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  set pins [lsort [lmap pin [get_lib_pins $master/*] {get_property $pin name}]]
  set sizes {}
  foreach cell [get_lib_cells ${family}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {[string match *xp* $name] || [string match *x1p* $name] ||
        ![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name] ||
        [lsort [lmap pin [get_lib_pins $name/*] {get_property $pin name}]] ne $pins} {
      continue
    }
    set size [get_property $cell area]
    if {$size > $area} {
      dict set sizes $name $size
    }
  }
  lsort -real -index 1 -stride 2 $sizes
}

# A buffer or inverter already at its largest size gets a copy of itself at the centre of the half of
# its loads farther from it, split across their wider spread, and that half moves to the copy's own
# net. Returns the copy, or nothing for another kind of cell. On lane-16 the test enable of the cloned
# clock gates stayed at 0.36 ns of slew against 0.32 ns, from a BUFx24 across the S-box array.
proc eco_split_driver {inst} {
  set block [ord::get_db_block]
  set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[llength $inputs] != 1 || $output eq "" || [$output getNet] eq "NULL"} {
    return
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return
  }
  set spread {}
  foreach axis {1 2} {
    set values [lmap load $loads {lindex $load $axis}]
    lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$output getAvgXY] found driver_x driver_y
  set far ""
  set far_distance -1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far [list $group $x $y]
      set far_distance $distance
    }
  }
  lassign $far group x y
  set name [eco_new_name $block eco_split]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
  set copy_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach load $group {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  puts "eco: [$inst getName] split, [llength $group] of [llength $loads] loads moved to $name"
  return $copy
}

# Every pass takes each driver still over a limit one size up, or splits it at its largest size,
# and reads the violators again.
proc eco_repair_electrical {report {passes 4}} {
  set block [ord::get_db_block]
  set original {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set left {}
    set drivers {}
    foreach name [eco_electrical_violators $report] {
      set pin [get_pins -quiet $name]
      set driver NULL
      if {$pin ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
      }
      if {$driver eq "NULL"} {
        lappend left "$name (port or driven by a port)"
        continue
      }
      dict lappend drivers [[$driver getInst] getName] $name
    }
    set stepped 0
    dict for {inst pins} $drivers {
      set master [[[$block findInst $inst] getMaster] getName]
      set larger [eco_larger_cells $master]
      if {![llength $larger]} {
        set copy [eco_split_driver [$block findInst $inst]]
        if {$copy eq ""} {
          lappend left "[join $pins {, }] (driver $inst, $master, no larger size)"
          continue
        }
        incr stepped
        continue
      }
      if {![dict exists $original $inst]} {
        dict set original $inst $master
      }
      replace_cell [get_cells $inst] [lindex $larger 0]
      incr stepped
    }
    puts "eco: pass $pass, [dict size $drivers] drivers over a limit, $stepped sized up or split"
    if {!$stepped} {
      break
    }
  }
  set remaining [eco_electrical_violators $report]
  dict for {inst master} $original {
    puts "eco: $inst sized from $master to [[[$block findInst $inst] getMaster] getName]"
  }
  puts "eco: [dict size $original] drivers sized up, [llength $remaining] pins still over a limit"
  foreach line $left {
    puts "eco: left $line"
  }
}

# LEGALIZATION OF THE CHANGED CELLS
# Cells that the round left alone are locked, so that only new and resized cells move, and afterwards
# only the cells locked here are set free again. A cell that only changed its threshold voltage keeps its
# footprint and its pins, so it is locked too and not counted as changed: in the stopped round
# on lane-10, 120 of the 229 changed cells were such swaps, and their nets made half of the 506 that were
# routed again. Blocks keep their own status: the engine's lanes are LOCKED, and set to PLACED, the
# mirrored lanes failed the placement check (DPL-0033, padding) after the first round's route. Returns
# the changed cells.
proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # The implant layers (LVTN, RVTN and the rest) are what a threshold swap changes; routing and cut
  # layers must match.
  foreach box [$master getObstructions] {
    if {![$box isVia] && [[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

proc eco_same_footprint {old new} {
  expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight] &&
        [eco_pin_shapes $old] eq [eco_pin_shapes $new]}
}

proc eco_legalize {} {
  global eco_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set same 0
    if {[dict exists $eco_masters $name]} {
      set old [dict get $eco_masters $name]
      if {$old eq [$master getName]} {
        set same 1
      } elseif {[eco_same_footprint [$db findMaster $old] $master]} {
        set same 1
        incr swapped
      }
    }
    if {$same} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] new or resized cells; $swapped cells changed only their threshold voltage and stay"
  return $changed
}

# NETS TO ROUTE AGAIN
# Every net whose pins changed, or that reaches a changed cell. The round stops before the route when
# these pass SHARE percent of the signal nets: a route that large is a new route of the block, not an
# ECO. At 1% the rule would have stopped both earlier rounds that damaged their routes (lane-11 with
# 506 of 39,478 nets, 1.3%, and engine-11 with 2,107 of 54,671, 3.9%).
proc eco_touched_nets {changed share} {
  global eco_pins
  set block [ord::get_db_block]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set signal 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    incr signal
    set name [$net getName]
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set percent [expr {100.0 * [dict size $touched] / $signal}]
  puts [format "eco: %d of %d signal nets to route again (%.2f%%, limit %.2f%%)" [dict size $touched] $signal $percent $share]
  if {$percent > $share} {
    error [format "eco: the route would touch %d nets, %.2f%% of %d, over the limit of %.2f%%" \
      [dict size $touched] $percent $signal $share]
  }
  return $touched
}

# REROUTE
# The route of the touched nets runs in a session of its own on the whole routed block, read from a DEF
# that the round writes with the global router's guides. The detailed router keeps the wires it reads
# and routes the bare nets, but it still passes over the whole die once, which costs about the time of
# its first iteration in a full route (engine-14 with 300 bare nets: 41 minutes on eight threads, 25 GB).
# Holding the other nets instead, as blockages in a DEF where every net but the touched ones was
# special, needed 45 GB for lane-16's 82 nets and did not fit for the top's.
# A Vt swap keeps its footprint, but the tool drops the wires of the swapped cell's nets (305 nets for
# the 125 swaps of lane-12). Their pins and cells are as they were, so their wiring is taken back from
# the DEF written at the start, before the route.
proc eco_write_route_input {touched prefix start_def} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  write_guides $prefix.guide
  set restore [eco_stripped_nets $touched]
  write_def ${prefix}_cut.def
  foreach {file names} [list $prefix.nets [dict keys $touched] $prefix.restore $restore] {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
  }
  eco_splice_def ${prefix}_cut.def $start_def $prefix.restore $prefix.def
  puts "eco: [llength $restore] nets of swapped cells take back their wires"
}

proc eco_read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# The entries of the named nets in the NETS section of a DEF, by name.
proc eco_def_entries {file names} {
  set entries {}
  set inside 0
  set name ""
  foreach line [eco_read_lines $file] {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> found] && [dict exists $names $found]} {
      set name $found
    }
    if {$name ne ""} {
      dict append entries $name "$line\n"
      if {[string match *\; [string trimright $line]]} {
        set name ""
      }
    }
  }
  return $entries
}

proc eco_splice_def {base routed nets_file out} {
  set names {}
  foreach name [eco_read_lines $nets_file] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  set entries [eco_def_entries $routed $names]
  if {[dict size $entries] != [dict size $names]} {
    error "eco: [dict size $entries] of [dict size $names] routed nets found in $routed"
  }
  set channel [open $out w]
  set inside 0
  set skip 0
  foreach line [eco_read_lines $base] {
    if {$skip} {
      set skip [expr {![string match *\; [string trimright $line]]}]
      continue
    }
    if {$inside && [regexp {^\s*- (\S+)} $line -> found] && [dict exists $entries $found]} {
      puts -nonewline $channel [dict get $entries $found]
      set skip [expr {![string match *\; [string trimright $line]]}]
      continue
    }
    if {[regexp {^NETS } $line]} {
      set inside 1
    } elseif {[regexp {^END NETS} $line]} {
      set inside 0
    }
    puts $channel $line
  }
  close $channel
  puts "eco: wiring of [dict size $entries] nets spliced into $out"
}

# ROUTE PASSES
# Every net in the dict named by FREE_VAR loses its wires and is routed again. The router can stop on
# a pin without an access point (DRT-1231) on a cell that the round did not touch. That cell's nets but
# its clock then join the free nets, and the pass runs again, up to ATTEMPTS times in all. On a block
# (a lane in the top) only the nets of its pins within a radius of the named pin join, the radius
# doubling from 2 um at each attempt until one joins: engine-24's and engine-25's sessions stopped on
# u_lane2/ld_data[292], and releasing all 1,286 nets of the lane took engine-25's session over its
# release limit.
proc eco_pins_near {inst pin radius} {
  set near {}
  set box [$pin getBBox]
  foreach iterm [$inst getITerms] {
    set other [$iterm getBBox]
    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
    if {max($dx, $dy) <= $radius} {
      lappend near $iterm
    }
  }
  return $near
}

proc eco_route_pass {free_var drc_report end_iter attempts} {
  upvar $free_var free
  set block [ord::get_db_block]
  dict for {name value} $free {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set radius [expr {2 * [$block getDbUnitsPerMicron]}]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    # The router's threads can each stop on a pin of their own before it exits.
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set pin}]]
    if {$attempt == $attempts || ![llength $pins]} {
      error "eco route: $message"
    }
    set released 0
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterms [$inst getITerms]
      if {[[$inst getMaster] isBlock]} {
        set named [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$named eq "NULL"} {
          error "eco route: no pin $pin"
        }
        # The radius grows until a pin near the named one has a net that is not free yet.
        while {1} {
          set iterms [eco_pins_near $inst $named $radius]
          set fresh 0
          foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $free [$net getName]]} {
              set fresh 1
            }
          }
          set box [$inst getBBox]
          if {$fresh || $radius > [$box getDX] + [$box getDY]} {
            break
          }
          set radius [expr {2 * $radius}]
        }
        puts [format "eco: pins of %s within %.1f um of %s" [$inst getName] \
          [expr {$radius / double([$block getDbUnitsPerMicron])}] $pin]
        set radius [expr {2 * $radius}]
      }
      foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $free [$net getName]] ||
            [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        puts "eco: no access point on $pin, [$net getName] released"
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set free [$net getName] 1
        incr released
      }
    }
    # A pin whose nets are all released already would stop the next attempt the same way.
    if {!$released} {
      error "eco route: $message"
    }
  }
}

# Kept signal nets that meet a free net in a violation of REPORT, as {name net ...}. Clock nets stay.
proc eco_conflicts {report free} {
  set block [ord::get_db_block]
  set found {}
  set violations 0
  foreach line [eco_read_lines $report] {
    if {![regexp {srcs:(.*)} $line -> sources]} {
      continue
    }
    incr violations
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    set mine 0
    foreach name $names {
      if {[dict exists $free $name]} {
        set mine 1
      }
    }
    if {!$mine} {
      continue
    }
    foreach name $names {
      if {[dict exists $free $name] || [dict exists $found $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set found $name $net
    }
  }
  puts "eco: $violations violations in $report, [dict size $found] kept signal nets meet the free ones"
  return $found
}

# REROUTE SESSION
# The router keeps every wire that it reads. On engine-18 not one of the 52,619 kept nets moved, and
# the round's 375 nets ran into them in 2,086 of 2,541 violations in the spine's bands, so the route
# stalled. A first pass of PROBE_ITER iterations therefore finds the kept signal nets that the free ones
# meet, and these are freed too, up to RELEASE percent of the signal nets, for the route proper. A
# first pass that ends clean is the result. On the lane, freeing after a one-iteration probe left the
# same 302 violations along a scan enable net of 57 loads, where routing among the kept wires
# had been clean (lane-16c), so the lane's first pass is a full route.
proc eco_route_session {prefix drc_report end_iter {attempts 5} {release 5.0} {probe_iter 0}} {
  set block [ord::get_db_block]
  set free {}
  foreach name [eco_read_lines $prefix.nets] {
    if {$name ne ""} {
      dict set free $name 1
    }
  }
  puts "eco: [dict size $free] nets to route"

  eco_route_pass free ${prefix}_probe_drc.rpt $probe_iter $attempts
  set violations [llength [lsearch -all [eco_read_lines ${prefix}_probe_drc.rpt] {*violation type*}]]
  if {$violations == 0} {
    file copy -force ${prefix}_probe_drc.rpt $drc_report
    puts "eco: [dict size $free] nets routed, clean after the first pass"
    eco_route_finish $prefix $free
    return
  }
  set conflicts [eco_conflicts ${prefix}_probe_drc.rpt $free]
  set signal 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr signal
    }
  }
  set percent [expr {100.0 * ([dict size $free] + [dict size $conflicts]) / $signal}]
  if {$percent > $release} {
    error [format "eco route: %d nets with the kept nets they meet, %.2f%% of %d, over the limit of %.2f%%" \
      [expr {[dict size $free] + [dict size $conflicts]}] $percent $signal $release]
  }
  dict for {name net} $conflicts {
    dict set free $name 1
  }
  puts [format "eco: %d nets routed again, %.2f%% of the signal nets" [dict size $free] $percent]
  eco_route_pass free $drc_report $end_iter $attempts

  puts "eco: [dict size $free] nets routed"
  eco_route_finish $prefix $free
}

# The free nets' list is written back for the merge, with the merged DEF and the wire changes of the
# other nets.
proc eco_route_finish {prefix free} {
  set channel [open $prefix.nets w]
  puts $channel [join [dict keys $free] \n]
  close $channel
  write_def ${prefix}_merged.def
  puts [exec python3 scripts/eco_wire_changes.py $prefix.def ${prefix}_merged.def $prefix.nets]
}

# The merged DEF, read by the level script, becomes the round's database. Every signal net must have
# its wires.
proc eco_merge_session {database} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "eco: [llength $bare] nets without wires after the splice, [lrange $bare 0 4] and more"
  }
  write_db $database
}

# JUDGE OF A STEP
# One corner and one mode in a session, on a written step and its extracted parasitics, as sign-off
# times them. The figures go to OUT, one a line.
proc eco_judge_session {database spef corner sdc block_libs out} {
  read_db $database
  read_kit_libs [list $corner] $block_libs
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $spef

  # Path ends do not outlive the next search, so each list is turned into pin names at once.
  set setup [lmap end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1] {get_full_name [$end pin]}]
  set hold [lmap end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1] {get_full_name [$end pin]}]
  set worst_setup [expr {[llength $setup] ? [lindex $setup 0] : "-"}]
  set worst_hold [expr {[llength $hold] ? [lindex $hold 0] : "-"}]
  set channel [open $out w]
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel "setup_endpoints [llength $setup] $worst_setup"
  puts $channel [format "hold_wns_ps %.2f" [sta::worst_slack -min]]
  puts $channel "hold_endpoints [llength $hold] $worst_hold"
  puts $channel "slew_pins [sta::max_slew_violation_count]"
  puts $channel "capacitance_pins [sta::max_capacitance_violation_count]"
  close $channel
  report_check_types -max_slew -max_capacitance -violators > [file rootname $out].electrical.rpt
  puts [exec cat $out]
}
