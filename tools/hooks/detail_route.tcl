# MARKERS AND OPENS
# finish_route mends what markers the route left, and check_wiring then
# traces every net by metal alone. A net that is not whole stops the stage.
set markers [finish_route]
puts "Markers left after the route: $markers"
set faults [check_wiring -verbose]
if {$faults > 0} {
  error "check_wiring found $faults faults in the routed wires"
}
