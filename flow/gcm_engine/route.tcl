source flow/lib/kit.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/groute.odb
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# The kit has no antenna rules, so no repair round follows.
detailed_route -output_drc build/gcm_engine/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

save_stage $block route
