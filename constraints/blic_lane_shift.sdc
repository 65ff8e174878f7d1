# SCAN
# Shift holds scan_en high, so only the chains and the clock gates' bypass are
# timed.
set_case_analysis 1 [get_ports scan_en]

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are characterized at the typical corner only, so their
# arcs carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 5000 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
