source [file dirname [info script]]/common.tcl

open_stage $results/4_place.odb
estimate_parasitics -placement

# TIMING AT SS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# AREA AND UTILIZATION
# Utilization counts cells, taps and macros over the core.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $reports/summary.txt w]
foreach {key value} [list \
  design $design \
  stage place \
  corner $::env(CORNER) \
  setup_wns_ps [format %.1f $setup_wns] \
  setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] \
  core_width_um [format %.2f [microns [$core dx]]] \
  core_height_um [format %.2f [microns [$core dy]]] \
  core_area_um2 [format %.1f $core_area] \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f $utilization] \
  cells $cells \
  scan_flops $flops \
  slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
  max_routing_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]] {
  puts $summary "$key $value"
  puts "$key $value"
}
close $summary
