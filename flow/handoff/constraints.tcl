source [file dirname [info script]]/../common.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(SOURCE_DB)

# ROUTED CONSTRAINTS
# The port delays are resolved against the routed tree's mean clock arrival
# at this corner alone, because another register is nearest the mean at each
# corner. The written SDC names its reference register and needs no helper
# procs. Warnings are left in the log, because case analysis on scan_en
# reaches the lanes' timing views and is reported there.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/${design}_${corner}_$::env(MODE).sdc
