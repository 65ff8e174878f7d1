# MACRO LEGALITY
# Macros keep N, FN, S or FS (ASAP7's tracks allow no quarter turn), lie on
# the manufacturing grid inside the core, and overlap no other macro.
set block [ord::get_db_block]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name is off the manufacturing grid at $x $y"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $faults] > 0} {
  error "illegal macros:\n[join $faults \n]"
}
puts "Macros legal: [expr {[llength $boxes] / 2}]"
