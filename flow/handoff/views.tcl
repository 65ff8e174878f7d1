source [file dirname [info script]]/../common.tcl

read_libraries $::env(CORNER)
read_db $::env(SOURCE_DB)

# ROUTED TIMING
# The SDC finds the mean clock arrival on the extracted wires, and the SPEF
# is read once more after it because its loads replace what was annotated.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEWS
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
