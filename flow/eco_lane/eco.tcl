source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../held_route.tcl
source [file dirname [info script]]/cones.tcl
source [file dirname [info script]]/trim.tcl

set check_hook [hook_file held_route]
if {$check_hook eq ""} {
  error "the edit needs the router's check after a held route"
}
set held_check_only 1
source $check_hook
unset held_check_only

set ::clock_tree_built 1
open_stage $::env(BASE_DB) $repair_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The edit changes wires and vias only. Every cell of the base, fillers
# included, keeps its master and place, and the wires above M3 stay as they
# are.
set eco_top_layer M3
set held_layers {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8}
set use_t4 [expr {![info exists ::env(WITHOUT_T4)] || $::env(WITHOUT_T4) eq "0"}]

# BASE
foreach inst [$block getInsts] {
  set base_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set base_pins([$net getName]) [net_pins $net]
}

# Layers of a net's wire, vias by their cut layer.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set layers [[$via getTopLayer] getName]v 1
      dict set layers V[string range [[$via getBottomLayer] getName] 1 end] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

proc above_edit {net} {
  global held_layers
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      return 1
    }
  }
  return 0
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
puts "Registers no longer read: [llength $removed] $removed"
if {[llength $added] > 0} {
  error "the change adds registers, which the spares can't give"
}

# EDIT
# New gates are first made as cells of their own, and then handed to spares
# of the same master.
set eco_prefix eco
set eco_cells {}
foreach end $changed {
  lassign $end inst pin net
  set signal [layout_net $net]
  if {$inst eq ""} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $inst] findITerm $pin]
  }
  if {[$term getNet] eq $signal} continue
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $signal
}
puts "Gates of the new netlist: [llength $eco_cells]"

# SPARES
set spare_ties {}
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set cell [[$inst getMaster] getName]
  if {[string match TIE* $cell]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend spare_ties [list $inst [$iterm getNet]]
      }
    }
  } elseif {$use_t4 || ![string match spare_t4* $name]} {
    lappend free_spares $inst
  }
}

proc nearest_tie {x y} {
  global spare_ties
  set best {}
  foreach entry $spare_ties {
    lassign [[lindex $entry 0] getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $entry 1]]
    }
  }
  return [lindex $best 1]
}

# Each new gate's place is the middle of what it connects to, in three
# passes so that a chain of new gates settles between its ends.
proc connected_points {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $places $other_inst]} {
        lappend points [dict get $places $other_inst]
      } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set places [dict create]
foreach pass {1 2 3} {
  foreach inst $eco_cells {
    set points [connected_points $inst $places]
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Every gate takes the nearest free spare of its master, the t4 set before
# the grid, nearest pairs first.
set t4_preference [dbu 1000]
set pairs {}
foreach inst $eco_cells {
  lassign [dict get $places $inst] x y
  set cell [[$inst getMaster] getName]
  foreach spare $free_spares {
    if {[[$spare getMaster] getName] ne $cell} continue
    lassign [$spare getLocation] sx sy
    set cost [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![string match spare_t4* [$spare getName]]} {
      incr cost $t4_preference
    }
    lappend pairs [list $cost $inst $spare]
  }
}
set taken [dict create]
set given [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost inst spare
  if {[dict exists $given $inst] || [dict exists $taken $spare]} continue
  dict set given $inst $spare
  dict set taken $spare $inst
}
foreach inst $eco_cells {
  if {![dict exists $given $inst]} {
    error "no free spare of [[$inst getMaster] getName] for a gate of the change"
  }
}

set spares_used {}
foreach inst $eco_cells {
  set spare [dict get $given $inst]
  lassign [dict get $places $inst] x y
  lassign [$spare getLocation] sx sy
  lappend spares_used [list [$spare getName] [[$spare getMaster] getName] [microns [expr {abs($sx - $x) + abs($sy - $y)}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    set spare_pin [$spare findITerm $pin]
    if {[$spare_pin getNet] ne "NULL"} {
      $spare_pin disconnect
    }
    $spare_pin connect $net
  }
  odb::dbInst_destroy $inst
}

# CELLS WITHOUT A LOAD
# A gate that the change leaves without a load stays in place with its
# output open and its inputs tied low at the nearest spare group's tie. An
# input stays on its net where cutting the branch to it would leave metal
# above M3 hanging, and an output stays on a net that runs above M3, so
# that the wire kept there still has a pin.
proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc cut_leaves_stub {net iterm} {
  if {![above_edit $net]} {
    return 0
  }
  return [trim_net $net [pin_shapes $iterm] 1]
}
set retied {}
set unloaded [dict create]
set kept_inputs {}
set destroyed {}
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![info exists base_pins([$net getName])]} continue
  if {[net_pins $net] ne $base_pins([$net getName])} {
    lappend queue [$net getName]
  }
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[is_register $cell] || [is_macro $cell] || [string match spare_* [$inst getName]]} continue
    if {[$net getSigType] eq "CLOCK" || [cell_function $cell] eq "ICG"} {
      error "the change leaves clock cell [$inst getName] without a load"
    }
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]] > 0} {
        set loaded 1
      }
    }
    if {$loaded || [dict exists $unloaded [$inst getName]]} continue
    dict set unloaded [$inst getName] 1
    set tied 0
    lassign [$inst getLocation] x y
    set tie [nearest_tie $x $y]
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$pin isOutputSignal]} {
        if {![above_edit $pin_net]} {
          $pin disconnect
        }
      } elseif {[cut_leaves_stub $pin_net $pin]} {
        lappend kept_inputs [list [$inst getName]/[[$pin getMTerm] getName] [$pin_net getName]]
      } else {
        $pin disconnect
        $pin connect $tie
        lappend queue [$pin_net getName]
        set tied 1
      }
    }
    if {$tied} {
      lappend retied [list [$inst getName] $cell]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![above_edit $net]} {
    lappend destroyed [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "Cells left without a load: [dict size $unloaded], retied: [llength $retied], inputs kept on their nets: [llength $kept_inputs]"

write_verilog -remove_cells $filler_cells $results/eco_edit.v
check_edit $results/eco_edit.v

# NETS TO ROUTE
# A net wholly on M1 to M3 is routed anew. A net above M3 keeps its wire,
# less the branches to the pins it lost, and gains one new branch, from its
# new pins to the nearest of its old ones, which is routed with the old wire
# held as the net's own.
set full {}
set branched {}
set trimmed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[info exists base_pins($name)] && [net_pins $net] eq $base_pins($name)} continue
  if {![info exists base_pins($name)] || ![above_edit $net]} {
    lappend full $name
    continue
  }
  set gained {}
  foreach pin [net_pins $net] {
    if {$pin ni $base_pins($name)} {
      lappend gained $pin
    }
  }
  set lost {}
  foreach pin $base_pins($name) {
    if {$pin ni [net_pins $net]} {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      lappend lost {*}[pin_shapes $iterm]
    }
  }
  if {[llength $lost] > 0} {
    set trim_base($name) [wire_shapes $net]
    set trim_lost($name) $lost
    lassign [trim_net $net $lost] removed stubs
    lappend trimmed [list $name $removed $stubs]
    puts "Trimmed $name: $removed shapes taken off, $stubs stubs left above M3"
  }
  if {[llength $gained] > 0} {
    lappend branched [list $name $gained]
  }
}
puts "Nets routed anew: [llength $full], trimmed: [llength $trimmed], given a branch: [llength $branched]"

foreach name $full {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc pin_term {net name} {
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $name} {
      return $iterm
    }
  }
  error "no pin $name on [$net getName]"
}

proc copy_to_special {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

proc branch_violations {name} {
  global reports
  set found {}
  foreach violation [check_violations $reports/eco_branch_check.rpt] {
    lassign $violation type nets
    if {$type ne "DeadEnd" && $name in $nets} {
      lappend found $type
    }
  }
  return $found
}

# A branch runs from the new pins to one old pin, with the other pins
# parked off the net. The old wire waits on a holder net and is copied onto
# the net as special wiring, which the router takes as the net's own fixed
# metal. An old pin under the held wire may have no way in left, and a
# branch may end too near another net once the old wire is back, so the
# next nearest old pin is tried.
proc route_branch {name gained {extra {}}} {
  global eco_top_layer reports
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set new_terms [lmap pin $gained {pin_term $net $pin}]
  set sum_x 0
  set sum_y 0
  foreach term $new_terms {
    lassign [$term getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $new_terms]}]
  set cy [expr {$sum_y / [llength $new_terms]}]
  set anchors {}
  foreach term [$net getITerms] {
    if {$term in $new_terms} continue
    lassign [$term getAvgXY] ok x y
    lappend anchors [list [expr {abs($x - $cx) + abs($y - $cy)}] $term]
  }
  set anchors [lmap entry [lrange [lsort -integer -index 0 $anchors] 0 5] {lindex $entry 1}]

  global branch_base
  if {![info exists branch_base($name)]} {
    set branch_base($name) [wire_shapes $net]
  }
  set holder [odb::dbNet_create $block eco_held_$name]
  set held_wire [odb::dbWire_create $holder]
  $held_wire append [$net getWire]
  odb::dbWire_destroy [$net getWire]
  set parked {}
  foreach term [$net getITerms] {
    if {$term ni $new_terms} {
      lappend parked $term
      $term disconnect
    }
  }
  set bterms [$net getBTerms]
  foreach bterm $bterms {
    $bterm disconnect
  }

  foreach anchor $anchors {
    copy_to_special $net [$holder getWire]
    $anchor connect $net
    foreach other $extra {
      set wire [[$block findNet $other] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set failed [catch {route_held [concat [list $name] $extra] $eco_top_layer $reports/eco_branch_drc.rpt} message]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {!$failed} {
      merge_branch $net $holder
      foreach term $parked {
        if {$term ne $anchor} {
          $term connect $net
        }
      }
      foreach bterm $bterms {
        $bterm connect $net
      }
      set saved [wire_shapes $holder]
      odb::dbWire_destroy [$holder getWire]
      set bad {}
      foreach other [concat [list $name] $extra] {
        lappend bad {*}[branch_violations $other]
      }
      if {[llength $bad] == 0} {
        odb::dbNet_destroy $holder
        return [list [[$anchor getInst] getName]/[[$anchor getMTerm] getName]]
      }
      write_wire $holder $saved
      set message "violations: [lsort -unique $bad]"
      foreach term $parked {
        if {$term ne $anchor} {
          $term disconnect
        }
      }
      foreach bterm $bterms {
        $bterm disconnect
      }
    }
    puts "Branch of $name to [[$anchor getInst] getName]/[[$anchor getMTerm] getName] failed: $message"
    $anchor disconnect
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  $wire append [$holder getWire]
  odb::dbNet_destroy $holder
  foreach term $parked {
    if {[$term getNet] eq "NULL"} {
      $term connect $net
    }
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  error "no branch of $name could be routed"
}

# Each branch goes first and on its own, because the router keeps no
# spacing between two nets' own held wires, and a branch must reach its new
# pins through what the base left free. The nets routed anew then go
# together.
set anchors {}
foreach entry $branched {
  lappend anchors [list [lindex $entry 0] [route_branch {*}$entry]]
}
route_held $full $eco_top_layer $reports/eco_drc.rpt

# Where a net routed anew ends too near another net, it is routed again
# alone, with every other wire held. Where that does not clear it, the
# branch involved is drawn again around it from its old wire, and kept as
# it was if no other old pin takes it.
set branch_pins [dict create]
foreach entry $branched {
  dict set branch_pins {*}$entry
}
for {set round 1} {$round <= 6} {incr round} {
  set again {}
  set redraw {}
  set retrim {}
  foreach violation [check_violations $reports/eco_check_$round.rpt] {
    lassign $violation type nets
    if {$type eq "DeadEnd"} continue
    foreach name $nets {
      if {[info exists trim_base($name)] && ![info exists least_cut($name)] && ![dict exists $branch_pins $name]} {
        lappend retrim $name
      } elseif {[dict exists $branch_pins $name]} {
        lappend redraw $name
      } elseif {$name in $full} {
        lappend again $name
      }
    }
  }
  set redraw [lsort -unique $redraw]
  set again [lsort -unique $again]
  set retrim [lsort -unique $retrim]
  if {[llength $retrim] > 0} {
    puts "Cut again at the least, round $round: $retrim"
    foreach name $retrim {
      set net [$block findNet $name]
      write_wire $net $trim_base($name)
      trim_net $net $trim_lost($name) 0 1
      set least_cut($name) 1
    }
    continue
  }
  if {[llength $again] + [llength $redraw] == 0} break
  if {[llength $again] > 0 && ($round % 2 == 1 || [llength $redraw] == 0)} {
    puts "Routed again, round $round: $again"
    foreach name $again {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    route_held $again $eco_top_layer $reports/eco_again_drc.rpt
  } elseif {[llength $redraw] > 0} {
    puts "Branches drawn again, round $round, with $again: $redraw"
    foreach name $redraw {
      set net [$block findNet $name]
      set drawn [wire_shapes $net]
      set others [dict create]
      foreach other $again {
        dict set others $other [wire_shapes [$block findNet $other]]
      }
      write_wire $net $branch_base($name)
      if {[catch {route_branch $name [dict get $branch_pins $name] $again} message]} {
        puts "Kept the branch of $name: $message"
        write_wire $net $drawn
        dict for {other shapes} $others {
          write_wire [$block findNet $other] $shapes
        }
      }
    }
  }
}

set held_dead_ends 1
source $check_hook

# Dead ends are allowed above, so every net that the edit touched is traced
# here, pin to pin through its own shapes.
set broken {}
foreach name [lsort -unique [concat $full [lmap entry $trimmed {lindex $entry 0}] [lmap entry $branched {lindex $entry 0}]]] {
  if {![net_whole [$block findNet $name]]} {
    lappend broken $name
  }
}
if {[llength $broken] > 0} {
  error "nets not whole after the edit: $broken"
}
puts "Nets traced whole: [llength [lsort -unique [concat $full [lmap entry $trimmed {lindex $entry 0}] [lmap entry $branched {lindex $entry 0}]]]]"


# TIMING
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

set slack [extracted_slack eco_route]
puts [format "Worst slack after the edit: setup %.1f ps, hold %.1f ps" [dict get $slack max] [dict get $slack min]]
report_clock_timing eco_edit $repair_corners
if {[dict get $slack max] < 0 || [dict get $slack min] < 0} {
  error "the edit misses timing, and no spare hold buffer has been given to it"
}

# CHANGES
# Cells against the base, fillers included, which must all stand as they
# were.
set added_cells {}
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set seen($name) 1
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists base_cell($name)]} {
    lappend added_cells [list $name [[$inst getMaster] getName]]
  } elseif {$place ne $base_cell($name)} {
    lappend moved_cells [list $name [[$inst getMaster] getName]]
  }
}
set removed_cells {}
foreach name [lsort [array names base_cell]] {
  if {![info exists seen($name)]} {
    lappend removed_cells [list $name [lindex $base_cell($name) 0]]
  }
}

set report [open $reports/eco_changes.txt w]
foreach {kind list} [list added $added_cells removed $removed_cells moved $moved_cells] {
  foreach entry [lsort -index 0 $list] {
    puts $report "$kind [join $entry { }]"
  }
}
foreach entry [lsort -index 0 $spares_used] {
  puts $report [format "spare %s %s %.2f" {*}$entry]
}
foreach entry [lsort -index 0 $retied] {
  puts $report "retied [join $entry { }]"
}
foreach entry [lsort -index 0 $trimmed] {
  puts $report "trimmed [join $entry { }]"
}
foreach entry [lsort -index 0 $kept_inputs] {
  puts $report "kept_input [join $entry { }]"
}
foreach name [lsort $full] {
  puts $report "routed $name"
}
foreach entry [lsort -index 0 $branched] {
  puts $report "branched [lindex $entry 0]"
}
foreach {kind list} [list added $added_cells removed $removed_cells moved $moved_cells] {
  puts $report "cells_$kind [llength $list]"
}
puts $report "spares_used [llength $spares_used]"
puts $report "cells_unloaded [dict size $unloaded]"
puts $report "cells_retied [llength $retied]"
puts $report "eco_figure [expr {[llength $spares_used] + [llength $retied]}]"
puts $report "nets_routed [llength $full]"
puts $report "nets_trimmed [llength $trimmed]"
puts $report "nets_branched [llength $branched]"
close $report
set report [open $reports/eco_changes.txt]
puts [read $report]
close $report
if {[llength $added_cells] + [llength $removed_cells] + [llength $moved_cells] > 0} {
  error "the edit added, removed or moved cells"
}

# FINAL VIEWS
save_stage $design
write_def $results/$design.def
write_verilog -remove_cells $filler_cells $results/$design.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_clock_timing final $repair_corners
