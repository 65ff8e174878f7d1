source [file dirname [info script]]/../common.tcl

read_libraries $::env(CORNER)
read_db $::env(SOURCE_DB)

# ROUTED CONSTRAINTS
# The port delays are resolved against the routed tree's mean clock arrival,
# so the written SDC names its reference register and needs no helper procs.
# Warnings are left in the log, because case analysis on scan_en reaches the
# lanes' timing views and is reported there. Sign-off reads the same SDC on
# the same layout and fails on a constraint that matches nothing.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/${design}_$::env(MODE).sdc
