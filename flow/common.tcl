source [file dirname [info script]]/settings.tcl

set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
if {$design eq "blic"} {
  array set level [array get top]
} else {
  array set level [array get lane]
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# LIBRARIES
# With several corners each gets its own libraries. A hardened block's
# Liberty names its corner where the path holds {corner}.
proc read_libraries {corners} {
  global tech_lef cell_lefs platform_dir sram_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach sram $sram_masters {
    read_lef $platform_dir/lef/$sram.lef
  }
  foreach lef [env_list BLOCK_LEFS] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [corner_libs $corner]
    foreach lib [env_list BLOCK_LIBS] {
      lappend libs [string map [list "{corner}" $corner] $lib]
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Every warning while the SDC is read stops the flow, so that a constraint
# that matches nothing is caught where it is written.
proc read_constraints {} {
  global platform_dir reports
  sta::redirect_string_begin
  read_sdc $::env(SDC)
  set warnings [string trim [sta::redirect_string_end]]
  # Once the tree stands the SDC times the design to find the mean clock
  # arrival, so the timer's notes and library warnings on arcs that the FF
  # views lack (STA-1122) come up here too. They say nothing about the
  # constraints.
  set kept {}
  foreach line [split $warnings \n] {
    if {[string match {\[INFO*} $line] || [string match *STA-1122* $line]} {
      continue
    }
    lappend kept $line
  }
  set warnings [join $kept \n]
  set report [open $reports/sdc_read.rpt w]
  puts $report $warnings
  close $report
  if {$warnings ne ""} {
    error "the SDC read gave warnings:\n$warnings"
  }
  source $platform_dir/setRC.tcl
}

# Input ports are left out here, because the asynchronous resets are bounded
# by set_max_delay alone. The early sign-off judges the port budgets.
proc check_constraints {} {
  global reports
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock \
    -loops -generated_clocks -clock_gating > $reports/check_setup.rpt
  set report [open $reports/check_setup.rpt]
  set findings [string trim [read $report]]
  close $report
  if {$findings ne ""} {
    error "check_setup found gaps in the constraints:\n$findings"
  }
}

# Every later stage starts from the database that the one before it saved.
proc open_stage {db {corners {}}} {
  global level min_layer dont_use_cells
  if {$corners eq ""} {
    set corners $::env(CORNER)
  }
  read_libraries $corners
  read_db $db
  read_constraints
  set_routing_layers -signal $min_layer-$level(max_layer) -clock M4-$level(max_layer)
  set_dont_use [concat $dont_use_cells $level(repair_dont_use)]
  set hook [hook_file repair_limits]
  if {$hook ne ""} {
    source $hook
  }
}

# PORT HOLD MARGIN
# With both corners loaded the SDC's mean-arrival reference is a pin that
# suits SS and FF together, and at the top it arrives up to 8 ps after the FF
# mean that sign-off refers port delays to. On the last top the flow read
# hold on input port paths up to 13.6 ps better than sign-off did, against
# 2.3 ps on internal paths. Repair therefore gives the registers and lanes
# that take an input port a wider hold uncertainty of their own, for its
# calls only, so that their paths get the margin of the level. scan_en is
# left out, because it reaches every register and holds by far.
proc port_capture_clocks {} {
  set inputs {}
  foreach port [get_ports -filter direction==input] {
    if {![regexp {^(clk|apb_pclk|rst_n|apb_presetn|scan_en)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set clocks [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach clock_pin [get_pins -quiet [list $inst/CLK $inst/clk]] {
      dict set clocks [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clocks]
}

# The SDC's text with every file that it sources, since a speed grade's SDC
# sets its period and sources the shared file.
proc constraint_text {} {
  set files [list $::env(SDC)]
  set text ""
  while {[llength $files] > 0} {
    set files [lassign $files file]
    set sdc [open $file]
    set part [read $sdc]
    close $sdc
    append text $part
    foreach {-> name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]} $part] {
      lappend files [file join [file dirname $file] $name]
    }
  }
  return $text
}

proc widen_port_hold {} {
  global level hold_margin
  if {$level(port_hold_margin) <= $hold_margin} {
    return {}
  }
  if {![regexp {set_clock_uncertainty -hold (\S+)} [constraint_text] -> uncertainty]} {
    error "no hold uncertainty in $::env(SDC) or the files that it sources"
  }
  set pins [port_capture_clocks]
  set_clock_uncertainty -hold [expr {$uncertainty + $level(port_hold_margin) - $hold_margin}] $pins
  puts "Hold margin of $level(port_hold_margin) ps at [llength $pins] port capture clock pins"
  return $pins
}

# PORT SETUP MARGIN
# The same two-corner reference pin stands up to 12 ps ahead of sign-off's
# SS mean at the top, so setup on input port paths reads that much better in
# the flow. Where a level sets a margin, its setup repairs give the port
# capture clocks that much more setup uncertainty.
proc widen_port_setup {} {
  global level
  if {$level(port_setup_margin) <= 0} {
    return {}
  }
  if {![regexp {set_clock_uncertainty -setup (\S+)} [constraint_text] -> uncertainty]} {
    error "no setup uncertainty in $::env(SDC) or the files that it sources"
  }
  set pins [port_capture_clocks]
  set_clock_uncertainty -setup [expr {$uncertainty + $level(port_setup_margin)}] $pins
  puts "Setup margin of $level(port_setup_margin) ps at [llength $pins] port capture clock pins"
  return $pins
}

proc restore_port_setup {pins} {
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -setup $pins
  }
}

proc restore_port_hold {pins} {
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
  }
}

# HOOKS
# A stage may hand one step to the router's own commands through a hook
# file of the same name, where the make include names a folder of them.
proc hook_file {name} {
  if {![info exists ::env(HOOKS)]} {
    return ""
  }
  set file [file join $::env(HOOKS) $name.tcl]
  if {![file exists $file]} {
    return ""
  }
  return $file
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

# GEOMETRY
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# PINS
# Lays the ports out in the given order at an even pitch along one stretch of
# an edge, from begin to end in microns along it.
proc place_pin_row {ports edge layer begin end} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set pitch [expr {($end - $begin) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$begin + ($index + 0.5) * $pitch}]
    switch $edge {
      bottom {set location [list $along [microns [$die yMin]]]}
      top {set location [list $along [microns [$die yMax]]]}
      left {set location [list [microns [$die xMin]] $along]}
      right {set location [list [microns [$die xMax]] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# ROWS
# Rows cut to under the limit beside a macro would get no tap cell, so they
# are removed and covered by a hard placement blockage before taps go in.
proc block_short_rows {limit} {
  set block [ord::get_db_block]
  set blocked 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $limit} {
      set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbRow_destroy $row
      incr blocked
    }
  }
  puts "Blocked $blocked rows shorter than $limit um"
  return $blocked
}

proc block_area {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [dbu $x1] && [$box xMax] <= [dbu $x2] &&
        [$box yMin] >= [dbu $y1] && [$box yMax] <= [dbu $y2]} {
      odb::dbRow_destroy $row
    }
  }
}

# CLOCK DOMAINS
# Follows a clock pin back through clock gates and buffers to the port that
# drives it, before any clock tree is built.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      set name [[$input getMTerm] getName]
      if {[$input isInputSignal] && $name in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return unknown
}

proc flop_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return unknown
  }
  return [clock_root $clock_pin]
}

# FIGURES
# Utilization counts cells, taps and macros over the core.
proc write_summary {file figures} {
  global design
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
  lappend figures \
    design $design \
    corner $::env(CORNER) \
    core_width_um [format %.2f [microns [$core dx]]] \
    core_height_um [format %.2f [microns [$core dy]]] \
    core_area_um2 [format %.1f $core_area] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    cells $cells \
    scan_flops $flops \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
    max_routing_layer $layer
  set summary [open $file w]
  foreach {key value} $figures {
    puts $summary "$key $value"
    puts "$key $value"
  }
  close $summary
}

# Setup and hold at each corner, with the tree's skew and latency.
proc report_clock_timing {stage corners} {
  global reports
  set figures [list stage $stage]
  foreach corner $corners {
    foreach {delay kind} {max setup min hold} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
      lappend figures ${kind}_wns_${corner}_ps [format %.1f [get_property $worst slack]]
    }
    report_clock_skew -scenes $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  lappend figures \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  write_summary $reports/summary_$stage.txt $figures
}

# SPACED NETS
# The nets from the level's spaced ports and into its spaced registers' data
# pins, with the ports' own nets, get twice the spacing on M2 and M3 and four
# times on M4 to M7. Returns the nets that did not have it yet.
proc space_nets {} {
  global level
  if {[llength $level(spaced_registers)] == 0 && [llength $level(spaced_outputs)] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule wide_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name wide_spacing -spacing {M2:M3 *2 M4:M7 *4}
    set rule [$block findNonDefaultRule wide_spacing]
  }
  set pins {}
  foreach pattern $level(spaced_registers) {
    lappend pins {*}[get_fanin -to [get_pins -quiet $pattern/D] -flat]
  }
  foreach pattern $level(spaced_outputs) {
    lappend pins {*}[get_fanin -to [get_ports $pattern] -flat]
  }
  if {[llength $pins] == 0} {
    error "no path leads to $level(spaced_registers) $level(spaced_outputs)"
  }
  set names [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [sta::sta_to_db_net [get_nets -quiet -of_objects $pin]]
    }
    if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
      dict set names [$net getName] $net
    }
  }
  set added {}
  foreach net [dict values $names] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      lappend added $net
    }
  }
  puts "Nets with wide spacing: [dict size $names], [llength $added] new"
  return $added
}

# TRACK SUPPLY
# Before the spaced nets are routed, the horizontal tracks at a cut across
# their band are counted against what they need: a spaced net and the gap
# to its neighbour take three tracks of M4 and M6 at four times the spacing.
proc report_spaced_tracks {nets} {
  if {[llength $nets] == 0} {
    return
  }
  set block [ord::get_db_block]
  set low {}
  set high {}
  set left {}
  set right {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      lappend low $y
      lappend left $x
      lappend right $x
    }
    foreach bterm [$net getBTerms] {
      lappend left [[$bterm getBBox] xMin]
    }
  }
  set y0 [tcl::mathfunc::min {*}$low]
  set y1 [tcl::mathfunc::max {*}$low]
  set spans {}
  foreach net $nets {
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
      }
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xMin]
    }
    if {[llength $xs] > 1} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }

  # The cut is where the most spaced nets run side by side.
  set crossing 0
  set cut 0
  set step [dbu 5]
  for {set x [tcl::mathfunc::min {*}$left]} {$x <= [tcl::mathfunc::max {*}$right]} {incr x $step} {
    set count 0
    foreach span $spans {
      if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
        incr count
      }
    }
    if {$count > $crossing} {
      set crossing $count
      set cut $x
    }
  }
  foreach name {M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer && [$box xMin] <= $cut && [$box xMax] >= $cut} {
            lappend straps [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set free 1
      foreach strap $straps {
        if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
          set free 0
          break
        }
      }
      incr tracks $free
    }
    puts [format "Track supply: %s has %d free tracks across x = %.1f um, y %.1f to %.1f um" \
      $name $tracks [microns $cut] [microns $y0] [microns $y1]]
  }
  puts "Track demand: $crossing spaced nets cross there, about [expr {3 * $crossing}] tracks on one layer"
}
