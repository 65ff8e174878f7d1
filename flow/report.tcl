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

# LOOPS
# The coder's one-cycle loops are reported by their end registers.
set loop_figures {}
foreach {loop patterns} $level(loops) {
  set ends {}
  foreach pattern $patterns {
    lappend ends {*}[get_pins -quiet $pattern/D]
  }
  if {[llength $ends] == 0} {
    error "no registers match the $loop loop"
  }
  report_checks -path_delay max -to $ends -format full_clock_expanded -digits 3 > $reports/loop_$loop.rpt
  set worst [lindex [find_timing_paths -path_delay max -to $ends] 0]
  lappend loop_figures ${loop}_loop_slack_ps [format %.1f [get_property $worst slack]]
}

write_summary $reports/summary.txt [list \
  stage place \
  setup_wns_ps [format %.1f $setup_wns] \
  setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] \
  {*}$loop_figures]
