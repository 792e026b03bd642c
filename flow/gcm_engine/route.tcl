source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. The global route leaves 408 overflows, and
# on six threads the router's first iteration took 50 minutes and still held 53,845 violations at 90%
# of the die. The first pass is bounded at two iterations (the router counts from zero, so an end of 1
# runs iterations 0 and 1), so that it reaches a routed database and a sign-off report; whatever is
# left is reported by signoff, and the overflow is for the next pass.
detailed_route -output_drc build/gcm_engine/route_drc.rpt -droute_end_iter 1 -verbose 1
check_antennas

save_stage $block route
