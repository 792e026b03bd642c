source flow/lib/kit.tcl
source flow/gcm_lane/setup.tcl

read_db build/gcm_lane/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. The router's count fell by only 5% an
# iteration after the twelfth (760 to 660 by the sixteenth), so it stops there, and the violations
# left are reported every other iteration to show where they lie.
detailed_route -output_drc build/gcm_lane/route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 12 -verbose 1
check_antennas

save_stage $block route
