lassign $argv design out threads
set rtl [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
# Slow corner in three thresholds. The macros come last because the first
# file sets the units (ps, fF).
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
set macros(blic_lane) {fakeram7_256x32 fakeram7_64x28}
set macros(blic) {fakeram_256x64}
set resets(blic_lane) {rst_n}
set resets(blic) {rst_n apb_presetn}
foreach macro $macros($design) {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan step could not swap
# them. Scan flops are left to that step. The fractional sizes are barred as
# in the platform, to keep pin density down.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $threads

# DESIGN
# The lane is hardened on its own, so the top keeps it as a box and times its
# pins at the 60/40 split of the lane budget (outputs at 0.4 and inputs due
# at 0.6 of the period).
if {$design eq "blic"} {
    read_rtl -top blic -blackbox blic_lane $rtl
} else {
    read_rtl -top $design $rtl
}

# REGISTERS
# Registers keep their RTL names and polarity, so that the equivalence check
# pairs them and scan can swap each one for SDFH.
set_reset_inputs $resets($design)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Cells are grouped under their module's path for the floorplan, and logic is
# still optimised across module borders.
set_keep_hierarchy -all -across

# CLOCK GATES
# Instantiated gates stay. Banks with a shared enable get the same ICG cell,
# with its test enable tied low. The scan step must move every ICG test
# enable onto scan_en, or the banks behind these gates will not shift. At
# the top a gate pays from four bits on, because a free-running flop there
# costs about twice a gate's own power. The lane keeps the banks of 16 bits
# that its routed base was built with.
set gate_bits(blic_lane) 16
set gate_bits(blic) 4
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_bits($design)

# The link's output registers keep their multiplexers. They stand along the
# east edge, far apart, and take link_ready into their enable, so a shared
# gate would be a port register well ahead of its registers' clock.
if {$design eq "blic"} {
    set_clock_gating -except {u_framer/link_data*}
}

# CONSTRAINTS
# The build writes the grade's constraints into one file and names it in SDC.
read_sdc -read_dir /opt/signoff $env(SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$design.v

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/usage.txt

# CELL SUMMARY
# Buffers and ties are left out of the logic count, as sign-off counts size.
# The SLVT share is taken over standard cells, macros and boxes aside.
set count [dict create total 0 buffers 0 ties 0 flops 0 gates 0 macros 0 slvt 0]
set table {}
set counts [open $out/usage.txt]
foreach line [split [read $counts] \n] {
    if {[scan $line "%d %f %s" number area cell] != 3 || $cell eq "cells"} continue
    lappend table [format "%8d  %s" $number $cell]
    if {![string match *_ASAP7_75t_* $cell]} {
        dict incr count macros $number
        continue
    }
    dict incr count total $number
    if {[string match BUF* $cell] || [string match HB* $cell]} { dict incr count buffers $number }
    if {[string match TIE* $cell]} { dict incr count ties $number }
    if {[string match DFF* $cell] || [string match SDF* $cell]} { dict incr count flops $number }
    if {[string match ICG* $cell]} { dict incr count gates $number }
    if {[string match *_SL $cell]} { dict incr count slvt $number }
}
close $counts

set summary [open $out/cells.txt w]
puts $summary "design        $design"
puts $summary "cells         [dict get $count total]"
puts $summary "logic cells   [expr {[dict get $count total] - [dict get $count buffers] - [dict get $count ties]}]"
puts $summary "flops         [dict get $count flops]"
puts $summary "clock gates   [dict get $count gates]"
puts $summary "macros        [dict get $count macros]"
puts $summary [format "slvt share    %.1f%%" [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count total])}]]
puts $summary ""
puts $summary [join [lsort -index 1 $table] \n]
close $summary
