source [file dirname [info script]]/common.tcl

open_stage $::env(SOURCE_DB) $repair_corners
set_wire_rc -clock -layer $clock_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the clock net here and
# join the nearest register leaf once the tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend sram_pins $pin
  $pin disconnect
}
puts "SRAM clock pins held off the tree: [llength $sram_pins]"

# PORT CLOCK GATES
# A clock gate whose enable comes from a port or a lane pin is timed as a
# port register, and the tree balances only its registers, so the gate sees
# the clock a gate and a buffer (about 65 ps at SS) ahead of them. Its
# registers are built half that late instead, so that the gate and they
# straddle the mean arrival.
set port_sources {}
foreach port [get_ports -filter direction==input] {
  if {![regexp {^(clk|apb_pclk|rst_n|apb_presetn|scan_.*)$} [get_full_name $port]]} {
    lappend port_sources $port
  }
}
foreach lane_pin [get_pins -quiet u_lane*/*] {
  if {[get_property $lane_pin direction] eq "output"} {
    lappend port_sources $lane_pin
  }
}
set port_gates {}
foreach pin [get_fanout -from $port_sources -endpoints_only] {
  set inst [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend port_gates [get_full_name $inst]
  }
}
set port_gates [lsort -unique $port_gates]
puts "Clock gates with port enables: [llength $port_gates]"

set gated_clocks {}
foreach name $port_gates {
  set gated_net [get_nets -of_objects [get_pins $name/GCLK]]
  lappend gated_clocks {*}[get_pins -of_objects $gated_net -filter direction==input]
}
if {[llength $gated_clocks] > 0} {
  set_clock_latency $port_gate_lag $gated_clocks
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster -latency_as_skew

# SRAMS ON REGISTER LEAVES
# A leaf qualifies when it drives flops and its buffers lead back to the
# clock port through no clock gate, so that an SRAM never takes a gated
# clock.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match SDF* $name] || [string match DFF* $name])} {
      return 1
    }
  }
  return 0
}

proc free_running {net} {
  global clock_buffers clock_root_buffer
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [drives_registers $net] && [free_running $net]} {
    lappend leaves $inst $net
  }
}
if {[llength $leaves] == 0} {
  error "the tree has no free-running register leaves"
}
# An SRAM clock pin loads about as much as twenty flops, so each SRAM gets
# a buffer of its own beside the nearest such leaf, fed from the same net.
set index 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach {buffer net} $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk by %s from %s, %.1f um from the leaf" \
    [[$pin getInst] getName] [$buffer getName] [$feed getName] [microns $best_distance]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $setup_margin
set port_clocks [widen_port_hold]
repair_timing -hold -hold_margin $tree_hold_margin
restore_port_hold $port_clocks
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_timing cts $repair_corners

save_stage 5_cts
