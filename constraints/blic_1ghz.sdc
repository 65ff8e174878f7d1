# 1 GHz SPEED GRADE
# The constraints of the 800 MHz grade at a core clock period of 1000 ps.
set clk_period 1000
source [file join [file dirname [info script]] blic.sdc]
