# SCAN
# Functional sign-off holds scan_en low, so the chains and the clock gates'
# test enables are out of the timing.
set_case_analysis 0 [get_ports scan_en]

# CLOCK, DERATES AND PORTS
source [file join [file dirname [info script]] blic_lane.sdc]
