# CHAINS BY LOCATION
# Scan flops are ordered along a serpentine over horizontal bands and cut
# into equal chains. Each clock domain gets its own chains, in proportion to
# its flops, so that no chain mixes domains.
set block [ord::get_db_block]
set band [dbu 10.0]

proc serpentine_key {inst} {
  global band
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc compare_serpentine {a b} {
  lassign [serpentine_key $a] row_a x_a
  lassign [serpentine_key $b] row_b x_b
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

proc compare_sinks {a b} {
  return [compare_serpentine [$a getInst] [$b getInst]]
}

set chain_count $level(chains)
set first_chain_port $level(first_chain_port)
set by_domain [dict create]
foreach flop [insts_of SDF*] {
  dict lappend by_domain [flop_clock $flop] $flop
}
set domains [lsort [dict keys $by_domain]]
set total_flops [llength [insts_of SDF*]]
if {[llength $domains] > $chain_count} {
  error "[llength $domains] clock domains for $chain_count chains"
}

# Largest remainder, with at least one chain for each domain.
set shares [dict create]
set given 0
foreach domain $domains {
  set exact [expr {double($chain_count) * [llength [dict get $by_domain $domain]] / $total_flops}]
  set share [expr {max(1, int($exact))}]
  dict set shares $domain $share
  dict set remainders $domain [expr {$exact - int($exact)}]
  incr given $share
}
while {$given < $chain_count} {
  set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainders] 0]
  dict incr shares $best
  dict set remainders $best -1.0
  incr given
}
if {$given > $chain_count} {
  error "the chain shares of the domains add up to $given"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. That driver goes, and with it any tie
# or buffer that is left driving nothing, before a port buffer behind the
# chain's last flop takes the port.
proc remove_if_dangling {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        remove_if_dangling [$driver getInst]
      }
    }
  }
}

proc free_port_net {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    remove_if_dangling $inst
  }
}

set scan_enable [port_net scan_en]
set chain 0
set chain_report [open $reports/scan_chains.rpt w]
foreach domain $domains {
  set ordered [lsort -command compare_serpentine [dict get $by_domain $domain]]
  set pieces [dict get $shares $domain]
  set length [expr {int(ceil(double([llength $ordered]) / $pieces))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set members [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
    set port [expr {$first_chain_port + $chain}]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      [$flop findITerm SE] connect $scan_enable
      set previous [output_net [$flop findITerm QN]]
    }
    set out_net [port_net "scan_out\[$port\]"]
    free_port_net $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts $chain_report "chain $port domain $domain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr chain
  }
}
close $chain_report
puts "Stitched $chain chains over [llength $domains] clock domains"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. They
# are moved onto scan_en, so that shift reaches the flops behind them.
set joined 0
foreach gate [insts_of ICG*] {
  set test_enable [$gate findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_dangling [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  incr joined
}
puts "Clock gates joined to scan_en: $joined"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it is buffered here in
# clusters along the same serpentine. The tree's buffers are kept out of
# later repairs, which would otherwise take them out as inner buffers, while
# the nets stay free for repair. Pins of hardened blocks stay on the port's
# net, where repair buffers them on their own, because a block's own tree
# already spends most of the cycle behind its pin.
set tree_level 0
set tree {}
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend sinks $iterm
  }
}
while {[llength $sinks] > $scan_tree_fanout} {
  set ordered [lsort -command compare_sinks $sinks]
  set next {}
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_tree_fanout} {
    set members [lrange $ordered $first [expr {$first + $scan_tree_fanout - 1}]]
    set net [odb::dbNet_create $block "scan_en_tree_${tree_level}_$group"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_tree_buffer] \
      "scan_en_buffer_${tree_level}_$group"]
    set x 0
    set y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend tree $buffer
    lappend next [$buffer findITerm A]
    incr group
  }
  set sinks $next
  incr tree_level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
puts "scan_en tree: $tree_level levels, [llength $sinks] loads on the port"
global_connect
