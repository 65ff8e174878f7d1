source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set design $::env(DESIGN)

# NETLIST AND VIEWS
set libs [corner_libs $corner]
if {$::env(BLOCK_LIB) ne ""} {
  lappend libs $::env(BLOCK_LIB)
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# PARASITICS AND CONSTRAINTS
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GROUPS
# Each group is a name and the options that select its paths.
proc data_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern/D]
  }
  return $pins
}

set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|apb_pclk)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
if {$design eq "blic_lane"} {
  set groups [list \
    sram_to_template [list -from [get_cells u_row*.u_ram] -to [data_pins u_template.entry*]] \
    state_loop [list -to [data_pins [dict get $lane(loops) state]]] \
    code_loop [list -to [data_pins [dict get $lane(loops) code]]] \
    inputs [list -from $data_inputs] \
    outputs [list -to [all_outputs]] \
    all {}]
} else {
  set groups [list \
    rast_inputs [list -from [get_ports {rast_data[*] rast_valid}]] \
    rast_ready [list -to [get_ports rast_ready]] \
    link_ready [list -from [get_ports link_ready]] \
    link_outputs [list -to [get_ports {link_data[*] link_valid link_frame_end}]] \
    into_lanes [list -to [get_pins {u_lane*/pix_* u_lane*/ctl_* u_lane*/code_hold}]] \
    out_of_lanes [list -from [get_pins {u_lane*/code_* u_lane*/sts_* u_lane*/pix_credit}]] \
    all {}]
}

set out [open $::env(OUT) w]
foreach {name options} $groups {
  foreach check {setup hold} delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay {*}$options -sort_by_slack] 0]
    if {$path eq ""} {
      error "no $check path in group $name"
    }
    puts $out [format "%s %s %s %.1f %s %s" $name $check $corner [expr {[get_property $path slack] * 1.0}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
