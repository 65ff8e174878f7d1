source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/cones.tcl
source [file dirname [info script]]/registers.tcl

set ::clock_tree_built 1
open_stage $::env(BASE_DB) $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# BASE CELLS
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match FILLER* $cell]} continue
  set base_cell([$inst getName]) [list $cell {*}[$inst getLocation]]
}

# CHANGED ENDS
read_flat_netlist $::env(BASE_NETLIST) base
read_flat_netlist $::env(NETLIST) new
write_verilog -remove_cells $filler_cells $results/eco_base.v
read_flat_netlist $results/eco_base.v routed
lassign [compare_netlists] changed added removed
puts "Changed register, macro and port pins: [llength $changed]"
foreach end $changed {
  lassign $end inst pin
  puts "  [expr {$inst eq {} ? "port $pin" : "$inst/$pin"}]"
}
puts "Registers added: [llength $added] $added"
puts "Registers removed: [llength $removed] $removed"

# EDIT
# The router follows the edits from here, so that only the nets that change
# get new guides.
remove_fillers
global_route -start_incremental

set eco_prefix eco
set eco_cells {}
set swept_cells {}
set kept_clock_cells {}
set touched {}

foreach inst $added {
  add_register $inst
}
foreach inst $added {
  lappend touched {*}[connect_register $inst]
}

foreach end $changed {
  lassign $end inst pin net
  set signal [layout_net $net]
  if {$inst eq ""} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $inst] findITerm $pin]
  }
  set old [$term getNet]
  if {$old eq $signal} continue
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $term disconnect
  }
  $term connect $signal
  lappend touched [$signal getName]
}

foreach inst $removed {
  set layout_inst [$block findInst $inst]
  lappend touched {*}[unlink_register $layout_inst]
  lappend swept_cells [list $inst [[$layout_inst getMaster] getName]]
  odb::dbInst_destroy $layout_inst
}
sweep_loadless $touched
write_verilog -remove_cells $filler_cells $results/eco_edit.v
check_edit $results/eco_edit.v
puts "Cells copied from the new netlist: [llength $eco_cells]"
puts "Cells swept: [llength $swept_cells]"
if {[llength $kept_clock_cells] > 0} {
  puts "Clock cells left without a load, kept: $kept_clock_cells"
}

# PLACEMENT
# New cells start at the middle of what they connect to, in three passes so
# that a chain of new cells settles between its ends. Every other cell is
# locked while the placer legalizes, and gets its own status back after.
proc connected_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

foreach pass {1 2 3} {
  foreach inst $eco_cells {
    set points [connected_points $inst]
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

proc free_cells {} {
  global base_cell
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists base_cell($name)]} {
      lappend free $inst
    } elseif {[lindex $base_cell($name) 0] ne [[$inst getMaster] getName]} {
      lappend free $inst
    }
  }
  return $free
}

proc legalize_free_cells {} {
  set free [free_cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $free {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

lappend touched {*}[legalize_free_cells]

# ROUTING
# Wires of every net whose pins changed go, and the router draws them anew
# around the wires that stay.
proc reroute {nets} {
  global reports route_iterations
  set count 0
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "Nets routed again: $count"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set hook [hook_file detail_route]
  if {$hook ne ""} {
    source $hook
  }
  return $count
}

reroute $touched

# TIMING
# Worst setup (max) and hold (min) slack over the repair corners, on
# extracted wires.
proc extracted_slack {name} {
  global results extraction_rules repair_corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
  set worst [dict create]
  foreach delay {max min} {
    foreach corner $repair_corners {
      set slack [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      if {![dict exists $worst $delay] || $slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
    }
  }
  return $worst
}

proc print_slack {stage slack} {
  puts [format "Worst slack %s: setup %.1f ps, hold %.1f ps" $stage [dict get $slack max] [dict get $slack min]]
}

set slack [extracted_slack eco_route]
print_slack "after the edit" $slack
report_clock_timing eco_edit $repair_corners

# REPAIR
# A path misses when it keeps less than the grade's setup margin or the
# hold margin, which the base's routed repair left on every path. Only a
# miss is repaired, so that paths that the edit did not reach keep their
# cells.
if {[dict get $slack max] < $level(setup_margin) || [dict get $slack min] < $hold_margin} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $level(setup_margin)
  repair_timing -hold -hold_margin $hold_margin
  set touched [legalize_free_cells]
  reroute $touched
  set slack [extracted_slack eco_repair]
  print_slack "after repair" $slack
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHANGES
# Added, removed, resized and moved cells against the base, fillers aside.
set added_cells {}
set resized_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match FILLER* $cell]} continue
  set name [$inst getName]
  set seen($name) 1
  if {![info exists base_cell($name)]} {
    lappend added_cells [list $name $cell]
    continue
  }
  lassign $base_cell($name) base_cell_master x y
  if {$base_cell_master ne $cell} {
    lappend resized_cells [list $name $base_cell_master $cell]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved_cells [list $name $cell]
  }
}
set removed_cells {}
foreach name [lsort [array names base_cell]] {
  if {![info exists seen($name)]} {
    lappend removed_cells [list $name [lindex $base_cell($name) 0]]
  }
}

set count [expr {[llength $added_cells] + [llength $moved_cells]}]
set report [open $reports/eco_changes.txt w]
foreach {kind list} [list added $added_cells removed $removed_cells resized $resized_cells moved $moved_cells] {
  foreach entry [lsort -index 0 $list] {
    puts $report "$kind [join $entry { }]"
    puts "$kind [join $entry { }]"
  }
}
foreach {kind list} [list added $added_cells removed $removed_cells resized $resized_cells moved $moved_cells] {
  puts $report "cells_$kind [llength $list]"
  puts "cells_$kind [llength $list]"
}
puts $report "added_and_moved $count"
puts "added_and_moved $count"
close $report
if {$count > 300} {
  error "the ECO adds or moves $count cells, over 300"
}

# LOADLESS CELLS
# Every cell with an output and no load on any of them, fillers and taps
# aside.
set loadless {}
foreach inst [$block getInsts] {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] == 0} continue
  set loaded 0
  foreach iterm $outputs {
    if {[$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 0} {
      set loaded 1
    }
  }
  if {!$loaded} {
    lappend loadless [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set report [open $reports/eco_loadless.txt w]
foreach entry [lsort -index 0 $loadless] {
  puts $report [join $entry { }]
  puts "loadless [join $entry { }]"
}
puts $report "loadless_cells [llength $loadless]"
puts "loadless_cells [llength $loadless]"
close $report

# FINAL VIEWS
save_stage $design
write_def $results/$design.def
write_verilog -remove_cells $filler_cells $results/$design.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_clock_timing final $repair_corners
