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

proc write_path {file path_end} {
  global path_nets
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $file "path [format %.2f $slack] $start $end"
  foreach point [get_property $path_end points] {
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

# PIN LOADS
set scene [sta::cmd_scene]
dict for {name net} $path_nets {
  puts $out "load $name [format %.4f [sta::capacitance_sta_ui [$net pin_capacitance $scene $delay]]]"
}

puts $out "end"
close $out
