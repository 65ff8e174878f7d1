# CHECK AFTER A HELD ROUTE
# The router's own end count is read with the held copies still loaded,
# where each copied via lies on its original and counts as a cut short. The
# design is therefore checked again once the copies are gone. An edit that
# cuts branches off routed nets may leave dead ends where the cut stops
# below a held layer; they are allowed where held_dead_ends is set, and the
# edit then proves its nets whole itself.
proc check_violations {report} {
  detailed_route -check_only -output_drc $report
  set found {}
  set type ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*\S)} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
      lappend found [list $type $nets]
    }
  }
  close $file
  return $found
}

if {![info exists held_check_only]} {
  set violations [check_violations $reports/held_route_check.rpt]
  set dead_ends 0
  set other 0
  foreach violation $violations {
    if {[lindex $violation 0] eq "DeadEnd"} {
      incr dead_ends
    } else {
      incr other
    }
  }
  puts "Violations after the held route: $other, dead ends: $dead_ends"
  if {[info exists held_dead_ends] && $held_dead_ends} {
    if {$other > 0} {
      error "held route left $other violations"
    }
  } else {
    set faults [check_wiring -verbose]
    if {$other + $dead_ends > 0 || $faults > 0} {
      error "held route left [expr {$other + $dead_ends}] violations and $faults wiring faults"
    }
  }
}
