add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps over the band (M6 runs parallel to its rails), then M6 and M7
# over the whole die. Each lane's current enters the top's grid through the
# M6 straps that cross its M5 straps and runs along those 0.12 um straps to
# the nearest crossing, so M6 is four times and M7 twice as dense as the band
# alone would need, to keep the top's share of the drop under 1%.
# Vias up from M5 keep a cut pitch of 78 nm, because the default arrays
# break the cut spacing rule of V5 and V6.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# LANE GRID
# The lanes' supply pins are their M5 straps, which the M6 straps cross.
define_pdn_grid -name lanes -macro -cells {blic_lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6} -cut_pitch 0.078

# BUFFER GRID
define_pdn_grid -name buffers -macro -cells {fakeram_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}
