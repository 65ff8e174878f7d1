# FLOPS AND DOMAINS
proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Flops reached backward from a pin through at most depth gates.
proc cone_flops {iterm depth} {
  set reached {}
  set front [list $iterm]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach sink $front {
      set net [$sink getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_flop $inst]} {
        lappend reached $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $reached
}

# SYNCHRONIZERS
# A flop that matches the synchronizer's register name is kept out of the
# chains when it samples another clock domain, or when it follows a flop
# that was kept out. Both stages of every synchronizer stay plain flops.
proc synchronizer_flops {pattern} {
  set domain [dict create]
  foreach flop [flops] {
    dict set domain [$flop getName] [flop_clock $flop]
  }
  set kept [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach flop [flops] {
      set name [$flop getName]
      if {[dict exists $kept $name] || ![string match $pattern [string map {\\ {}} $name]]} {
        continue
      }
      set data [$flop findITerm D]
      if {$data eq "NULL"} {
        continue
      }
      foreach source [cone_flops $data 4] {
        set source_name [$source getName]
        if {[dict get $domain $source_name] ne [dict get $domain $name] ||
            [dict exists $kept $source_name]} {
          dict set kept $name 1
          set changed 1
          break
        }
      }
    }
  }
  return [dict keys $kept]
}
