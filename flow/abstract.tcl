source [file dirname [info script]]/common.tcl

read_libraries $::env(CORNER)
read_db $::env(SOURCE_DB)

# ROUTED TIMING
# The SDC finds the mean clock arrival on the extracted wires, and the SPEF
# is read once more after it because its loads replace what was annotated.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PIN REGISTERS
# Registers that take a lane input or drive a lane output, as the port clock
# check gathers them, and their mean late rising clock arrival.
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> arrival]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return $arrival
}

set data_inputs {}
foreach port [get_ports -filter direction==input] {
  if {![regexp {^(clk|rst_n|scan_.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set pin_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  foreach clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK] {
    dict set pin_registers [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to [get_ports {pix_credit code_* sts_*}] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    dict set pin_registers [get_full_name $pin] $pin
  }
}
set arrivals [lmap pin [dict values $pin_registers] {clock_arrival $pin}]
set pin_latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "Pin registers: %d, mean clock arrival %.1f ps" [llength $arrivals] $pin_latency]

# VIEWS
set corner $::env(CORNER)
set view $results/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# The top's tree balances the lane at the middle of the view's shortest and
# longest clock path, the mean of all its registers. Both tables are shifted
# so that their middle at a sharp edge is the pin registers' mean instead,
# and the pin registers then meet the top's own port registers.
set file [open $view]
set lines [split [read $file] \n]
close $file

# Line numbers of the values in the clock pin's clock tree path tables.
proc tree_path_values {lines} {
  set found {}
  set clock_pin 0
  set tree_path 0
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> name]} {
      set clock_pin [expr {$name eq "clk"}]
      set tree_path 0
    }
    if {[regexp {timing_type : (\w+)} $line -> type]} {
      set tree_path [expr {$clock_pin && [string match *_clock_tree_path $type]}]
    }
    if {$tree_path && [regexp {^\s*values\("} $line]} {
      lappend found $index
    }
    incr index
  }
  return $found
}

set value_lines [tree_path_values $lines]
if {[llength $value_lines] != 4} {
  error "expected four clock tree path tables on clk in $view, found [llength $value_lines]"
}
set firsts [lmap index $value_lines {
  regexp {values\("([^,"]*)} [lindex $lines $index] -> first
  set first
}]
set middle [expr {[tcl::mathop::+ {*}$firsts] / 4.0}]
set shift [expr {$pin_latency - $middle}]
puts [format "Clock tree paths of the view shifted by %+.1f ps, from a middle of %.1f ps" $shift $middle]

foreach index $value_lines {
  regexp {^(\s*values\(")([^"]*)("\).*)$} [lindex $lines $index] -> head values tail
  set values [join [lmap value [split $values ,] {format %.2f [expr {$value + $shift}]}] ,]
  lset lines $index "$head$values$tail"
}
set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
