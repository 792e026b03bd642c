source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. In an earlier layout the router's count fell
# by only 2 to 10% an iteration after the eighth (1,637 to 660 by the sixteenth, five minutes each). With
# the pins spread evenly, on eight threads beside the top's route, the first iterations took 39, 48 and
# more than 35 minutes, with 34,393 violations after the first, 12,312 after the second and 10,958 at 70%
# of the third (run lane-9 stopped after the third). The route now runs twenty iterations (the router
# counts from zero, so an end of 19 runs iterations 0 to 19) on the threads of ROUTE_THREADS, with no
# other route beside it; the violations left are reported by signoff.
detailed_route -output_drc build/gcm_lane/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 19 -verbose 1
check_antennas

save_stage $block route
