# CHECK AFTER A HELD ROUTE
# The router's own end count is read with the held copies still loaded,
# where each copied via lies on its original and counts as a cut short. The
# design is therefore checked again once the copies are gone.
set held_check $reports/held_route_check.rpt
detailed_route -check_only -output_drc $held_check
set violations 0
set file [open $held_check]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
puts "Violations after the held route: $violations"
set faults [check_wiring -verbose]
if {$violations > 0 || $faults > 0} {
  error "held route left $violations violations and $faults wiring faults"
}
