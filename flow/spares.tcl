source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/held_route.tcl

set ::clock_tree_built 1
open_stage $results/8_eco.odb
set block [ord::get_db_block]

# The routed database before spares is what sign-off holds the base to.
write_def $results/8_eco.def

# KINDS
# Every group has one cell of each kind. Its inputs are tied low through a
# tie cell of the group (GROUP_tie, driving net GROUP_low), one tie for
# every tie_pins inputs, and its outputs stay open.
set spare_kinds {
  inv   INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  hold  HB1xp67_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
set tie_pins 24
set spare_top_layer M3

# GRID
# The lane gets a group every 10 um over the template and context units,
# where the pending change falls, and every 20 um elsewhere. The top gets
# one every 20 um along the band, none in the rasterizer capture region and
# none within 4 um of a spaced net's wires.
# The lane's coarse points stand at 15, 35 and 55 um, in the standard-cell
# area between the SRAM columns.
if {$design eq "blic_lane"} {
  set pitch 10.0
  set coarse 2
  set coarse_phase {1 0}
  set fine_units {u_template u_context}
} else {
  set pitch 20.0
  set coarse 1
  set coarse_phase {0 0}
  set fine_units {}
}
set offset [expr {$pitch / 2}]
set keep_out 4.0
set max_displacement 10.0

proc boxes_of_macros {} {
  global macro_halo
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
        [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spaced_boxes {} {
  global keep_out
  set margin [dbu $keep_out]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "wide_spacing" || [$net getWire] eq "NULL"} continue
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
  return $boxes
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Cells of the fine units near a point, against all cells of named units.
proc fine_share {x y} {
  global fine_units pitch unit_cells
  set half [dbu [expr {$pitch / 2}]]
  set fine 0
  set all 0
  foreach entry $unit_cells {
    lassign $entry unit cx cy
    if {abs($cx - $x) > $half || abs($cy - $y) > $half} continue
    incr all
    if {$unit in $fine_units} {
      incr fine
    }
  }
  return [expr {$all == 0 ? 0.0 : double($fine) / $all}]
}

set unit_cells {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[string match u_* $unit] && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend unit_cells [list $unit $x $y]
  }
}

set core [$block getCoreArea]
set blocked [boxes_of_macros]
set spaced [spaced_boxes]
set capture {}
if {[llength $level(capture_region)] == 4} {
  lassign $level(capture_region) x1 y1 x2 y2
  set capture [list [list [dbu [expr {$x1 - 2}]] [dbu [expr {$y1 - 2}]] [dbu [expr {$x2 + 2}]] [dbu [expr {$y2 + 2}]]]]
}

set points {}
set skipped [dict create]
for {set i 0} {1} {incr i} {
  set x [expr {[$core xMin] + [dbu [expr {$offset + $i * $pitch}]]}]
  if {$x > [$core xMax]} break
  for {set j 0} {1} {incr j} {
    set y [expr {[$core yMin] + [dbu [expr {$offset + $j * $pitch}]]}]
    if {$y > [$core yMax]} break
    set region coarse
    if {$i % $coarse != [lindex $coarse_phase 0] || $j % $coarse != [lindex $coarse_phase 1]} {
      if {[fine_share $x $y] < 0.5} continue
      set region fine
    } elseif {[llength $fine_units] > 0 && [fine_share $x $y] >= 0.5} {
      set region fine
    }
    if {[inside $x $y $blocked]} {
      dict incr skipped macro
    } elseif {[inside $x $y $capture]} {
      dict incr skipped capture
    } elseif {[inside $x $y $spaced]} {
      dict incr skipped spaced
    } else {
      lappend points [list $x $y $region]
    }
  }
}
puts "Grid points: [llength $points], skipped: $skipped"

# FREE SITES
# Spares go only into sites that no cell, macro halo or blockage takes, and
# preferably under no signal wire on M1 or M2, since a pin under the routed
# design's wires can't be reached by a route that must leave them alone.
set row_y0 {}
set row_x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  if {$row_y0 eq "" || [$box yMin] < $row_y0} {
    set row_y0 [$box yMin]
  }
  if {$row_x0 eq "" || [$box xMin] < $row_x0} {
    set row_x0 [$box xMin]
  }
}
set row_segments [dict create]
set rows [dict create]
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set r [expr {([$box yMin] - $row_y0) / $row_height}]
  dict lappend row_segments $r [list [$box xMin] [$box xMax]]
  dict set rows $r [list [$box yMin] [$row getOrient]]
  set row_count [expr {max($row_count, $r + 1)}]
}
set site_step [dbu $site_width]

proc rows_of {y1 y2} {
  global row_y0 row_height row_count
  set first [expr {max(0, ($y1 - $row_y0) / $row_height)}]
  set last [expr {min($row_count - 1, ($y2 - 1 - $row_y0) / $row_height)}]
  set found {}
  for {set r $first} {$r <= $last} {incr r} {
    lappend found $r
  }
  return $found
}

# Subtracts intervals from a sorted list of free intervals.
proc cut_intervals {free cuts} {
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c1 c2
    set next {}
    foreach interval $free {
      lassign $interval f1 f2
      if {$c2 <= $f1 || $c1 >= $f2} {
        lappend next $interval
        continue
      }
      if {$c1 > $f1} {
        lappend next [list $f1 $c1]
      }
      if {$c2 < $f2} {
        lappend next [list $c2 $f2]
      }
    }
    set free $next
  }
  return $free
}

set taken [dict create]
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
  foreach r [rows_of [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}]] {
    dict lappend taken $r [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach r [rows_of [$box yMin] [$box yMax]] {
    dict lappend taken $r [list [$box xMin] [$box xMax]]
  }
}

# A spare stands clear of such wires by three sites beside it and one M2
# track across the row's edge, and a cell of the t4 set, with up to seven
# inputs, by five sites and one and a half tracks. That leaves the router
# room for every pin of the cell.
set margins [dict create clean {0.162 0.036} wide {0.27 0.054}]
set shape [odb::dbShape]
set wire_boxes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} continue
    lappend wire_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
dict for {kind margin} $margins {
  lassign $margin margin_x margin_y
  set margin_x [dbu $margin_x]
  set margin_y [dbu $margin_y]
  set wired($kind) [dict create]
  foreach box $wire_boxes {
    lassign $box x1 y1 x2 y2
    foreach r [rows_of [expr {$y1 - $margin_y}] [expr {$y2 + $margin_y}]] {
      dict lappend wired($kind) $r [list [expr {$x1 - $margin_x}] [expr {$x2 + $margin_x}]]
    }
  }
}

set free_sites [dict create]
set clean_sites [dict create]
set wide_sites [dict create]
dict for {r segments} $row_segments {
  set free [lsort -integer -index 0 $segments]
  if {[dict exists $taken $r]} {
    set free [cut_intervals $free [dict get $taken $r]]
  }
  dict set free_sites $r $free
  foreach {kind table} {clean clean_sites wide wide_sites} {
    set sites $free
    if {[dict exists $wired($kind) $r]} {
      set sites [cut_intervals $sites [dict get $wired($kind) $r]]
    }
    dict set $table $r $sites
  }
}

# The nearest place for a cell of the given width, on the site grid and in
# a row, clear of wires where one is within reach.
proc nearest_site {x y width reach {tables {clean_sites free_sites}}} {
  global rows row_count row_y0 row_x0 row_height site_step free_sites clean_sites wide_sites
  set target_row [expr {($y - $row_y0) / $row_height}]
  set span [expr {$reach / $row_height + 1}]
  foreach table [lmap name $tables {set $name}] {
    set best {}
    for {set r [expr {max(0, $target_row - $span)}]} {$r <= min($row_count - 1, $target_row + $span)} {incr r} {
      if {![dict exists $table $r]} continue
      lassign [dict get $rows $r] row_y orient
      set row_x $row_x0
      foreach interval [dict get $table $r] {
        lassign $interval f1 f2
        set first [expr {$row_x + (($f1 - $row_x + $site_step - 1) / $site_step) * $site_step}]
        set last [expr {$row_x + (($f2 - $width - $row_x) / $site_step) * $site_step}]
        if {$last < $first} continue
        set place [expr {$row_x + round(double($x - $row_x) / $site_step) * $site_step}]
        set place [expr {min(max($place, $first), $last)}]
        set distance [expr {abs($place - $x) + abs($row_y - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $place $row_y $orient $r]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# The given place itself, if no cell and no wire on M1 or M2 takes it.
proc free_site {x y width} {
  global rows row_y0 row_height wide_sites
  set r [expr {($y - $row_y0) / $row_height}]
  if {![dict exists $rows $r]} {
    return {}
  }
  lassign [dict get $rows $r] row_y orient
  if {$row_y != $y} {
    return {}
  }
  foreach interval [dict get $wide_sites $r] {
    lassign $interval f1 f2
    if {$x >= $f1 && $x + $width <= $f2} {
      return [list 0 $x $row_y $orient $r]
    }
  }
  return {}
}

proc take_site {r x1 x2} {
  global free_sites clean_sites wide_sites
  foreach table {free_sites clean_sites wide_sites} {
    dict set $table $r [cut_intervals [dict get [set $table] $r] [list [list $x1 $x2]]]
  }
}

# CELLS
set search_reach [dbu $max_displacement]
set placements {}
proc place_spare {name master x y {exact 0}} {
  global search_reach placements
  set cell [[ord::get_db] findMaster $master]
  set site {}
  if {$exact} {
    set site [free_site $x $y [$cell getWidth]]
  }
  if {$site eq "" && $exact} {
    set site [nearest_site $x $y [$cell getWidth] $search_reach {wide_sites clean_sites free_sites}]
  }
  if {$site eq ""} {
    set site [nearest_site $x $y [$cell getWidth] $search_reach]
  }
  if {$site eq ""} {
    error "no free site within reach of ($x, $y) for $name"
  }
  lassign $site distance place row_y orient r
  take_site $r $place [expr {$place + [$cell getWidth]}]
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  lappend placements [list $name $distance]
  return $inst
}

proc new_group {group x y} {
  global spare_kinds
  set cells {}
  foreach {kind master} $spare_kinds {
    lappend cells [place_spare ${group}_$kind $master $x $y]
  }
  return $cells
}

set groups {}

# The t4 set stands at the places where the all-layer edit of release 1.3
# put the pending change's cells, with a group of every kind beside it.
# Where a cell that the edit removed, or a wire, still takes a place, the
# spare goes to the nearest free sites.
set t4_file [file dirname [info script]]/spares/t4[expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "1ghz" ? "_1ghz" : ""}].txt
set t4_cells {}
if {$design eq "blic_lane"} {
  set table [open $t4_file]
  set sum_x 0
  set sum_y 0
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line name master x y orient
    set inst [place_spare spare_t4_$name $master $x $y 1]
    lappend t4_cells $inst
    if {[$inst getLocation] ne [list $x $y]} {
      puts "[$inst getName] placed at [$inst getLocation], not at its edit's place $x $y"
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  close $table
  set count [llength $t4_cells]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend groups [list spare_t4 t4 $x $y [concat $t4_cells [new_group spare_t4 $x $y]]]
}

set index 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y region
  set group [format spare_%02d $index]
  lappend groups [list $group $region $x $y [new_group $group $x $y]]
  incr index
}

# TIES
proc input_pins {cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list [lindex [$inst getLocation] 0] $iterm]
      }
    }
  }
  return [lsort -integer -index 0 $pins]
}

set tie_nets {}
set ties {}
foreach entry $groups {
  lassign $entry group region x y cells
  set pins [input_pins $cells]
  set count [expr {([llength $pins] + $tie_pins - 1) / $tie_pins}]
  for {set k 0} {$k < $count} {incr k} {
    set chunk [lrange $pins [expr {$k * $tie_pins}] [expr {($k + 1) * $tie_pins - 1}]]
    set name [expr {$count == 1 ? "${group}_tie" : "${group}_tie$k"}]
    set sum_x 0
    set sum_y 0
    foreach pin $chunk {
      lassign [[[lindex $pin 1] getInst] getLocation] px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set tie [place_spare $name $tie_master [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
    lappend ties [list $group $tie]
    set net [odb::dbNet_create $block [string map {_tie _low} $name]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $chunk {
      [lindex $pin 1] connect $net
    }
    lappend tie_nets [$net getName]
  }
}

# PLACEMENT CHECK
check_placement -verbose
set worst 0.0
foreach entry $placements {
  set worst [expr {max($worst, [microns [lindex $entry 1]])}]
}
puts [format "Spares placed: %d, largest distance from target %.2f um" [llength $placements] $worst]

# TIE NETS
# Only the tie nets are routed, up to M3, around the wires of the routed
# design, which stay exactly as they were.
route_held $tie_nets $spare_top_layer $reports/spares_drc.rpt

# A tie net that ends in a violation is routed again alone, with every
# other wire held, from its tie moved to the next free site.
set check_hook [hook_file held_route]
if {$check_hook eq ""} {
  error "the spare stage needs the router's check after a held route"
}
set held_check_only 1
source $check_hook
unset held_check_only
for {set round 1} {$round <= 3} {incr round} {
  set again {}
  foreach violation [check_violations $reports/spares_check_$round.rpt] {
    foreach name [lindex $violation 1] {
      if {$name in $tie_nets} {
        lappend again $name
      }
    }
  }
  set again [lsort -unique $again]
  if {[llength $again] == 0} break
  puts "Routed again, round $round: $again"
  foreach name $again {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        lassign [$tie getLocation] x y
        set site [nearest_site $x $y [[$tie getMaster] getWidth] $search_reach]
        if {$site eq ""} {
          error "no free site left for [$tie getName]"
        }
        lassign $site distance place row_y orient r
        take_site $r $place [expr {$place + [[$tie getMaster] getWidth]}]
        $tie setOrient $orient
        $tie setLocation $place $row_y
      }
    }
  }
  route_held $again $spare_top_layer $reports/spares_again_drc.rpt
}
source $check_hook

# REPORT
set report [open $reports/spares.txt w]
set area 0.0
foreach entry $groups {
  lassign $entry group region x y cells
  foreach inst $cells {
    lassign [$inst getLocation] px py
    puts $report [format "%s %s %s %s %.3f %.3f" $group $region [$inst getName] [[$inst getMaster] getName] \
      [microns $px] [microns $py]]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach entry $ties {
  lassign $entry group inst
  lassign [$inst getLocation] px py
  puts $report [format "%s tie %s %s %.3f %.3f" $group [$inst getName] [[$inst getMaster] getName] [microns $px] [microns $py]]
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $report
puts [format "Spare groups %d, cells %d, area %.2f um2" [llength $groups] [llength $placements] $area]

save_stage 9_spares
