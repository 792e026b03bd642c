source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. The route is bounded at ten iterations,
# with the router's violation report every second one, so that the first pass reaches a database in a
# known time; whatever is left is reported by signoff.
detailed_route -output_drc build/gcm_engine/route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 10 -verbose 1
check_antennas

save_stage $block route
