# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable and the test enable are left free, so that placement and repair also see the
# shift paths into gated registers.

# DRIVERS AND LOADS
# The clock port gets no driving cell, because a timing view written from this file would otherwise
# count the driver into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view, so they are derated twice as far as the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORTS
# Every lane port is launched and captured by a flop on both sides of the boundary, and the top keeps
# its lane interface registers in the band next to the lane edge. Each side gets about half the period
# (450 ps of 909), which leaves the lane 432 ps after uncertainty to reach its own port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# TEST CONTROLS
# scan_en and test_mode change only while the tester runs the 100 MHz shift clock, so their paths get
# eleven core cycles (10 ns) instead of one. Sign-off holds both by case analysis in func mode, and
# scan_en in shift mode, so this applies to the flow alone.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 10 -from [get_ports {scan_en test_mode}]
