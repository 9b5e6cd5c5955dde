# KEEP-OUT
# The process monitor's corner takes no cells and no routing below M8.
# Rows are cut back to its west edge so that taps and rails stay out of it.
set keep_x0 [expr {$core_x1 - $keepout}]
set keep_y1 [expr {$core_y0 + $keepout}]
cut_rows [list $keep_x0 $core_y0 $core_x1 $keep_y1]
set keepout_box [list [um $keep_x0] [um $core_y0] [um $core_x1] [um $keep_y1]]
set blockage [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# MACROS
# Signal pins of every macro lie on the west edge in M4, so only R0 (pins
# west) and MY (pins east) are used. Both keep the pins on M4 tracks when the
# origin is a multiple of 0.048 um in y.
set halo 0.54
set channel 8.0
set macro_gap 0.216
set banks [macros_by_index fakeram_256x128 8]
set fills [macros_by_index fakeram7_64x256 2]
set tags [macros_by_index fakeregfile_64x64 2]
set states [macros_by_index fakeregfile_128x64 2]

# Descriptor banks: four mirrored pairs along the south edge, ending at the
# keep-out. Each pair faces its pins into a shared channel that holds the bank
# input flops and that pair's quarter of the window register. Neighbouring
# pairs stand back to back, so no short rows are left between them. Every
# origin is rounded up to a whole site, so a channel is up to one site wider
# than its nominal 8 um. Back-to-back macros keep a gap of four sites,
# since their obstructions reach their edges and would break the spacing
# rules if they abutted.
set bank_width [macro_width [lindex $banks 0]]
set pair_width [expr {2 * $bank_width + $channel + $macro_gap + 2 * $site_width}]
set x [snap_down [expr {$keep_x0 - 4 * $pair_width - $halo}] 0.432]
for {set pair 0} {$pair < 4} {incr pair} {
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
    -location [list $x $core_y0] -orientation MY -exact
  set x [snap_up [expr {$x + $bank_width + $channel}] $site_width]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
    -location [list $x $core_y0] -orientation R0 -exact
  set x [snap_up [expr {$x + $bank_width + $macro_gap}] $site_width]
}
set bank_top [expr {$core_y0 + [macro_height [lindex $banks 0]]}]

# Fill staging buffers: stacked at the north-west corner, flush with the west
# edge, pins facing east toward the reissue path, with the same gap between
# them as between back-to-back macros.
set fill_height [macro_height [lindex $fills 0]]
set y [snap_down [expr {$core_y1 - $fill_height}] 0.048]
foreach fill $fills {
  place_macro -macro_name [$fill getName] -location [list $core_x0 $y] -orientation MY -exact
  set fill_bottom $y
  set y [snap_down [expr {$y - $fill_height - $macro_gap}] 0.048]
}

# Tag arrays: back to back at the north centre, a band of rows above them for
# the post port registers, pins facing out to both sides of the post path.
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set tag_width [macro_width [lindex $tags 0]]
set tag_y [snap_down [expr {$core_y1 - 8.64 - [macro_height [lindex $tags 0]]}] 0.048]
set x [snap_down [expr {$centre_x - $tag_width}] 0.432]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $x $tag_y] -orientation R0 -exact
place_macro -macro_name [[lindex $tags 1] getName] \
  -location [list [snap_up [expr {$x + $tag_width + $macro_gap}] $site_width] $tag_y] -orientation MY -exact

# Slot-state arrays: back to back in the centre, between the bank row and the
# tag arrays. Even slots face west to the post path, odd slots east to the
# acknowledgment logic.
set state_width [macro_width [lindex $states 0]]
set state_height [macro_height [lindex $states 0]]
set state_y [snap_down [expr {($bank_top + $tag_y - $state_height) / 2.0}] 0.048]
set x [snap_down [expr {$centre_x - $state_width}] 0.432]
place_macro -macro_name [[lindex $states 0] getName] -location [list $x $state_y] -orientation R0 -exact
place_macro -macro_name [[lindex $states 1] getName] \
  -location [list [snap_up [expr {$x + $state_width + $macro_gap}] $site_width] $state_y] -orientation MY -exact

foreach inst [concat $banks $fills $tags $states] {
  $inst setPlacementStatus FIRM
}

# PIN ACCESS
# The fill buffers and the tag and slot-state arrays sit among the logic
# with up to 150 signal pins on one edge. A strip in front of that edge
# takes no cells, so that the pin wires have room to fan out. The rows are
# cut there before the taps go in, so the end caps stand at the far side of
# the strip. A hard placement blockage there caught any periodic tap that
# the die size put inside the strip, which stopped detailed placement.
set pin_strip 3.0
foreach inst [concat $fills $tags $states] {
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $halo + $pin_strip}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x0 [expr {$x1 - $halo - $pin_strip}]
  }
  cut_rows [list $x0 $y0 $x1 $y1]
}

# TAPS
# End caps are tap cells as well, so every row piece beside a macro is tapped
# at both ends however short it is.
tapcell -distance 20 -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# PINS
set corner_gap 3.0
set north_x0 [expr {$centre_x - 60.0}]
set north_x1 [expr {$centre_x + 60.0}]
set east_y0 [expr {$keep_y1 + $corner_gap}]
set east_y1 [expr {$die_height - $corner_gap}]
set west_y0 $corner_gap
set west_y1 [expr {$fill_bottom - 1.0}]

set north_pins [get_ports {post_* plane_up* scan_* clk rst_n}]
set east_pins [get_ports {ack* reissue*}]
set west_pins [get_ports {axi_* ring_*}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names $east_pins -region right:$east_y0-$east_y1
set_io_pin_constraint -pin_names $west_pins -region left:$west_y0-$west_y1
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner_gap -min_distance 2 -min_distance_in_tracks

# POWER GRID
# M1 and M2 rails, M5 to M7 straps that stop at the keep-out, and M8 and M9
# over the whole core. Via pitches on M6-M7 and M8-M9 keep the cut spacing
# that the rule deck wants.
#
# M8 and M9 carry no signals, so their straps are as wide as the rule deck
# allows (2 um), and M8 runs at half the M9 pitch. With 1.6 um straps at one
# pitch the ground of the tag arrays dropped 3.6%, most of it along the M8
# strap and the M9 run to the nearest feed point. The M9 strap centres stay
# where the feed points of the IR-drop run are.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.216 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 21.6 -offset 4.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins are M4 bars across the whole macro. Straps over each
# macro join them on M5, M6 and M7 and reach the M8 straps above. Without
# M7 straps of their own, macros that no core M7 strap crosses hung on a
# few lengthened straps, and the first sign-off read 41% of static drop at
# one tag array.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.216 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

# The keep-out's west and north edges fall across an M7 and an M6 strap of
# the pitches above, and pdngen joined the two by a via at the corner, so a
# strap and five via shapes reached up to 0.28 um into the keep-out. The
# straps are built against a box 0.5 um larger on those two sides, which is
# taken away again once the grid stands.
set grid_margin 0.5
set grid_box [list [um [expr {$keep_x0 - $grid_margin}]] [um $core_y0] [um $core_x1] \
  [um [expr {$keep_y1 + $grid_margin}]]]
set grid_obstructions {}
foreach layer {M6 M7} {
  lappend grid_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$grid_box]
}
pdngen
foreach obstruction $grid_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# PIN EDGE ON M5
# The router reached the pins of these macros from M5 stubs right at their
# edge, which broke the end-of-line and spacing rules against the macros'
# M4 supply bars (about 320 violations). M5 is closed over a 0.4 um band on
# the pin edge, so every pin is entered along its own M4 track.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [concat $fills $tags $states] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - [um 0.1]}]
    set x1 [expr {[$box xMax] + [um 0.3]}]
  } else {
    set x0 [expr {[$box xMin] - [um 0.3]}]
    set x1 [expr {[$box xMin] + [um 0.1]}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# POWER SOURCES
# Feed points on every M9 strap at a fixed pitch along it, for the IR-drop run.
set source_pitch 21.6
write_power_sources $results/power_sources.toml M9 $source_pitch
