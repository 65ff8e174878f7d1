source flow/common.tcl

# STAGE
if {![info exists ::env(SPEF)]} {
  error "SPEF names no parasitics file"
}
set corners $::env(CORNER)
foreach corner {SS FF} {
  if {$corner ni $corners} {
    error "CORNER must name SS for setup and FF for hold, not \"$corners\""
  }
}
set ::clock_tree_built 1
open_stage $::env(SOURCE_DB) $corners
set_propagated_clock [all_clocks]
set setup_scene [sta::find_scene SS]
set hold_scene [sta::find_scene FF]
set margin $level(setup_margin)

# SCAN FLOPS
set scan_flops {}
set upsized {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend scan_flops [$inst getName]
    if {$drive > 1} {
      lappend upsized [list [$inst getName] $drive $vt]
    }
  }
}
if {[llength $scan_flops] == 0} {
  error "no scan flops (SDFHx*) in $::env(SOURCE_DB)"
}
set upsized [lsort -dictionary -index 0 $upsized]

# PARASITICS
if {[catch {read_spef $::env(SPEF)} message]} {
  error "cannot read the parasitics in $::env(SPEF): $message"
}

# A SPEF of another design or an older netlist can read without an error and
# leave nets without wires, so every scan flop's output net must be in it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> count]} {
  error "unexpected parasitic annotation report: [lindex $annotation 0]"
}
set unannotated [dict create]
foreach line [lrange $annotation 1 end] {
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    continue
  }
  dict set unannotated [string trim $line] 1
}
foreach name $scan_flops {
  set pin [get_full_name [get_pins $name/QN]]
  if {[dict exists $unannotated $pin]} {
    error "$pin has no parasitics in $::env(SPEF)"
  }
}
puts "Parasitics: $count drivers unannotated, none of them a scan flop"

# LIBERTY LIMITS
# The timer checks limits by pin but does not hand them out, so the smallest
# flop's output capacitance limit and the library's slew limit are taken
# from the SS sequential library of each threshold voltage.
proc liberty_limits {vt} {
  set file [lsearch -inline [corner_libs SS] *_SEQ_${vt}VT_SS_*]
  if {$file eq ""} {
    error "no SS sequential library for threshold $vt"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {capacitive_load_unit \(1,ff\);} $text] || ![regexp {time_unit : "1ps";} $text]} {
    error "$file is not in ps and fF"
  }
  if {![regexp {default_max_transition : ([0-9.]+);} $text -> slew]} {
    error "$file has no default_max_transition"
  }
  set start [string first "cell (SDFHx1_ASAP7_75t_$vt)" $text]
  set pin [string first "pin (QN)" $text $start]
  if {$start < 0 || $pin < 0 ||
      ![regexp -start $pin {max_capacitance : ([0-9.]+);} $text -> capacitance]} {
    error "$file has no QN capacitance limit for SDFHx1_ASAP7_75t_$vt"
  }
  return [list $slew $capacitance]
}

set limits [dict create]
foreach flop $upsized {
  set vt [lindex $flop 2]
  if {![dict exists $limits $vt]} {
    dict set limits $vt [liberty_limits $vt]
  }
}

# MEASURES
proc worst_slack {delay scene args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $scene -sort_by_slack]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

proc lowest {args} {
  set low INF
  foreach value $args {
    if {$value ne "INF" && ($low eq "INF" || $value < $low)} {
      set low $value
    }
  }
  return $low
}

# Setup slacks at SS, hold on D at FF, and the output net's worst slew at
# any pin and its load at the worse corner.
proc measure {name} {
  global setup_scene hold_scene
  set output [get_pins $name/QN]
  set net [get_nets -of_objects $output]
  set slew [get_property $output slew_max]
  set loads [get_pins -of_objects $net -filter direction==input]
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set load [expr {1e15 * max([$net capacitance $setup_scene max], [$net capacitance $hold_scene max])}]
  return [dict create \
    d [worst_slack max SS -to [get_pins $name/D]] \
    si [worst_slack max SS -to [get_pins $name/SI]] \
    q [worst_slack max SS -through $output] \
    hold [worst_slack min FF -to [get_pins $name/D]] \
    slew $slew load $load fanout [llength $loads]]
}

proc violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc figure {value} {
  if {$value eq "INF"} {
    return none
  }
  return [format %.1f $value]
}

# TRIALS
# Each flop is timed as built, swapped to x1 of its own threshold voltage,
# timed again and swapped back.
set start_wns [worst_slack max SS]
set start_violations [violations]
set rows {}
foreach flop $upsized {
  lassign $flop name drive vt
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set clocks {}
  foreach clock [get_property [get_pins $name/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  set built [measure $name]

  replace_cell $cell SDFHx1_ASAP7_75t_$vt
  set small [measure $name]
  set broken [expr {[violations] > $start_violations}]
  replace_cell $cell $master

  lassign [dict get $limits $vt] slew_limit load_limit
  set worst_built [lowest [dict get $built d] [dict get $built si] [dict get $built q]]
  set worst_small [lowest [dict get $small d] [dict get $small si] [dict get $small q]]
  set for_setup [expr {$worst_small ne "INF" && $worst_small < $margin &&
    ($worst_built eq "INF" || $worst_small < $worst_built)}]
  set for_limits [expr {$broken || [dict get $small slew] > $slew_limit || [dict get $small load] > $load_limit}]
  set need [lindex {none setup limits setup+limits} [expr {$for_setup + 2 * $for_limits}]]
  if {$worst_small eq "INF"} {
    set need unconstrained
  }
  regexp {^(.+?)(\[|\$|$)} [string map {\\ {}} $name] -> group
  lappend rows [list [string map {\\ {}} $name] $group x$drive $vt [join $clocks ,] \
    [dict get $built fanout] [format %.2f [dict get $built load]] \
    [figure [dict get $built d]] [figure [dict get $built si]] [figure [dict get $built q]] \
    [figure [dict get $small d]] [figure [dict get $small si]] [figure [dict get $small q]] \
    [figure [dict get $small slew]] $slew_limit [format %.2f [dict get $small load]] $load_limit \
    [figure [dict get $built hold]] [figure [dict get $small hold]] \
    [figure $worst_built] [figure $worst_small] $need]
}

# Every trial must have left the design as it was.
set end_wns [worst_slack max SS]
if {abs($end_wns - $start_wns) > 0.01 || [violations] != $start_violations} {
  error "the trials changed the design: setup $start_wns to $end_wns ps"
}

# TABLE
set table [open $results/scan_sizes.tsv w]
puts $table [join {flop group size vt clock fanout load_ff d_setup_ps si_setup_ps q_setup_ps \
  d_setup_x1_ps si_setup_x1_ps q_setup_x1_ps slew_x1_ps slew_limit_ps load_x1_ff load_limit_x1_ff \
  d_hold_ff_ps d_hold_ff_x1_ps worst_ps worst_x1_ps need} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# SUMMARY
set counts [dict create none 0 setup 0 limits 0 setup+limits 0 unconstrained 0]
set sizes [dict create]
set groups [dict create]
set below_zero 0
set largest_loss 0.0
set highest_slew 0.0
foreach row $rows {
  lassign [lrange $row end-2 end] worst_built worst_small need
  dict incr counts $need
  dict incr sizes [lindex $row 2]
  dict incr groups "[lindex $row 1] $need"
  if {$worst_small ne "none" && $worst_small < 0} {
    incr below_zero
  }
  if {[string match setup* $need] && $worst_built ne "none"} {
    set largest_loss [expr {max($largest_loss, $worst_built - $worst_small)}]
  }
  set highest_slew [expr {max($highest_slew, [lindex $row 13])}]
}
set lines [list \
  "database $::env(SOURCE_DB)" \
  "parasitics $::env(SPEF)" \
  "constraints $::env(SDC)" \
  "setup margin $margin ps" \
  "setup slack at SS before the trials [figure $start_wns] ps" \
  "scan flops [llength $scan_flops]" \
  "above x1 [llength $rows] ([join [lmap {size count} [lsort -stride 2 $sizes] {list $size $count}] {, }])" \
  "need their size for setup [expr {[dict get $counts setup] + [dict get $counts setup+limits]}]" \
  "need their size for slew or load [expr {[dict get $counts limits] + [dict get $counts setup+limits]}]" \
  "need it for both [dict get $counts setup+limits]" \
  "need nothing [dict get $counts none]" \
  "no constrained path [dict get $counts unconstrained]" \
  "largest setup loss at x1 of those that need their size [format %.1f $largest_loss] ps" \
  "highest output slew at x1 [format %.1f $highest_slew] ps" \
  "below zero slack at x1 $below_zero"]
foreach {key count} [lsort -stride 2 -dictionary $groups] {
  lappend lines "group $key $count"
}
set summary [open $results/scan_sizes.txt w]
foreach line $lines {
  puts $summary $line
  puts $line
}
close $summary
