source flow/lib/kit.tcl
source flow/lib/reports.tcl
source flow/lib/ports.tcl
source flow/gcm_engine/setup.tcl

read_db build/gcm_engine/global.odb
read_kit_libs {ss ff} $lane_libs
read_constraints $flow_sdc
set_kit_rc $signal_rc_scale
set_kit_dont_use
set_thread_count $::env(THREADS)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# INPUT PORT BUFFERS
# Inputs that fan out into logic get a buffer beside their pin, so each port sees one buffer's load.
buffer_logic_inputs BUFx4_ASAP7_75t_R {clk axil_clk}

# DESIGN REPAIR
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# SLVT is allowed from here on, on the paths that still miss.
unset_dont_use $slvt
estimate_parasitics -placement
repair_timing -setup -repair_tns 50
detailed_placement
check_placement -verbose

global_connect
save_stage $block placed

# REPORTS
estimate_parasitics -placement
report_stage build/gcm_engine/placed
save_picture build/gcm_engine/placed.png
