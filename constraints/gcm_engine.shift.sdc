# CLOCKS
# The tester drives the same 100 MHz shift clock into both clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# The two clock ports may arrive up to 20 ps apart, which is added to the crossings in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 47
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 28
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 47
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 28

# MODE
# Shift mode holds only the scan enable. The test enable stays free so that the clock gates, and
# the registers behind them, stay timed.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The state, key and tag macros have only a typical view, so they are derated twice as far as the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The functional port delays are kept. At the shift period they leave ample room on both sides.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival axil_clk]

# PAYLOAD IN
set payload_in [get_ports {s_axis_pay_tvalid s_axis_pay_tdata* s_axis_pay_tkeep* s_axis_pay_tlast}]
set_input_delay {*}$core -max 450 $payload_in
set_input_delay {*}$core -min 0 $payload_in
set_output_delay {*}$core -max 450 [get_ports s_axis_pay_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_pay_tready]

# SEGMENTS OUT
set segments_out [get_ports {m_axis_seg_tvalid m_axis_seg_tdata* m_axis_seg_tkeep* m_axis_seg_tlast m_axis_seg_tid* m_axis_seg_tuser*}]
set_output_delay {*}$core -max 400 $segments_out
set_output_delay {*}$core -min 0 $segments_out
set_input_delay {*}$core -max 400 [get_ports m_axis_seg_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_seg_tready]

# DESCRIPTORS IN
set_input_delay {*}$core -max 350 [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -max 350 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# PATCH RECORDS OUT
set_output_delay {*}$core -max 350 [get_ports {patch_valid patch_data*}]
set_output_delay {*}$core -min 0 [get_ports {patch_valid patch_data*}]
set_input_delay {*}$core -max 350 [get_ports patch_ready]
set_input_delay {*}$core -min 0 [get_ports patch_ready]

# AXI4-LITE
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$host -max 800 $axil_in
set_input_delay {*}$host -min 0 $axil_in
set_output_delay {*}$host -max 800 $axil_out
set_output_delay {*}$host -min 0 $axil_out

# SCAN
# The scan ports come from the tester and get half the core period on the outside, as the lane ports do.
set scan_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 450 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_n is asserted asynchronously and released through reset_sync, so only its assertion is bounded, to one functional clk period.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# The release of rst_n is retimed by its synchronizer, so the port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n is asserted asynchronously and released through reset_sync, so only its assertion is bounded, to one functional axil_clk period.
set_max_delay -ignore_clock_latency 1818 -from [get_ports axil_rst_n]
# The release of axil_rst_n is retimed by its synchronizer, so the port has no hold requirement.
set_false_path -hold -from [get_ports axil_rst_n]
