source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set out $::env(OUT)
file mkdir [file dirname $out]

# DATABASE AND TIMING
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(DB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# HOLD CHAINS
# Repair names its hold cells hold<N>. A chain is followed from its first
# cell, the one whose input is driven by anything else, to the pins that its
# last cell drives.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc chain_loads {inst} {
  set loads {}
  set cells [list $inst]
  set members {}
  while {[llength $cells] > 0} {
    set cells [lassign $cells cell]
    lappend members $cell
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend cells [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return [list $members $loads]
}

# CLOCK ARRIVALS
set arrival_cache [dict create]
proc clock_arrival {pin_name} {
  global arrival_cache
  if {[dict exists $arrival_cache $pin_name]} {
    return [dict get $arrival_cache $pin_name]
  }
  sta::redirect_string_begin
  report_arrival [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set text [sta::redirect_string_end]
  set arrival ""
  if {[regexp {\((clk|apb_pclk) \^\) r \S+:(\S+)} $text -> clock time]} {
    set arrival [list $clock $time]
  }
  dict set arrival_cache $pin_name $arrival
  return $arrival
}

proc register_clock {pin_name} {
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return [file dirname $pin_name]/CLK
}

proc entry_value {entry key default} {
  if {[dict exists $entry $key]} {
    return [dict get $entry $key]
  }
  return $default
}

# GROUPS
# The pin that a chain serves sets its group, and its start points tell the
# top's input ports and lane outputs apart from internal paths.
proc group_of {loads first} {
  set starts {}
  foreach start [get_fanin -to [get_pins [$first getName]/A] -startpoints_only] {
    lappend starts [get_full_name $start]
  }
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      return [list "output ports" $starts]
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        return [list "SRAM inputs" $starts]
      }
      return [list "lane inputs" $starts]
    }
    if {$pin in {SI SE}} {
      return [list scan $starts]
    }
  }
  foreach start $starts {
    if {[get_ports -quiet $start] ne ""} {
      return [list "input ports" $starts]
    }
    if {[string match u_lane*/* $start]} {
      return [list "lane outputs" $starts]
    }
  }
  foreach load $loads {
    if {[regexp {u_cdc\.|_reset|stage\[} [[$load getInst] getName]]} {
      return [list crossings $starts]
    }
  }
  return [list internal $starts]
}

set groups [dict create]
set chains 0
# A port's delay counts from the register that the SDC's helper picked as
# nearest the mean arrival.
set port_launch [dict create]
foreach clock [lmap clock_object [all_clocks] {get_name $clock_object}] {
  dict set port_launch $clock [lindex [clock_arrival [get_full_name [lindex [at_mean_arrival $clock] end]]] 1]
}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  lassign [chain_loads $inst] members loads
  lassign [group_of $loads $inst] group starts
  incr chains

  set area 0.0
  foreach member $members {
    set master [$member getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }

  # Skew is the capture register's clock arrival less the launch's, where a
  # port launches at the mean arrival that its delay counts from.
  set skews {}
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      continue
    }
    set capture [register_clock "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    if {$capture eq "" || [set capture_arrival [clock_arrival $capture]] eq ""} {
      continue
    }
    lassign $capture_arrival capture_clock capture_time
    foreach start $starts {
      set from_port [expr {[get_ports -quiet $start] ne ""}]
      if {$from_port != ($group eq "input ports")} {
        continue
      }
      if {$from_port} {
        set launch_time [dict get $port_launch $capture_clock]
      } elseif {[string match */CLK $start] && [set launch [clock_arrival $start]] ne ""
                && [lindex $launch 0] eq $capture_clock} {
        set launch_time [lindex $launch 1]
      } else {
        continue
      }
      lappend skews [expr {$capture_time - $launch_time}]
    }
  }
  set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] -sort_by_slack] 0]
  set slack [expr {$path eq "" ? "" : [get_property $path slack]}]

  dict update groups $group entry {
    dict incr entry chains
    dict incr entry cells [llength $members]
    dict set entry area [expr {[entry_value $entry area 0.0] + $area}]
    dict lappend entry skews {*}$skews
    if {$slack ne ""} {
      dict lappend entry slacks $slack
    }
  }
}

# REPORT
set report [open $out w]
puts $report [format "%-16s %7s %7s %9s %10s %9s %10s" group chains cells "area um2" "mean skew" "max skew" "worst hold"]
set total_cells 0
set total_area 0.0
foreach group [lsort [dict keys $groups]] {
  set entry [dict get $groups $group]
  set skews [entry_value $entry skews {}]
  set slacks [entry_value $entry slacks {}]
  set mean_skew n/a
  set max_skew n/a
  if {[llength $skews] > 0} {
    set mean_skew [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
    set max_skew [format %.1f [tcl::mathfunc::max {*}$skews]]
  }
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0}]
  puts $report [format "%-16s %7d %7d %9.1f %10s %9s %10.1f" $group [dict get $entry chains] \
    [dict get $entry cells] [dict get $entry area] $mean_skew $max_skew $worst]
  incr total_cells [dict get $entry cells]
  set total_area [expr {$total_area + [dict get $entry area]}]
}
puts $report [format "%-16s %7d %7d %9.1f" total $chains $total_cells $total_area]

# Power at the loaded corner, from the timer's default activity, so that two
# databases compare alike.
sta::redirect_string_begin
report_power -digits 4
set text [sta::redirect_string_end]
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage power]} {
  error "unparsed power report:\n$text"
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
}
puts $report [format "cells %d, cell area %.1f um2, power %.3f mW (%s corner, default activity)" \
  $cells $cell_area [expr {$power * 1e3}] $corner]
close $report
puts [exec cat $out]
