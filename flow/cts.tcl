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

# LEAF CLOCK GATES
# A gate drives its registers directly where a size of it can carry their
# load within the slew aim. It then runs ahead of its registers only by its
# own delay, so a gate whose enable comes from a port and its registers
# straddle the mean arrival with no latency asked for. The load is the
# registers' clock pins and a wire as long as the pins' span.
proc gated_load {net} {
  global clock_gate_wire_cap
  set xs {}
  set ys {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set lib_pin [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
      set pins [expr {$pins + [get_property [lindex $lib_pin 0] capacitance]}]
    }
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {$pins + $clock_gate_wire_cap * $span}]
}

set leaf_gates {}
foreach inst [insts_of ICG*] {
  set name [$inst getName]
  set load [gated_load [[$inst findITerm GCLK] getNet]]
  set chosen {}
  foreach {limit master} $clock_gate_sizes {
    if {$load <= $limit} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  lappend leaf_gates $name
}
puts "Clock gates driving their registers directly: [llength $leaf_gates]"

# CAPTURE REGISTER CLOCK
# Most registers take the clock through a leaf gate, whose delay grows more
# from FF to SS than the tree's, and the mean arrival that port delays count
# from follows them. Where a level names a buffer, the free-running capture
# registers take the clock through such buffers, in groups by height, and
# the tree treats the buffers as it does the leaf gates.
if {$level(capture_clock_buffer) ne ""} {
  set captured {}
  foreach inst [$block getInsts] {
    foreach pattern $level(capture_registers) {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend captured [list $y $x $inst]
        break
      }
    }
  }
  set captured [lsort -real -index 0 $captured]
  set feed [[[lindex $captured 0 2] findITerm CLK] getNet]
  set master [[ord::get_db] findMaster $level(capture_clock_buffer)]
  # Groups are as even as the count allows, so that each buffer drives
  # about the same load.
  set count [llength $captured]
  set groups [expr {($count + $level(capture_clock_group) - 1) / $level(capture_clock_group)}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $captured [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set net [odb::dbNet_create $block capture_clock_$group]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master capture_clock_buffer_$group]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member y x inst
      set pin [$inst findITerm CLK]
      if {[$pin getNet] ne $feed} {
        error "[$inst getName] is clocked from [[$pin getNet] getName], not [$feed getName]"
      }
      $pin disconnect
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend leaf_gates capture_clock_buffer_$group
  }
  global_connect
  puts "Capture registers clocked through $group buffers of $level(capture_clock_buffer)"
}

if {[llength $leaf_gates] > 0} {
  detailed_placement
}
set leaf_cells [get_cells -quiet $leaf_gates]
if {[llength $leaf_cells] != [llength $leaf_gates]} {
  error "found [llength $leaf_cells] of [llength $leaf_gates] leaf clock gates"
}

# TREE
# The tree builder's own options (leaf gates, slew aim, port lag built as
# skew) are set in its hook.
set hook [hook_file clock_tree]
if {$hook eq ""} {
  error "the clock tree stage has no hook"
}
if {[llength $level(repair_dont_use)] > 0} {
  unset_dont_use $level(repair_dont_use)
}
source $hook
if {[llength $level(repair_dont_use)] > 0} {
  set_dont_use $level(repair_dont_use)
}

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
  global clock_buffers clock_root_buffers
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
    if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffers]} {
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
set port_setup_clocks [widen_port_setup]
repair_timing -setup -setup_margin $level(setup_margin)
restore_port_setup $port_setup_clocks
set port_clocks [widen_port_hold]
repair_timing -hold -hold_margin $tree_hold_margin
restore_port_hold $port_clocks
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_timing cts $repair_corners

save_stage 5_cts
