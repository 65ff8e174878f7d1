source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $results/7_route.odb $repair_corners
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
proc read_extraction {name} {
  global results extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

# The worst setup slack, and the worst hold slack less the hold margin.
proc worst_slack {} {
  global repair_corners hold_margin
  set worst {}
  foreach corner $repair_corners {
    foreach delay {max min} margin [list 0 $hold_margin] {
      set slack [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      set slack [expr {$slack - $margin}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

read_extraction 7_route
report_clock_timing eco_before $repair_corners
set port_clocks [widen_port_hold]
set port_setup_clocks [widen_port_setup]
set before [worst_slack]
puts [format "Routed worst slack %.1f ps, hold counted against its margins" $before]

# REPAIR
# Only a routed design that misses setup, or keeps less than the hold
# margin, at some corner is changed. Hold is first repaired here on
# extracted wires.
# The repaired cells are placed and their nets routed again around the
# wires that stay.
if {$before < 0} {
  set hook [hook_file eco]
  if {$hook ne ""} {
    source $hook
  } else {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $level(setup_margin)
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }

  # Nets that the repair made on spaced paths are routed again with the rule.
  set respaced [space_nets]
  if {[llength $respaced] > 0} {
    global_route -start_incremental
    foreach net $respaced {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_spaced_drc.rpt -droute_end_iter $route_iterations -verbose 1
  }
  restore_port_hold $port_clocks
  restore_port_setup $port_setup_clocks
  set port_clocks {}
  set port_setup_clocks {}
  read_extraction 8_eco
  report_clock_timing eco_after $repair_corners
  puts [format "Worst slack after the ECO %.1f ps, hold counted against its margin" [worst_slack]]
}
restore_port_hold $port_clocks
restore_port_setup $port_setup_clocks

save_stage 8_eco
