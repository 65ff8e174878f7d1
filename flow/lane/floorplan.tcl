source [file dirname [info script]]/../common.tcl

read_libraries $::env(CORNER)
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# CELL AREA
# Each flop grows into its scan twin, so the twin's area is counted.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# CORE
set core_width $lane(core_width)
set core_height $lane(core_height)
set margin $lane(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$lane(max_layer) -clock M4-$lane(max_layer)

# ROW SRAMS
# Two stand on each long edge, flush with the core so that no short rows are
# left outside them, with their pins (on the macro's west side) turned to the
# centre. Their y is kept on the M4 track pitch so that the pins are on track.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set m4_pitch 0.048

set row_srams [insts_of fakeram7_256x32]
if {[llength $row_srams] != 4} {
  error "expected 4 row SRAMs, found [llength $row_srams]"
}
set sram_width [microns [[[lindex $row_srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $row_srams 0] getMaster] getHeight]]
set upper_y [snap [expr {$core_top - $sram_height}] $m4_pitch]
set lower_y [snap [expr {$upper_y - 2 * $macro_halo - $sram_height}] $m4_pitch]
set east_x [expr {$core_right - $sram_width}]
set slots [list \
  [list $core_left $upper_y MY] \
  [list $core_left $lower_y MY] \
  [list $east_x $upper_y R0] \
  [list $east_x $lower_y R0]]
foreach sram $row_srams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
}

# CONTEXT SRAM
# It sits on the east edge below the row SRAMs, next to the coder and the
# byte packer, pins facing the centre.
set context_srams [insts_of fakeram7_64x28]
if {[llength $context_srams] != 1} {
  error "expected 1 context SRAM, found [llength $context_srams]"
}
set context_sram [lindex $context_srams 0]
set context_width [microns [[$context_sram getMaster] getWidth]]
set context_height [microns [[$context_sram getMaster] getHeight]]
set south_space [expr {$lower_y - $core_bottom}]
if {$south_space < $context_height + 4 * $macro_halo} {
  error "no room for the context SRAM below the row SRAMs ($south_space um)"
}
set context_y [snap [expr {$core_bottom + ($south_space - $context_height) / 2}] $m4_pitch]
place_macro -macro_name [$context_sram getName] \
  -location [list [expr {$core_right - $context_width}] $context_y] -orientation R0 -exact

foreach sram [concat $row_srams $context_srams] {
  $sram setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
block_short_rows $short_row_limit
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# UTILIZATION WINDOW
# The routed utilization is foretold as sign-off counts it: cells and taps
# with the macros over the core. The cells are those of the netlist after
# the scan swap, with the growth allowance on top.
set tap_area 0.0
foreach tap [insts_of $tap_master] {
  set master [$tap getMaster]
  set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set growth [expr {($cell_area + $scan_growth) * $lane(cell_growth)}]
set routed_area [expr {$cell_area + $scan_growth + $growth + $tap_area + $macro_area}]
set utilization [expr {$routed_area / ($core_width * $core_height)}]
puts [format "Lane core %.2f x %.2f um: cells %.0f, scan %.0f, growth %.0f, taps %.0f, macros %.0f um2, %.1f%% after routing" \
  $core_width $core_height $cell_area $scan_growth $growth $tap_area $macro_area [expr {100 * $utilization}]]
lassign $lane(utilization_window) lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  error [format "the netlist would put the routed lane at %.1f%%, outside %.0f to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
}

# PINS
# Every pin is on the south edge, facing the top's band. Pixel words are at
# the west end, where the pixel bus arrives, and code words at the east end,
# toward the byte buffers.
set pixel_pins [port_names {pix_data[*] pix_valid pix_last pix_credit}]
set middle_pins [port_names {ctl_* rst_n clk scan_* sts_*}]
set code_pins [port_names {code_hold code_valid code_end code_bytes[*] code_data[*]}]
set south_pins [concat $pixel_pins $middle_pins $code_pins]
set placed [llength $south_pins]
set all_ports [llength [get_ports *]]
if {$placed != $all_ports} {
  error "pin list covers $placed of $all_ports ports"
}
place_pin_row $south_pins bottom $lane(pin_layer) $core_left $core_right

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# CHECKS
source [file dirname [info script]]/../check_macros.tcl

save_stage 1_floorplan
