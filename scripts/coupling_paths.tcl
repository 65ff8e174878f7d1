source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set check $::env(CHECK)
set delay [dict get {setup max hold min} $check]

# NETLIST AND VIEWS
set libs [corner_libs $corner]
if {$::env(BLOCK_LIB) ne ""} {
  lappend libs $::env(BLOCK_LIB)
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# PARASITICS AND CONSTRAINTS
# The SDC counts port delays from the mean clock arrival of the built tree,
# so the flag must be set before it is read.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATH RECORDS
# The extraction leaves pin loads out, so each net's pin capacitance, port
# loads included, is written beside the paths.
set path_nets [dict create]

# The launch is the time on the path report's line before the first point:
# the input external delay at a port, which leaves the port's drive to the
# first stage, and the clock pin at a register.
proc launch_time {path_end first_pin} {
  with_output_to_variable text {sta::report_path_end $path_end}
  set last ""
  foreach line [split $text \n] {
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]?\s*(\S+)} $line -> time description]} {
      continue
    }
    if {$description eq $first_pin && $last ne ""} {
      return $last
    }
    set last $time
  }
  error "the report of the path to [get_full_name [get_property $path_end endpoint]] has no line before $first_pin"
}

proc write_path {file path_end} {
  global path_nets
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set points [get_property $path_end points]
  puts $file "path [format %.2f $slack] $start $end"
  puts $file "launch [launch_time $path_end [get_full_name [get_property [lindex $points 0] pin]]]"
  foreach point $points {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    if {$net ne ""} {
      dict set path_nets $net_name $net
    }
    puts $file "point [get_full_name $pin] $net_name [format %.2f [get_property $point arrival]]"
  }
}

set out [open $::env(OUT) w]
puts $out "design $::env(DESIGN)"
puts $out "corner $corner"
puts $out "check $check"

# WORST PATHS
# Each path group gives its worst paths, one to an endpoint, and the worst
# of all groups are kept.
set limit $::env(PATHS)
set path_ends [find_timing_paths -path_delay $delay -group_path_count $limit -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$limit - 1}]]
puts $out "paths [llength $path_ends]"
foreach path_end $path_ends {
  write_path $out $path_end
}

# LISTED NETS
# Each listed net gets the worst path through it. A clock net carries no
# data path, so it is marked as a clock, and any other net without a path
# as untimed.
if {$::env(NETS) ne ""} {
  set list [open $::env(NETS)]
  set lines [split [string trim [read $list]] \n]
  close $list
  puts $out "nets [llength $lines]"
  foreach line $lines {
    set name [lindex $line 0]
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
      error "listed net $name is not in the netlist"
    }
    dict set path_nets [get_full_name $net] $net
    set worst [lindex [find_timing_paths -path_delay $delay -through $net -sort_by_slack] 0]
    if {$worst ne ""} {
      puts $out "net $name path"
      write_path $out $worst
      continue
    }
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
    }
    puts $out "net $name [expr {$clock ? "clock" : "untimed"}]"
  }
}

# RASTERIZER RULE
# Every net from the rasterizer's inputs to the registers that they reach,
# and every net in front of its output, is written with the worst path
# through it, whichever its ends. Each endpoint of the inputs and each
# output also gets its own worst path.
proc write_worst {file kind side name path_ends} {
  set worst [lindex $path_ends 0]
  if {$worst eq ""} {
    puts $file "$kind $side $name untimed"
    return
  }
  puts $file "$kind $side $name path"
  write_path $file $worst
}

if {$::env(RULE_INPUTS) ne ""} {
  set inputs [get_ports $::env(RULE_INPUTS)]
  set outputs [get_ports $::env(RULE_OUTPUTS)]
  set endpoints [get_fanout -from $inputs -endpoints_only -flat]
  puts $out "rule_inputs [llength $endpoints]"
  puts $out "rule_outputs [llength $outputs]"

  # ENDPOINTS
  foreach pin $endpoints {
    set path_ends [find_timing_paths -path_delay $delay -from $inputs -to $pin]
    write_worst $out rule_endpoint input [get_full_name $pin] $path_ends
  }
  foreach port $outputs {
    set path_ends [find_timing_paths -path_delay $delay -to $port]
    write_worst $out rule_endpoint output [get_full_name $port] $path_ends
  }

  # NETS
  set forward [dict create]
  foreach pin [get_fanout -from $inputs -flat] {
    dict set forward [get_full_name $pin] 1
  }
  set rule_nets [dict create]
  foreach pin [get_fanin -to $endpoints -flat] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $forward [get_full_name $pin]]} {
      dict set rule_nets [get_full_name $net] [list input $net]
    }
  }
  foreach pin [get_fanin -to $outputs -flat] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![sta::is_clock $pin]} {
      dict set rule_nets [get_full_name $net] [list output $net]
    }
  }
  puts $out "rule_nets [dict size $rule_nets]"
  dict for {name entry} $rule_nets {
    lassign $entry side net
    dict set path_nets $name $net
    write_worst $out rule_net $side $name [find_timing_paths -path_delay $delay -through $net]
  }
}

# PIN LOADS
set scene [sta::cmd_scene]
dict for {name net} $path_nets {
  puts $out "load $name [format %.4f [sta::capacitance_sta_ui [$net pin_capacitance $scene $delay]]]"
}

puts $out "end"
close $out
