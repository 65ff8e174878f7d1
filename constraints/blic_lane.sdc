# CLOCK
# The core clock's period in ps. A speed grade's constraints set clk_period
# and then source this file; the 800 MHz grade takes 1250 ps.
if {![info exists clk_period]} {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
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

# LANE PORTS
# The top keeps 60% of each cycle on both sides (750 ps at 800 MHz), which
# leaves the lane 40% between its port registers and its pins. Delays count
# from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lane_port_delay [expr {0.6 * $clk_period}]

set lane_inputs [get_ports {pix_data[*] pix_valid pix_last ctl_enable ctl_ctx_keep code_hold rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -max $lane_port_delay $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs

set lane_outputs [get_ports {pix_credit code_data[*] code_valid code_bytes[*] code_end sts_* scan_out[*]}]
set_output_delay {*}$core -max $lane_port_delay $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
