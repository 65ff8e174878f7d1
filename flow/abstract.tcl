source [file dirname [info script]]/common.tcl

read_libraries $::env(CORNER)
read_db $::env(SOURCE_DB)
read_constraints
estimate_parasitics -placement

# VIEWS
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
