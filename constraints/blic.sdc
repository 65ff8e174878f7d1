# CLOCKS
# The core clock's period in ps. A speed grade's constraints set clk_period
# and then source this file; the 800 MHz grade takes 1250 ps. The
# rasterizer, link and APB delays are the chip's wires and stay in absolute
# time; the other core ports take half the period.
if {![info exists clk_period]} {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The byte buffers' fakeram view is characterized at the typical corner only,
# so its arcs carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]
set core_port_delay [expr {0.5 * $clk_period}]

# RASTERIZER, WEST EDGE
set_input_delay {*}$core -max 810 [get_ports {rast_data[*] rast_valid}]
set_input_delay {*}$core -min 0 [get_ports {rast_data[*] rast_valid}]
set_output_delay {*}$core -max 810 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# BLANKER LINK, EAST EDGE
set_input_delay {*}$core -max 450 [get_ports link_ready]
set_input_delay {*}$core -min 0 [get_ports link_ready]
set_output_delay {*}$core -max 450 [get_ports {link_data[*] link_valid link_frame_end}]
set_output_delay {*}$core -min 0 [get_ports {link_data[*] link_valid link_frame_end}]

# APB, SOUTH EDGE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The stitch gives each clock its own chains in the order of the clock names,
# so chain 16 holds the top's apb_pclk flops and its ports are timed on
# apb_pclk. Chains 0 to 15 are the lanes' and 17 to 19 the top's clk chains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 16} continue
    lappend core_scan_in {*}[get_ports scan_in\[$chain\]]
    lappend core_scan_out {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max $core_port_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_port_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# scan_en changes only between shift and capture, with the clocks stopped or
# at the shift period, and sign-off holds it constant in both modes. Here it
# stays free, so that the gated registers are timed and the chains get hold
# repair, and it may take the whole core period to reach every register.
# The functional mode gives it the budget of the other ports again.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set_input_delay {*}$apb -max 625 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 625 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both reset inputs are asynchronous and reach only their own domain's reset
# synchronizers. Their wires are held to one core period, and removal is left
# to the synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLOCK DOMAIN CROSSINGS
# Signals between clk and apb_pclk pass through blic_sync or blic_reset_sync,
# or are held under a synchronized toggle handshake. Each path is held to one
# core period to keep the skew of a held word below the synchronizer delay,
# and gets no hold check because the clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
