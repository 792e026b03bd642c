source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

# CELLS OFF THEIR SITES AFTER THE ECO ROUND
# The round legalizes every cell it moves or changes. This stage is a guard behind it: it legalizes any
# cell that still stands off a site of its row, with all others held, and routes the nets of the moved
# cells again among the wires of the routed database. It changes nothing where every cell stands on a
# site, and then only writes the database again.
read_db build/gcm_engine/route_eco.odb
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_route -start_incremental

set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [[$row getSite] getWidth]]
}
set off {}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set aligned 0
  if {[dict exists $rows $y]} {
    foreach entry [dict get $rows $y] {
      lassign $entry origin width
      if {($x - $origin) % $width == 0} {
        set aligned 1
      }
    }
  }
  if {$aligned} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    lappend off $inst
  }
}
puts "eco: [llength $off] cells off their sites: [lmap inst $off {$inst getName}]"
if {[llength $off]} {
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $off {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets to route again: [dict keys $nets]"
  global_route -end_incremental -allow_congestion
  # The router ends after its first iteration. In place, that iteration read 20,826 violations over
  # the whole routed top (engine-23b), which the router would then take apart net by net for hours,
  # although engine-23's sign-off read its route as clean; sign-off judges the result.
  # The router can stop on a pin without an access point on a net it did not touch (DRT-1231, on
  # job_data[820]'s SE in engine-23b's first run). That pin's net loses its wires too, and the route
  # starts again, up to five times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc build/gcm_engine/route_legal_drc.rpt -droute_end_iter 1 \
      -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} \
      $output] {set pin}]]
    if {$attempt == 5 || ![llength $pins]} {
      error "eco: $message"
    }
    global_route -start_incremental
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error "eco: no wired net on $pin"
      }
      puts "eco: no access point on $pin, [[$iterm getNet] getName] routed again"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    global_route -end_incremental -allow_congestion
  }
} else {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
}
write_db build/gcm_engine/route_legal.odb
