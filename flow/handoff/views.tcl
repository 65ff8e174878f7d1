source [file dirname [info script]]/../common.tcl

set corner $::env(CORNER)
read_libraries $corner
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
write_timing_model -library_name ${design}_$corner $results/${design}_${corner}_model.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

# TOP REGISTERS
# The lanes and SRAMs are macros here, so the mean counts the top's own
# registers as sign-off does. The clock ports have no driver in this
# session, so each mean holds for a sharp edge at the pin.
set means [open $results/${design}_${corner}_means.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts $means "$name [format %.3f $mean]"
  puts [format "Top registers on %s: mean clock arrival %.1f ps from a sharp edge" $name $mean]
}
close $means
