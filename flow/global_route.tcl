source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $results/5_cts.odb $repair_corners
set_propagated_clock [all_clocks]

# SPACED NETS
# Where a level names registers or ports, every net on the paths into the
# registers' data pins and out to the ports gets a wide spacing rule,
# against coupling from switching neighbours. Nets that the repair below
# splits off take the rule too.
report_spaced_tracks [space_nets]

# LAYER RESERVES
set top_level [[[ord::get_db_tech] findLayer $level(max_layer)] getRoutingLevel]
foreach {layer adjustment} $layer_adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ROUTE
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_timing grt_first $repair_corners

# REPAIR ON ROUTED ESTIMATES
# Hold is repaired after the tree and on the extracted routes, not here. The
# setup repair reshapes nets into and out of the lanes after its own hold
# fixes, so a hold pass at this stage padded lane output paths that the
# extracted routes then held by 50 ps and more.
global_route -start_incremental
repair_design
set port_setup_clocks [widen_port_setup]
repair_timing -setup -setup_margin $level(setup_margin)
restore_port_setup $port_setup_clocks
space_nets

# SCAN FLOP SIZES
# This is the last repair that sizes scan flops up, so at the top each one
# is tried at x1 here and keeps its size only where setup or hold needs it.
if {$level(shrink_scan_flops)} {
  source [file dirname [info script]]/scan_sizes.tcl
  set port_clocks [widen_port_hold]
  shrink_scan_flops $level(setup_margin) $hold_margin
  restore_port_hold $port_clocks
}

detailed_placement
space_nets
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_timing grt $repair_corners

save_stage 6_grt
