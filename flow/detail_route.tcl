source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $results/6_grt.odb $repair_corners
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# WIRING CHECKS
set hook [hook_file detail_route]
if {$hook ne ""} {
  source $hook
}

save_stage 7_route
