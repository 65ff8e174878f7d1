# NEW REGISTERS
# A register of the new netlist that the base lacks becomes the scan flop of
# its drive and threshold, hangs on the nearest leaf of the clock tree that
# its clock gate already drives, and joins the chain behind the nearest scan
# flop. No clock gate is added, so a register that would need a new one
# stops the edit.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_leaves {net} {
  set leaves {}
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [[[$iterm getInst] getMaster] getName]
    if {[is_register $cell]} {
      set has_register 1
    } elseif {[cell_function $cell] eq "BUF"} {
      foreach output [output_nets [$iterm getInst]] {
        lappend leaves {*}[clock_leaves $output]
      }
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

proc nearest_driven {nets location} {
  set best ""
  set best_distance ""
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set here [[$driver getInst] getLocation]
    set gap [distance $here $location]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

proc add_register {name} {
  global new_master eco_cells
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $new_master($name) -> drive vt]} {
    error "new register $name is a $new_master($name), which has no scan twin"
  }
  set flop [odb::dbInst_create [ord::get_db_block] [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend eco_cells $flop
}

# Registers are connected once all of them stand, because one new register
# may feed another.
proc connect_register {name} {
  global new_pins eco_cells
  set block [ord::get_db_block]
  set flop [$block findInst $name]
  array set pin_net $new_pins($name)
  set touched {}

  # DATA AND PLACE
  set data [layout_net $pin_net(D)]
  [$flop findITerm D] connect $data
  set driver [$data getFirstOutput]
  set location [expr {$driver eq "NULL" ? [list 0 0] : [[$driver getInst] getLocation]}]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  lappend touched [$data getName]

  # CLOCK LEAF
  set eco_count [llength $eco_cells]
  set root [layout_net $pin_net(CLK)]
  if {[llength $eco_cells] > $eco_count} {
    error "the clock of $name needs a clock gate that the base lacks"
  }
  set leaf [nearest_driven [clock_leaves $root] $location]
  if {$leaf eq ""} {
    error "no clock leaf under [$root getName] for $name"
  }
  [$flop findITerm CLK] connect $leaf

  # SCAN CHAIN
  set nearest ""
  set nearest_distance ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} continue
    if {[flop_clock $inst] ne [flop_clock $flop]} continue
    set gap [distance [$inst getLocation] $location]
    if {$nearest_distance eq "" || $gap < $nearest_distance} {
      set nearest $inst
      set nearest_distance $gap
    }
  }
  if {$nearest eq ""} {
    error "no scan flop on the clock of $name"
  }
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set previous [[$nearest findITerm QN] getNet]
  set scan_out [odb::dbNet_create $block [eco_name net]]
  [$flop findITerm QN] connect $scan_out
  foreach successor [scan_successors $previous] {
    lappend touched [[$successor getNet] getName]
    $successor disconnect
    $successor connect $scan_out
  }
  [$flop findITerm SI] connect $previous
  lappend touched [$previous getName] [$scan_out getName]
  puts "$name on [$leaf getName], in the chain behind [$nearest getName]"
  return $touched
}
