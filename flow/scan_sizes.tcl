# SCAN FLOP SIZES
# Repairs size scan flops up for paths and loads that later steps change.
# Each flop above x1 is tried at x1 of its own threshold voltage and kept
# there unless the setup slack through it or of the design falls below both
# the margin and its value before, or a slew or capacitance limit breaks.
# A hold margin, if given, is held the same way through the flop, because
# the routed repair pays for small hold losses on flops already short of
# hold, such as the port-fed capture flops, with many buffers.
proc shrink_scan_flops {margin {hold_margin ""}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFHx[2-9]_ASAP7_75t_(\w+)$} $master -> vt] && ![$inst isDoNotTouch]} {
      lappend flops [$inst getName] $master $vt
    }
  }

  # Worst slack through a flop, and of the design
  set through {{name pins property} {
    set worst ""
    foreach pin $pins {
      set slack [get_property [get_pins $name/$pin] $property]
      if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    return $worst
  }}
  set design {{} {
    return [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  }}

  set small 0
  set for_setup 0
  set for_hold 0
  set for_limits 0
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach {name master vt} $flops {
    set cell [get_cells $name]
    set before [apply $through $name {D SI QN} slack_max]
    set hold_before [apply $through $name {D SI QN} slack_min]
    set design_before [apply $design]
    replace_cell $cell SDFHx1_ASAP7_75t_$vt
    set after [apply $through $name {D SI QN} slack_max]
    set hold_after [apply $through $name {D SI QN} slack_min]
    set design_after [apply $design]

    if {$before ne "" && $after < $margin && $after < $before} {
      set reason [format "setup through it %.1f ps at x1, %.1f ps as %s" $after $before $master]
      incr for_setup
    } elseif {$design_after < $margin && $design_after < $design_before} {
      set reason [format "design setup %.1f ps at x1, %.1f ps as %s" $design_after $design_before $master]
      incr for_setup
    } elseif {$hold_margin ne "" && $hold_before ne "" && $hold_after < $hold_margin && $hold_after < $hold_before} {
      set reason [format "hold through it %.1f ps at x1, %.1f ps as %s" $hold_after $hold_before $master]
      incr for_hold
    } elseif {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $limit_faults} {
      set reason "slew or capacitance limit at x1"
      incr for_limits
    } else {
      incr small
      continue
    }
    replace_cell $cell $master
    puts "  [get_full_name $cell] stays $master: $reason"
  }

  set tried [expr {[llength $flops] / 3}]
  puts "Scan flops above x1: $tried tried, $small set to x1, $for_setup kept for setup, $for_hold kept for hold, $for_limits kept for slew or capacitance"
  return [list $small $for_setup $for_hold $for_limits]
}
