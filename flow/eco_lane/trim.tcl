# BRANCH TRIM
# Cuts the branch of a routed net that led to pins it has lost. Shapes on
# M1 to M3 and their vias are taken off from the lost end back to the first
# junction, and nothing above M3, or under a via up to M4, goes. The wire is
# then written again from the shapes that stay, each as it was drawn. The
# least cut takes off only what touches the lost pins, which leaves a stub
# but no new line end.
proc wire_shapes {net} {
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [list via [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box $via [$shape getViaXY]]
    } else {
      lappend found [list segment [[$shape getTechLayer] getName] $box [$shape getTechLayer] [$shapes isPatch]]
    }
  }
  return $found
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc shapes_join {a b} {
  lassign $a a_kind a_layers a_box
  lassign $b b_kind b_layers b_box
  if {$a_kind eq "via" && $b_kind eq "via"} {
    return 0
  }
  set common 0
  foreach layer $a_layers {
    if {$layer in $b_layers} {
      set common 1
    }
  }
  return [expr {$common && [boxes_touch $a_box $b_box]}]
}

proc low_shape {entry} {
  lassign $entry kind layers
  foreach layer $layers {
    if {$layer ni {M1 M2 M3}} {
      return 0
    }
  }
  return 1
}

# Pin shapes as layer and box, in the block's coordinates.
proc pin_shapes {iterm} {
  set found {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} continue
      set rect [$box getBox]
      $transform apply $rect
      lappend found [list [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  return $found
}

proc net_pin_shapes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    lappend found {*}[pin_shapes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $found
}

proc touches_pin {entry pins} {
  foreach pin $pins {
    lassign $pin layer box
    if {$layer in [lindex $entry 1] && [boxes_touch $box [lindex $entry 2]]} {
      return 1
    }
  }
  return 0
}

# Groups of joined shapes that hold a fixed shape.
proc fixed_groups {count} {
  upvar alive alive neighbours neighbours fixed fixed
  set seen [dict create]
  set groups 0
  for {set i 0} {$i < $count} {incr i} {
    if {!$alive($i) || !$fixed($i) || [dict exists $seen $i]} continue
    incr groups
    set stack [list $i]
    dict set seen $i 1
    while {[llength $stack] > 0} {
      set k [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach j $neighbours($k) {
        if {$alive($j) && ![dict exists $seen $j]} {
          dict set seen $j 1
          lappend stack $j
        }
      }
    }
  }
  return $groups
}

proc trim_net {net lost_pins {dry 0} {least 0}} {
  set shapes [wire_shapes $net]
  set count [llength $shapes]
  set kept [net_pin_shapes $net]
  for {set i 0} {$i < $count} {incr i} {
    set alive($i) 1
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[shapes_join [lindex $shapes $i] [lindex $shapes $j]]} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }

  # A shape stays where it reaches a pin that the net keeps, where it is
  # not on M1 to M3, or where it carries a via up to M4.
  for {set i 0} {$i < $count} {incr i} {
    set entry [lindex $shapes $i]
    set fixed($i) [expr {![low_shape $entry]}]
    foreach j $neighbours($i) {
      if {![low_shape [lindex $shapes $j]]} {
        set fixed($i) 1
      }
    }
    if {[touches_pin $entry $kept]} {
      set fixed($i) 1
    }
  }

  # From the lost pins inwards, a shape goes wherever the fixed shapes stay
  # as joined as they were without it, until no more can go.
  set groups [fixed_groups $count]
  set region {}
  for {set i 0} {$i < $count} {incr i} {
    if {[touches_pin [lindex $shapes $i] $lost_pins]} {
      lappend region $i
    }
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach i $region {
      if {!$alive($i) || $fixed($i)} continue
      set alive($i) 0
      if {[fixed_groups $count] > $groups} {
        set alive($i) 1
        continue
      }
      incr removed
      set changed 1
      if {$least} continue
      foreach j $neighbours($i) {
        if {$j ni $region && !$fixed($j)} {
          lappend region $j
        }
      }
    }
  }

  # Fixed shapes that the cut leaves hanging by one end.
  set stubs 0
  for {set i 0} {$i < $count} {incr i} {
    if {!$alive($i) || !$fixed($i)} continue
    set before 0
    set after 0
    foreach j $neighbours($i) {
      incr before
      incr after $alive($j)
    }
    if {$after < $before && $after <= 1} {
      incr stubs
    }
  }
  if {$dry} {
    return $stubs
  }

  for {set i 0} {$i < $count} {incr i} {
    if {$alive($i) && [touches_pin [lindex $shapes $i] $lost_pins]} {
      error "[$net getName] still reaches a pin that it lost"
    }
  }

  set stay {}
  for {set i 0} {$i < $count} {incr i} {
    if {$alive($i)} {
      lappend stay [lindex $shapes $i]
    }
  }
  write_wire $net $stay
  return [list $removed $stubs]
}

# Segments of the layer's own width become paths with the usual extension,
# and every other rectangle a patch at its centre.
proc write_wire {net shapes} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $shapes {
    lassign $entry kind layers box object extra
    lassign $box x1 y1 x2 y2
    if {$kind eq "via"} {
      lassign $extra x y
      set bottom [[ord::get_db_tech] findLayer [lindex $layers 0]]
      $encoder newPath $bottom ROUTED
      $encoder addPoint $x $y
      if {[string match *dbTechVia* $object]} {
        $encoder addTechVia $object
      } else {
        $encoder addVia $object
      }
      continue
    }
    set width [$object getWidth]
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    $encoder newPath $object ROUTED
    if {!$extra && $dy == $width && $dx > $width} {
      set y [expr {($y1 + $y2) / 2}]
      $encoder addPoint [expr {$x1 + $width / 2}] $y
      $encoder addPoint [expr {$x2 - $width / 2}] $y
    } elseif {!$extra && $dx == $width && $dy > $width} {
      set x [expr {($x1 + $x2) / 2}]
      $encoder addPoint $x [expr {$y1 + $width / 2}]
      $encoder addPoint $x [expr {$y2 - $width / 2}]
    } else {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      $encoder addPoint $x $y
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
  }
  $encoder end
}

# WHOLE NETS
# Every pin of the net touches its wire, and the wire and pins are one
# piece. A pin joins the shapes that touch it.
proc net_whole {net} {
  set shapes [wire_shapes $net]
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $shapes] == 0} {
    return [expr {[llength $terms] <= 1}]
  }
  set nodes [llength $shapes]
  for {set i 0} {$i < $nodes + [llength $terms]} {incr i} {
    set group($i) $i
  }
  proc root {i} {
    upvar group group
    while {$group($i) != $i} {
      set i $group($i)
    }
    return $i
  }
  for {set i 0} {$i < $nodes} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $nodes} {incr j} {
      if {[shapes_join [lindex $shapes $i] [lindex $shapes $j]]} {
        set group([root $i]) [root $j]
      }
    }
  }
  set k $nodes
  foreach term $terms {
    if {[string match *dbITerm* $term]} {
      set pins [pin_shapes $term]
      set label "[[$term getInst] getName]/[[$term getMTerm] getName]"
    } else {
      set pins {}
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
      set label [$term getName]
    }
    set reached 0
    for {set i 0} {$i < $nodes} {incr i} {
      if {[touches_pin [lindex $shapes $i] $pins]} {
        set group([root $i]) [root $k]
        set reached 1
      }
    }
    if {!$reached} {
      puts "[$net getName]: $label not reached"
      return 0
    }
    incr k
  }
  set roots {}
  for {set i 0} {$i < $k} {incr i} {
    lappend roots [root $i]
  }
  if {[llength [lsort -unique $roots]] > 1} {
    puts "[$net getName]: wire and pins in [llength [lsort -unique $roots]] pieces"
    return 0
  }
  return 1
}

# BRANCH MERGE
# The net's wire becomes its old wire, as it was encoded, followed by the
# routed branch less any shape that repeats an old one, since the router may
# draw its branch along the held copy of the old wire.
proc merge_branch {net holder} {
  set old [dict create]
  foreach entry [wire_shapes $holder] {
    dict set old [lrange $entry 0 2] 1
  }
  set added {}
  foreach entry [wire_shapes $net] {
    if {![dict exists $old [lrange $entry 0 2]]} {
      lappend added $entry
    }
  }
  set block [ord::get_db_block]
  set branch [odb::dbNet_create $block [$net getName]_branch]
  write_wire $branch $added
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $wire append [$holder getWire]
  $wire append [$branch getWire]
  odb::dbNet_destroy $branch
  return [llength $added]
}
