source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner $::env(CORNER)
set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(VIEW)

# CHIP STAND-IN
# One copy of the block whose clock pins are driven by the cell that drives
# them in sign-off, so that the pin's edge is the one that sign-off's latency
# was measured with.
set clocks {clk apb_pclk}
set netlist [open $out/chip.v w]
puts $netlist "module chip ([join $clocks {, }]);"
foreach clock $clocks {
  puts $netlist "  input $clock;"
}
puts $netlist "  $design u_block ([join [lmap clock $clocks {format .%s(%s) $clock $clock}] {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $out/chip.v
link_design chip
foreach clock $clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(DRIVER) -pin Y [all_inputs]

# LATENCY
# The block's clock tree path tables are added to the arrival at its pin.
proc rising_latency {text clock} {
  set state clock
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$state eq "clock" && $line eq "Clock $clock"} {
      set state edge
    } elseif {$state eq "edge" && $line eq "rise -> rise"} {
      set state sum
    } elseif {$state eq "sum" && [regexp {^(\S+)\s+(\S+) latency$} $line -> early late]} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "unparsed latency of $clock: $line"
      }
      return [list $early $late]
    }
  }
  error "no rising latency of $clock in:\n$text"
}

sta::redirect_string_begin
report_clock_latency -digits 3
set at_pin [sta::redirect_string_end]
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set inside [sta::redirect_string_end]

set result [open $out/result.txt w]
puts $result "corner $corner"
foreach clock $clocks {
  lassign [rising_latency $at_pin $clock] pin_early pin_late
  lassign [rising_latency $inside $clock] early late
  puts $result "${clock}_pin_ps [format %.3f [expr {($pin_early + $pin_late) / 2}]]"
  puts $result "${clock}_min_ps $early"
  puts $result "${clock}_max_ps $late"
}
close $result
