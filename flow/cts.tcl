source [file dirname [info script]]/common.tcl

open_stage $::env(SOURCE_DB) $repair_corners
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the clock net here and
# join the nearest register leaf once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend sram_pins $pin
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [llength $sram_pins]"

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# SRAMS ON REGISTER LEAVES
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $name] || [string match DFF* $name]} {
        return 1
      }
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && [drives_registers $net]} {
    lappend leaves $inst $net
  }
}
if {[llength $leaves] == 0} {
  error "the tree has no register leaves"
}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach {buffer net} $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s/clk on %s, %.1f um from its driver" \
    [[$pin getInst] getName] [$best getName] [microns $best_distance]]
}

# CONSTRAINTS ON THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_timing cts $repair_corners

save_stage 5_cts
