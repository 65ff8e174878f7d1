# 1 GHz SPEED GRADE
# Shift runs at 100 MHz in both grades; the file keeps the grade's names
# beside the functional one.
set clk_period 1000
source [file join [file dirname [info script]] blic_lane_shift.sdc]
