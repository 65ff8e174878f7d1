source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $::env(SOURCE_DB) $repair_corners
set_propagated_clock [all_clocks]

# FILL
# Fillers only: decap cells placed after routing can break spacing to the
# wires above them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $design
write_def $results/$design.def
write_verilog -remove_cells $filler_cells $results/$design.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/$design.spef
read_spef $results/$design.spef
report_clock_timing final $repair_corners
