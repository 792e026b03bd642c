source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. In an earlier layout the router's count fell
# by only 2 to 10% an iteration after the eighth (1,637 to 660 by the sixteenth, five minutes each). With
# the pins spread evenly it stops after the twelfth, and the violations left are reported every other
# iteration to show where they lie.
detailed_route -output_drc build/gcm_lane/route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 12 -verbose 1
check_antennas

save_stage $block route
