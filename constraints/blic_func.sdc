# SCAN
# Functional sign-off holds scan_en low, so the chains and the clock gates'
# test enables are out of the timing.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS, DERATES, PORTS AND CROSSINGS
source [file join [file dirname [info script]] blic.sdc]
