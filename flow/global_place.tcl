source [file dirname [info script]]/common.tcl

open_stage $results/2_scan.odb

# FIRST PLACEMENT
# A quick placement only gives the flops a location for stitching.
global_placement -density $place_density -overflow 0.3

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
check_constraints
report_worst_slack -max
write_summary $reports/summary_gpl.txt [list stage gpl \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]

save_stage 3_gpl
write_def $results/3_gpl.def
write_verilog $results/3_gpl.v
