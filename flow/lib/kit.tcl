set platform $::env(PLATFORM_DIR)
set library build/lib
set vt_names {LVT RVT SLVT}

# Technology, cell and macro abstracts, plus any hardened block named in extra_lefs.
proc read_kit_lefs {{extra_lefs {}}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Liberty by corner. The SRAM macros have only a typical view, which stands in at every corner.
# A hardened block passes its own view of each corner in block_libs, as {corner file ...}.
proc read_kit_libs {corners {block_libs {}}} {
  global platform library vt_names
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get {ss SS tt TT ff FF} $corner]
    foreach vt $vt_names {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner $library/${group}_${vt}_${code}.lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    if {[dict exists $block_libs $corner]} {
      read_liberty -corner $corner [dict get $block_libs $corner]
    }
  }
}

# Wire parasitics for estimates before extraction. The clock is estimated on M5, which it mostly
# uses, in place of the platform's 51 ohm/um average. SIGNAL_SCALE multiplies the resistance and the
# capacitance of the signal wire and of the routing layers M2 to M7, after the clock's figure is taken:
# placement estimates of clock nets keep the M5 figure, while estimates from global routes read the
# layers for clock nets too.
proc set_kit_rc {{signal_scale 1.0}} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$signal_scale != 1.0} {
    set channel [open $platform/setRC.tcl]
    set count 0
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance [expr {$r * $signal_scale}] -capacitance [expr {$c * $signal_scale}]
        incr count
      } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
        set_wire_rc -signal -resistance [expr {$r * $signal_scale}] -capacitance [expr {$c * $signal_scale}]
        incr count
      }
    }
    close $channel
    if {$count != 7} {
      error "$platform/setRC.tcl gives $count of the 7 signal figures (M2 to M7 and the signal wire) that the scale needs"
    }
  }

  # The platform leaves M8 and M9 without resistance, which stops the drop analysis. These are the
  # extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

# Parasitics from the routed wires. The technology LEF gives the cut layers no resistance, so the
# extractor would count every via as a short; each cut layer takes the platform's figure instead
# (setRC.tcl, in kilohms, here in ohms for each cut). Without them the flow read a ring write-data path
# of lane-14 46 ps faster than sign-off's parasitics did.
proc extract_kit_parasitics {} {
  global platform
  set tech [ord::get_db_tech]
  set count 0
  set channel [open $platform/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "setRC.tcl names a cut layer $name that the technology does not have"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "$platform/setRC.tcl gives no via resistance"
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Cells that neither synthesis nor repair may pick.
proc set_kit_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*}]
}

proc save_stage {block stage} {
  write_db build/$block/$stage.odb
  puts "saved build/$block/$stage.odb"
}

# Reads an SDC and stops on any name in it that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $messages]
  if {$unmatched} {
    error "$file: $unmatched constraints match nothing"
  }
}
