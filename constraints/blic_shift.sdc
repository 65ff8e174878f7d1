# SCAN
# Shift holds scan_en high, so only the chains and the clock gates' bypass are
# timed.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# Both clocks shift at 100 MHz. A speed grade's constraints set clk_period,
# the functional period that bounds the crossings, and then source this
# file; the 800 MHz grade takes 1250 ps.
if {![info exists clk_period]} {
  set clk_period 1250
}
create_clock -name clk -period 10000 [get_ports clk]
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

# PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Chain 16 holds the top's apb_pclk flops, so its ports go with APB.
set core_inputs [get_ports {rast_data[*] rast_valid link_ready scan_en}]
set core_outputs [get_ports {rast_ready link_data[*] link_valid link_frame_end}]
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 16} continue
    lappend core_inputs {*}[get_ports scan_in\[$chain\]]
    lappend core_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[16]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[16]}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# Both reset inputs are asynchronous and reach only their own domain's reset
# synchronizers. Their wires are held to one shift period, and removal is
# left to the synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLOCK DOMAIN CROSSINGS
# Chains never mix the two domains, so in shift the only paths between them
# are the functional crossings behind the scan muxes. They keep the same
# bound as in functional mode and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
