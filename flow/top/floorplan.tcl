source [file dirname [info script]]/../common.tcl

read_libraries $::env(CORNER)
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# DIE
# Four lanes stand in a row along the north with channels between them, over
# a band that holds the top's own logic. Lane origins keep to a step that is
# a multiple of the M4 and M5 track pitch and of the site and row grid, so
# that lane pins land on the top's tracks.
set db [ord::get_db]
set block [ord::get_db_block]
set lanes [insts_of blic_lane]
if {[llength $lanes] != 4} {
  error "expected 4 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set x_step 0.432
set y_step 2.16

# The frozen core must still hold the lanes with their channels and strips
# over the band, each rounded up to the origin step.
set needed_width [expr {ceil((2 * $top(edge_strip) + 4 * $lane_width + 3 * $top(channel)) / $x_step) * $x_step}]
set needed_height [expr {ceil(($top(band_height) + $lane_height) / $y_step) * $y_step}]
set core_width $top(core_width)
set core_height $top(core_height)
if {$needed_width > $core_width + 1e-6 || $needed_height > $core_height + 1e-6} {
  error [format "lanes, channels and band need a %.2f x %.2f um core, over the frozen %.2f x %.2f um" \
    $needed_width $needed_height $core_width $core_height]
}

set margin $top(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$top(max_layer) -clock M4-$top(max_layer)
puts [format "Top die %.2f x %.2f um, lanes %.2f x %.2f um" $die_width $die_height $lane_width $lane_height]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# LANES
# u_lane0 to u_lane3 from west to east, flush with the north edge of the
# core, pins facing the band.
set lane_y [expr {floor(($core_top - $lane_height) / $y_step) * $y_step}]
set lane_boxes {}
set index 0
foreach lane_inst $lanes {
  set x [expr {$core_left + $top(edge_strip) + $index * ($lane_width + $top(channel))}]
  set x [expr {round($x / $x_step) * $x_step}]
  place_macro -macro_name [$lane_inst getName] -location [list $x $lane_y] -orientation R0 -exact
  $lane_inst setPlacementStatus FIRM
  lappend lane_boxes [list $x [expr {$x + $lane_width}]]
  incr index
}

# BYTE BUFFERS
# The four 256x64 buffers stand at the east end of the band in two pairs
# placed back to back, so that every pin edge faces a stretch of logic. The
# framer and the link pins are east of them.
set buffers [insts_of fakeram_256x64]
if {[llength $buffers] != 4} {
  error "expected 4 byte buffers, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set pair_width [expr {2 * $buffer_width}]
set framer_space 20.0
set east_pair [expr {$core_right - $framer_space - $pair_width}]
set east_pair [expr {floor($east_pair / $x_step) * $x_step}]
set west_pair [expr {$east_pair - $top(buffer_gap) - $pair_width}]
set west_pair [expr {floor($west_pair / $x_step) * $x_step}]
set buffer_slots [list \
  [list $west_pair R0] \
  [list [expr {$west_pair + $buffer_width}] MY] \
  [list $east_pair R0] \
  [list [expr {$east_pair + $buffer_width}] MY]]
set buffer_y [expr {ceil($core_bottom / 0.048) * 0.048}]
foreach buffer $buffers slot $buffer_slots {
  lassign $slot x orientation
  place_macro -macro_name [$buffer getName] -location [list $x $buffer_y] -orientation $orientation -exact
  $buffer setPlacementStatus FIRM
}

# CHANNELS AND STRIPS
# The channels between lanes and the strips beside the outer lanes carry
# wires only. Rows there would be too short for taps, so they get hard
# placement blockages.
set lane_bottom [expr {$lane_y - $macro_halo}]
set edges [list $core_left]
foreach box $lane_boxes {
  lappend edges {*}$box
}
lappend edges $core_right
foreach {left right} $edges {
  if {$right - $left > 0.001} {
    block_area $left $lane_bottom $right $core_top
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
block_short_rows $short_row_limit
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Rasterizer pins on the west edge and link pins on the east edge, both
# within the band. APB, clocks, resets and scan on the south edge, with the
# register block's pins at the centre. scan_en reaches every lane and flop
# of the die, so it stands at the centre too.
set band_top [expr {$core_bottom + $top(band_height)}]
place_pin_row [port_names {rast_*}] left M4 $core_bottom $band_top
place_pin_row [port_names {link_*}] right M4 $core_bottom $band_top
set scan_pins [port_names {scan_in[*] scan_out[*]}]
set centre_pins [port_names {clk rst_n scan_en apb_*}]
set third [expr {($core_right - $core_left) / 3.0}]
place_pin_row $scan_pins bottom M5 $core_left [expr {$core_left + $third}]
place_pin_row $centre_pins bottom M5 [expr {$core_left + $third}] [expr {$core_left + 2 * $third}]
set placed [expr {[llength [port_names {rast_* link_*}]] + [llength $scan_pins] + [llength $centre_pins]}]
if {$placed != [llength [get_ports *]]} {
  error "pin lists cover $placed of [llength [get_ports *]] ports"
}

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# CHECKS
source [file dirname [info script]]/../check_macros.tcl

save_stage 1_floorplan
