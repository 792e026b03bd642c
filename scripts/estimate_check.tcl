# Setup slack at SS, func mode, of the worst endpoints of a top stage, with estimated or extracted
# parasitics, for comparing the estimates before the route with the routed result
# (scripts/compare_endpoints.py). Environment:
#   ODB       database of the stage (build/gcm_engine/groute.odb, route.odb, ...)
#   OUT       file of endpoint slacks, "END pin slack_ps" a line
#   SPEF      extracted parasitics; without it the nets are estimated
#   ESTIMATE  placement or global_routing (default global_routing), without SPEF
#   SCALE     signal wire scale given to set_kit_rc (default 1.0)
#   COUNT     endpoints a path group (default 400), of slack up to SLACK_MAX ps (default 30)
# LANE_VIEWS chooses the lane's views as in the flow.
source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    error "estimate_check: $name is not set"
  }
}
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.0}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 400}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 30}]
read_db $::env(ODB)
read_kit_libs {ss} [dict create ss [dict get $lane_libs ss]]
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_kit_rc $scale
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extraction $::env(SPEF)"
} else {
  set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "global_routing"}]
  estimate_parasitics -$estimate
  set source "$estimate estimates at $scale"
}
set channel [open $::env(OUT) w]
puts $channel "# $::env(ODB), $source"
puts $channel [format "WORST %.1f" [sta::worst_slack -max]]
puts $channel [format "TNS %.1f" [sta::total_negative_slack -max]]
set ends 0
foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count $count \
    -endpoint_path_count 1] {
  puts $channel [format "END %s %.1f" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  incr ends
}
close $channel
if {$ends == 0} {
  error "estimate_check: no endpoint found"
}
puts "estimate_check: $ends endpoints of $::env(ODB) with $source written to $::env(OUT)"
