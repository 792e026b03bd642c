source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. The global route leaves 408 overflows. On
# seven threads beside the lane's route, the router's iteration 0 ended with 71,754 violations and
# iteration 1 with 37,994, each in about 55 minutes. The first pass is bounded at iteration 0
# (the router counts from zero), so that it reaches a routed database and a sign-off report; whatever
# is left is reported by signoff, and the overflow is for the next pass.
detailed_route -output_drc build/gcm_engine/route_drc.rpt -droute_end_iter 0 -verbose 1
check_antennas

save_stage $block route
