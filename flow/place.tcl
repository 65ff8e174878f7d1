source [file dirname [info script]]/common.tcl

open_stage $results/3_gpl.odb

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that no pin drives
# logic straight from outside.
buffer_ports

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
