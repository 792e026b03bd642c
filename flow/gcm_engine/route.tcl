source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows. The ECO round holds every net it does not
# change, so what this route leaves stays to sign-off: it runs to twenty iterations as the lane's does
# (the router counts from zero) and stops early once clean. Engine-14 left 36,153 and 10,626
# violations after the first two, about an hour each on eight threads.
detailed_route -output_drc build/gcm_engine/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 19 -verbose 1
check_antennas

save_stage $block route
