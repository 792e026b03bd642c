source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. In run engine-9, with bands of 35.2 um,
# the router's iteration 0 left 71,754 violations in the bands at the die's centre, and a sign-off run
# on that route ran out of memory. With the wider bands the global route has no overflow. The route
# is bounded at iterations 0 to 4 (the router counts from zero) so that this pass reaches sign-off;
# what is left is reported there. A violation report is written after every iteration.
detailed_route -output_drc build/gcm_engine/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1
check_antennas

save_stage $block route
