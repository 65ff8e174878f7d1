source [file join [file dirname [info script]] .. .. flow settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

# NETLISTS AND VIEWS
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design blic

# PARASITICS
set parasitics none
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach instance $lanes {
    read_spef -path $instance $::env(LANE_SPEF)
  }
  set parasitics extracted
}

# Every driver with a load must carry parasitics once they are read. A
# driver whose net reaches nothing (an unread input port, a spare adder
# output) has no wire to extract, so it is counted apart.
proc net_loads {driver} {
  set port [get_ports -quiet $driver]
  if {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter direction==output]]
  return $loads
}

set unannotated 0
set unloaded 0
if {$parasitics eq "extracted"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $text]} {
      error "unparsed annotation report:\n$text"
    }
  }
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} {
      set listing 1
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    if {[net_loads $name] > 0} {
      incr unannotated
    } else {
      incr unloaded
    }
  }
}

# CLOCK TREE
# Before the tree is built a clock net carries thousands of clock pins, and
# propagating through it would time every flop behind one huge slew. Clocks
# stay ideal until both levels have a tree.
proc clock_loads {net_name} {
  return [llength [get_pins -quiet -of_objects [get_nets $net_name] -filter direction==input]]
}
set clock_loads [clock_loads clk]
foreach instance $lanes {
  set clock_loads [expr {max($clock_loads, [clock_loads $instance/clk])}]
}
set tree [expr {$clock_loads <= 32}]

# CONSTRAINTS
# The top's SDC derates only the top's own SRAM, so the lanes' SRAMs get the
# 10% of the lane's SDC here.
# The mode's constraints of the grade under check, named by its make rule.
# The SDC's helper gives a port delay its reference register only once the
# tree flag is set, and in a flat session it would average the lanes'
# registers in. The flag stays unset, so every delay is read without a
# reference and gets the top's own below.
read_sdc $::env(MODE_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

if {$tree} {
  set_propagated_clock [all_clocks]
}

# REGISTER CLOCKS
# Early and late arrival of the rising edge at every register of each clock,
# kept by level (the top or a lane instance).
proc clock_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
  }
  return [list $early $late]
}

proc level {name} {
  global lanes
  foreach instance $lanes {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set clocks {clk apb_pclk}
set level_arrivals [dict create]
if {$tree} {
  foreach clock $clocks {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      dict set level_arrivals $clock [level $name] $name [list $pin {*}[clock_arrival $pin $clock]]
    }
  }
}

# PORT REFERENCE
# Sign-off of the top counts every port delay from the register nearest the
# mean clock arrival (midway between early and late) of the top's own
# registers, with the lanes as macros.
set reference [dict create]
foreach clock $clocks {
  if {![dict exists $level_arrivals $clock top]} {
    continue
  }
  set midway [dict create]
  dict for {level members} [dict get $level_arrivals $clock] {
    dict for {name entry} $members {
      dict set midway $level $name [expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}]
    }
  }
  set top_mean [mean [dict values [dict get $midway top]]]
  set ranked {}
  dict for {name time} [dict get $midway top] {
    lappend ranked [list [expr {abs($time - $top_mean)}] $name]
  }
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set all [concat {*}[lmap level [dict keys $midway] {dict values [dict get $midway $level]}]]
  dict set reference $clock [dict create name $name pin [lindex [dict get $level_arrivals $clock top $name] 0] \
    arrival [dict get $midway top $name] top_mean $top_mean block_mean [mean $all]]
}

# Each delay is read without a reference and set once more with it, because
# the timer cannot safely replace a delay that has a reference pin. A port
# with delays on two clock edges would lose one on a plain re-issue, so it
# stops the check. REFERENCE_SHIFT_PS counts every delay from that much
# after its reference, for the refusal.
proc port_delays {file} {
  set delays {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {![string match set_*put_delay* $line]} {
      continue
    }
    if {![regexp {^(set_(?:in|out)put_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] ((?:-\S+ )*)(?:-reference_pin \[get_pins \{([^\}]+)\}\] )?\[get_ports \{([^\}]+)\}\]$} \
      $line -> command value clock options pin port]} {
      error "unparsed port delay: $line"
    }
    lappend delays [list $command $value $clock [string trim $options] $pin $port]
  }
  close $stream
  return $delays
}

if {[dict size $reference]} {
  write_sdc $out/constraints_read.sdc
  set delays [port_delays $out/constraints_read.sdc]
  set edges [dict create]
  foreach delay $delays {
    lassign $delay command value clock options pin port
    if {$pin ne ""} {
      error "$command on $port was read with the reference $pin"
    }
    if {![dict exists $reference $clock]} {
      error "$command on $port counts from $clock, which clocks no register of the top"
    }
    dict set edges "$command $port" "$clock [expr {"-clock_fall" in $options}]" 1
  }
  dict for {key clock_edges} $edges {
    if {[dict size $clock_edges] > 1} {
      error "$key counts from [dict size $clock_edges] clock edges"
    }
  }
  set shift [expr {[info exists ::env(REFERENCE_SHIFT_PS)] ? $::env(REFERENCE_SHIFT_PS) : 0.0}]
  foreach delay $delays {
    lassign $delay command value clock options pin port
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    set flags [lsearch -all -inline -not -exact $options -add_delay]
    $command $value -clock [get_clocks $clock] {*}$flags -reference_pin [dict get $reference $clock pin] [get_ports $port]
  }

  # The timer must hold the same delays, each once and from its reference.
  write_sdc $out/constraints.sdc
  set timed [port_delays $out/constraints.sdc]
  if {[llength $timed] != [llength $delays]} {
    error "[llength $delays] port delays were read and [llength $timed] are timed"
  }
  foreach delay $timed {
    lassign $delay command value clock options pin port
    if {$pin ne [dict get $reference $clock name]} {
      error "$command on $port counts from '$pin' and not from [dict get $reference $clock name]"
    }
  }
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_checks -path_delay max -through [get_pins u_lane*/*] -group_path_count 5 -digits 1 > $out/setup_lane_pins.rpt
report_checks -path_delay min -through [get_pins u_lane*/*] -group_path_count 5 -digits 1 > $out/hold_lane_pins.rpt

# RASTERIZER WINDOW
set rasterizer [get_ports {rast_data[*] rast_valid}]
set window [dict create]
foreach {side name} {max setup min hold} {
  set path [find_timing_paths -from $rasterizer -path_delay $side]
  dict set window $name [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  report_checks -from $rasterizer -path_delay $side -format full_clock_expanded -digits 1 > $out/rasterizer_$name.rpt
}

# PORT REGISTERS
# A register is a port register when a top port or a lane pin reaches its
# data input, or when its output reaches one. Its clock arrival is taken at
# its clock pin, late and rising.
proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  return [get_pins -quiet [get_full_name $inst]/CLK]
}

# Each register is kept with the buses that reach it or that it reaches, so
# that the spread can be broken down by edge and by lane.
set registers [dict create]

proc add_register {clock pin bus} {
  global registers
  set name [get_full_name $pin]
  if {![dict exists $registers $clock $name]} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict set registers $clock $name [list $pin $master {}]
  }
  set entry [dict get $registers $clock $name]
  if {$bus ni [lindex $entry 2]} {
    dict set registers $clock $name [lreplace $entry 2 2 [concat [lindex $entry 2] [list $bus]]]
  }
}

proc capture_registers {clock sources bus} {
  foreach pin [get_fanout -from $sources -endpoints_only] {
    foreach clock_pin [clock_pin $pin] {
      add_register $clock $clock_pin $bus
    }
  }
}

proc launch_registers {clock sinks bus} {
  foreach pin [get_fanin -to $sinks -startpoints_only] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      add_register $clock $pin $bus
    }
  }
}

# Ports and pins are taken a bus at a time.
proc buses {objects} {
  set found [dict create]
  foreach object $objects {
    dict lappend found [regsub {\[\d+\]$} [get_full_name $object] {}] $object
  }
  return $found
}

# TOP PORTS
foreach {clock inputs outputs} {
  clk {rast_data* rast_valid link_ready} {rast_ready link_data* link_valid link_frame_end}
  apb_pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
} {
  dict for {bus ports} [buses [get_ports $inputs]] {
    capture_registers $clock $ports $bus
  }
  dict for {bus ports} [buses [get_ports $outputs]] {
    launch_registers $clock $ports $bus
  }
}

# LANE PINS
foreach instance $lanes {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {![regexp {/(clk|rst_n|scan_.*)$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  dict for {bus members} [buses $pins] {
    capture_registers clk $members $bus
    launch_registers clk $members $bus
  }
}

# ARRIVALS
set arrivals [open $out/port_arrivals.txt w]
set result [open $out/result.txt w]
puts $result "corner $corner"
puts $result "mode $mode"
puts $result "parasitics $parasitics"
puts $result "unannotated_drivers $unannotated"
puts $result "unloaded_drivers $unloaded"
puts $result "clock_tree $tree"
puts $result "clock_port_loads $clock_loads"
puts $result "setup_ps [format %.1f $setup]"
puts $result "hold_ps [format %.1f $hold]"
puts $result "rasterizer_setup_ps [dict get $window setup]"
puts $result "rasterizer_hold_ps [dict get $window hold]"
if {[dict size $reference]} {
  puts $result "reference_shift_ps [format %.1f $shift]"
}
dict for {clock entry} $reference {
  puts $result "${clock}_reference [dict get $entry name]"
  foreach key {arrival top_mean block_mean} {
    puts $result "${clock}_reference_${key}_ps [format %.1f [dict get $entry $key]]"
  }
}
# Each level's mean late arrival, which the port-register check holds that
# level's budgets to.
dict for {clock levels} $level_arrivals {
  dict for {level members} $levels {
    puts $result "${clock}_${level}_registers [dict size $members]"
    puts $result "${clock}_${level}_mean_arrival_ps [format %.1f [mean [lmap entry [dict values $members] {lindex $entry 2}]]]"
  }
}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set values {}
  if {[dict exists $registers $clock]} {
    foreach name [lsort [dict keys [dict get $registers $clock]]] {
      lassign [dict get $registers $clock $name] pin master sources
      set arrival [lindex [clock_arrival $pin $clock] 1]
      lappend values $arrival
      puts $arrivals "$clock [format %.1f $arrival] $name $master [join $sources]"
    }
  }
  set count [llength $values]
  set mean [expr {$count ? [tcl::mathop::+ {*}$values] / $count : 0.0}]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  puts $result "${clock}_period_ps [format %.1f $period]"
  puts $result "${clock}_port_registers $count"
  puts $result "${clock}_mean_arrival_ps [format %.1f $mean]"
  puts $result "${clock}_max_offset_ps [format %.1f $spread]"
}
close $arrivals
close $result
