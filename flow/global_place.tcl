source [file dirname [info script]]/common.tcl

open_stage $results/2_scan.odb

# CAPTURE REGISTERS
# Where a level gives a region, the registers that take the rasterizer's
# inputs are held in it.
if {[llength $level(capture_region)] == 4} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block capture_region]
  lassign $level(capture_region) x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region capture_group]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $level(capture_registers) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no register matches $level(capture_registers)"
  }
  puts "Capture registers in $level(capture_region): $members"
}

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
