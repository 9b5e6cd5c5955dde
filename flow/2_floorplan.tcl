source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)

read_verilog $::env(NETLIST)
link_design $block_top
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] layout_util.tcl]

# CORE SIZE
# Utilization counts cells, taps and macros over the core less the keep-out.
set row_height 0.27
set site_width 0.054

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps are not in yet: take one tap every 40 um of row (every 20 um with the
# neighbouring rows) and four end caps a row.
set tap_master [[ord::get_db] findMaster $tech_tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout * $keepout}]
set core_width [expr {sqrt($core_area * $aspect)}]
set rows [expr {$core_width / $aspect / $row_height}]
set tap_estimate [expr {$rows * ($core_width / 40.0 + 4) * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization + $keepout * $keepout}]
set core_width [expr {sqrt($core_area * $aspect)}]

# Width on 0.432 um (sites and M5 tracks), height on 2.16 um (rows and M4 tracks).
set core_width [expr {round($core_width / 0.432) * 0.432}]
set core_height [expr {round($core_width / $aspect / 2.16) * 2.16}]
puts [format "SIZE cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts [format "SIZE derived core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

# OUTLINE OF RECORD
# A block that gives its die as outline_die (width and height in um) keeps
# that outline whatever its netlist, so that an ECO or a later netlist
# cannot move it. Without it the derived size above is used.
if {[info exists outline_die] && [llength $outline_die] > 0} {
  lassign $outline_die die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  if {abs($core_width / 0.432 - round($core_width / 0.432)) > 1e-6 || abs($core_height / 2.16 - round($core_height / 2.16)) > 1e-6} {
    error "outline of record $die_width x $die_height um leaves a core off the 0.432 x 2.16 um grid"
  }
  set outline_kind record
} else {
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set outline_kind derived
}
puts [format "SIZE core %.3f x %.3f um, die %.3f x %.3f um (%s outline)" $core_width $core_height $die_width $die_height $outline_kind]

initialize_floorplan -site $tech_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# TRACKS
# Offsets and pitches of the kit's routing grid. M2 repeats seven tracks in every cell row.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# BLOCK FLOORPLAN
# The block's own keep-out, macros, taps, pins and power grid.
source $block_floorplan

# A tap under a hard blockage stops detailed placement two stages later, so
# it stops the floorplan here.
set buried {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend buried [$inst getName]
    }
  }
}
if {[llength $buried] > 0} {
  error "[llength $buried] taps under a placement blockage: [lrange $buried 0 4]"
}

# STARTING UTILIZATION
# Cells, taps and macros over the core less the keep-out, for the outline in
# force. It is kept in the database for the placement check.
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set free_area [expr {$core_width * $core_height - $keepout * $keepout}]
set start_utilization [expr {100.0 * $used_area / $free_area}]
odb::dbDoubleProperty_create $block starting_utilization $start_utilization
odb::dbDoubleProperty_create $block utilization_area $free_area
odb::dbStringProperty_create $block outline $outline_kind
puts [format "SIZE starting utilization %.2f%% over %.1f um2 (%s outline), target %.0f%%" \
  $start_utilization $free_area $outline_kind [expr {100 * $utilization}]]

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
