source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

open_stage $results/1_floorplan.odb

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. The
# two have the same D, CLK and QN, so the function is unchanged. SE and SI
# are joined when the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set kept [synchronizer_flops $sync_flop_pattern]
set swapped 0
foreach flop [flops] {
  set name [$flop getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }
  if {$name in $kept} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
global_connect

set plain [llength [insts_of DFFHQN*]]
puts "Scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept, $plain plain flops left"
foreach name $kept {
  puts "  kept $name"
}
if {$plain != [llength $kept]} {
  error "[expr {$plain - [llength $kept]}] plain flops besides the synchronizers"
}

save_stage 2_scan
