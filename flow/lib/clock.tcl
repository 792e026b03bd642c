# The net at the root of the buffer tree that drives NET.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Builds the clock trees with the SRAM clock pins held off, then hangs each such pin on the leaf net
# of the nearest scan flop of the same tree, gated or not. Left on the net, the tree builder gives
# the SRAMs a macro tree of their own that clocks them far ahead of the flops. sram_pins is
# {master {pin ...} ...}.
proc build_clock_tree {sram_pins} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_pins $master]} {
      continue
    }
    foreach term [dict get $sram_pins $master] {
      set iterm [$inst findITerm $term]
      lappend held [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }

  # The tree is LVT. Dummy loads are left out, because the tree builder picks them from the fast
  # corner's Liberty, whose cells it cannot match to a layout (CTS-0118).
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load
  unset_dont_use $slvt

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set leaf [[$inst findITerm CLK] getNet]
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $leaf [tree_root $leaf]]
    }
  }
  foreach entry $held {
    lassign $entry iterm root
    lassign [[$iterm getInst] getLocation] x y
    set best $root
    set best_distance -1
    foreach flop $flops {
      lassign $flop fx fy leaf flop_root
      if {$flop_root ne $root} {
        continue
      }
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  puts "clock tree: [llength $held] SRAM clock pins hung on the register tree"
}
