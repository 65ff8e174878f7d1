source [file dirname [info script]]/common.tcl

open_stage $results/3_gpl.odb

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that no pin drives
# logic straight from outside. Setup repair would take some of them out
# again as plain buffers, so they are kept from it, in the size that a level
# may name for some ports.
buffer_ports
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      foreach {pattern master} $level(port_buffer_cells) {
        if {[string match $pattern [$bterm getName]]} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          break
        }
      }
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "Port buffers kept from repair: $port_buffers"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# CHECKS
check_placement -verbose
source [file dirname [info script]]/check_macros.tcl
check_constraints

save_stage 4_place
write_def $results/$design.def
write_verilog $results/$design.v
