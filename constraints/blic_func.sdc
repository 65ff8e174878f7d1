# SCAN
# Functional sign-off holds scan_en low, so the chains and the clock gates'
# test enables are out of the timing.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS, DERATES, PORTS AND CROSSINGS
source [file join [file dirname [info script]] blic.sdc]

# SCAN ENABLE BUDGET
# The shared constraints let scan_en take the whole period in the flow. It is
# held at 0 here, and keeps the functional budget of the other ports.
set_input_delay {*}$core -max $core_port_delay [get_ports scan_en]
