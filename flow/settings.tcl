# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_256x32 fakeram7_64x28 fakeram_256x64}

# LIBRARIES BY CORNER
proc corner_libs {corner} {
  global platform_dir vt_tags sram_masters
  set dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt $vt_tags {
    # FF has a second, later SIMPLE library with the same cells. The first
    # release is taken at every corner, as in synthesis.
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend libs {*}[glob $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  # The fakeram views exist at the typical corner only and stand in at every
  # corner, which the SDC covers with a 10% derate.
  foreach sram $sram_masters {
    lappend libs $dir/$sram.lib
  }
  return $libs
}

# FLOORPLAN
set macro_halo 2.0
set short_row_limit 14.0
set tap_distance 25

# LANE
# The outline is frozen at 75.22 x 111.78 um. The floorplan stops if the
# netlist would take the routed lane outside the utilization window.
set lane(core_width) 73.062
set lane(core_height) 109.62
set lane(margin) 1.08
set lane(utilization) 0.54
set lane(utilization_window) {0.50 0.56}
# The clock tree, hold buffers and repair grow the cells after placement.
# The routed lane of 14,109 cells went from 2,533 um2 (synthesis and scan
# swap) to 2,786 um2 of cells, so 10% more is allowed for.
set lane(cell_growth) 0.10
set lane(max_layer) M5
set lane(pin_layer) M5
set lane(chains) 4
set lane(first_chain_port) 0
set lane(loops) {
  state {u_coder.u_table.g_context* u_coder.u_interval.interval*}
  code {u_coder.u_code.*}
}

# TOP
# The die is frozen at 343.44 x 164.16 um.
set top(core_width) 341.28
set top(core_height) 162.00
set top(channel) 10.0
set top(edge_strip) 5.0
set top(band_height) 50.0
set top(buffer_gap) 15.0
set top(margin) 1.08
set top(max_layer) M7
set top(chains) 4
set top(first_chain_port) 16
set top(loops) {}
set top(capture_registers) {u_dist.capture_*}
set top(capture_region) {}
set top(shrink_scan_flops) 1
set lane(shrink_scan_flops) 0
set top(port_buffer_cells) {}
set top(spaced_registers) {}
set lane(spaced_registers) {}
set top(spaced_outputs) {}
set lane(spaced_outputs) {}
set lane(port_buffer_cells) {}
set top(capture_clock_buffer) {}
set top(capture_clock_group) 16
set lane(capture_clock_buffer) {}
set lane(capture_clock_group) 16
set lane(capture_registers) {}
set lane(capture_region) {}

# SCAN
set sync_flop_pattern {*stage\[*\]*}

# PLACEMENT
# Repairs keep to the cells that synthesis maps to. They add no flop without
# a scan twin, no latch, no clock gate and none of the smallest sizes that
# synthesis bars for pin density. A scan flop may take another size of its
# own kind, because synthesis leaves some x1 flops with over 20 loads.
set min_layer M2
set dont_use_cells {DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.66
set scan_tree_fanout 24
set scan_tree_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks are routed, and
# the tree is held to a skew well inside the 5% that the port registers may
# stray from the mean arrival.
set repair_corners {SS FF}
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 35
set clock_sink_cluster 24
# Sign-off allows 60 ps of clock slew at TT. The tree aims at 60 ps at SS,
# which leaves about 15 ps at TT, in place of the 37.5 ps that the libraries
# would set and that took a buffer behind every clock gate.
set clock_max_slew 60
# A clock gate drives its registers directly, with no tree behind it, where
# one of these sizes holds their load (fF) within 50 ps at SS by its
# Liberty. The load is the pins' and 0.2 fF for each micron of the pins'
# span, which covers the leaf layers and the branches of a small net.
set clock_gate_sizes {3.2 ICGx1_ASAP7_75t_R 9.2 ICGx3_ASAP7_75t_R 12 ICGx4_ASAP7_75t_R 14.5 ICGx5_ASAP7_75t_R}
set clock_gate_wire_cap 0.2
set sram_clock_buffer BUFx8_ASAP7_75t_L

# REPAIR MARGINS
# On near-critical register endpoints of the routed runs the flow's hold
# slack at FF was at most 2.4 ps above an FF session on sign-off's
# extraction, so repair keeps 4 ps. Input port paths of the top read up to
# 5.7 ps better in the flow and keep 10 ps. After the tree the clock wires
# are still estimates, so only misses of over 10 ps are mended there, and
# the rest waits for the extracted routes. Setup repair keeps each level
# near the slack it signed off with in release 1.0 (+44.6 ps in the lane and
# +149.1 ps at the top), less what sign-off reads better than the flow.
set lane(setup_margin) 40
set top(setup_margin) 140
set hold_margin 4
set tree_hold_margin -10
set lane(port_hold_margin) 4
set top(port_hold_margin) 10
set lane(port_setup_margin) 0
set top(port_setup_margin) 0
set lane(repair_dont_use) {}
set top(repair_dont_use) {}

# ROUTING
# M2 carries most pin access, so it keeps the largest reserve.
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set route_iterations 64
# The placer fills each stretch of a row with the fillers of its own
# threshold voltage, so every flavour is offered.
set filler_cells {}
foreach vt $vt_tags {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set extraction_rules $platform_dir/rcx_patterns.rules

# SPEED GRADE
# The 1 GHz grade (GRADE=1ghz) keeps the outline, floorplan, layers and
# clock structure of the 800 MHz grade. Setup repair aims at a small margin
# over sign-off, since the grade has no slack to give away.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "1ghz"} {
  set lane(setup_margin) 15
  set top(setup_margin) 15

  # Leaf gates in LVT, the clock buffers' threshold. They gave the lane
  # 10 ps of setup at sign-off against RVT gates.
  set clock_gate_sizes {3.2 ICGx1_ASAP7_75t_L 9.2 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 14.5 ICGx5_ASAP7_75t_L}

  # The rasterizer inputs leave 160 ps after uncertainty between setup at SS
  # and input hold at FF. The mean arrival follows the gated registers,
  # whose gate slows twice from FF to SS, while the free-running capture
  # registers came 12 to 19 ps early at SS and 8 to 18 ps late at FF. They
  # now take the clock through RVT buffers that the tree treats as leaf
  # gates, and stand 60 um or more east of the west pins, where their
  # buffers came nearer the mean than at the pins.
  set top(capture_region) {60 2 100 48}
  set top(capture_clock_buffer) BUFx3_ASAP7_75t_R

  # Their port buffers drive the wire to the region. As BUFx2 they gave the
  # capture flops a 40 ps edge at SS, and 21 to 27 ps of setup against 10
  # to 13 ps on a sharp edge.
  set top(port_buffer_cells) {rast_* BUFx6f_ASAP7_75t_SL}

  # Input hold delay costs about 2.8 times as much at SS as it gives at FF
  # in RVT buffers and about 2.2 times in SLVT, so the top's repairs buffer
  # in SLVT, while the tree keeps its LVT buffers.
  set top(repair_dont_use) {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}

  # The flow's reference pin stood up to 12 ps ahead of sign-off's SS mean.
  set top(port_setup_margin) 6

  # Every net of the rasterizer paths is spaced, against the bus's own bits
  # and the long nets beside it, so that its coupling times its stage delay
  # stays under its slack. The spaced wires are lighter, and at a port hold
  # margin of 10 ps the routed repair put hold buffers behind them (+2.1 ps
  # setup, +7.5 ps hold at sign-off).
  set top(spaced_registers) {u_dist.capture_*}
  set top(spaced_outputs) {rast_ready}
  set top(port_hold_margin) 8
}
