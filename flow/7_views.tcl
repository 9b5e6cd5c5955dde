source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(TECH_CORNERS)

read_db $results/6_final.odb
source $tech_layer_rc
source [file join [file dirname [info script]] layout_util.tcl]

# TIMING VIEW
# One corner and one mode a session, so that no other corner's delays reach
# this view, from the mode's constraints without set_driving_cell, whose cell
# would be counted into every arc of the clock port. A functional view is
# named after the top and the corner, a view of another mode after the top,
# the mode and the corner.
set mode func
if {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne ""} {
  set mode $::env(VIEWS_MODE)
}
if {$mode eq "func"} {
  set constraints $::env(SDC)
  set view ${block_top}_$corner
} elseif {$mode eq "shift"} {
  set constraints $::env(SHIFT_SDC)
  set view ${block_top}_shift_$corner
} else {
  error "views: no constraints for mode '$mode'"
}
set ::clock_tree_built 1
set source [open $constraints]
set lines [split [read $source] "\n"]
close $source
set sdc $views/$view.sdc
set handle [open $sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
read_sdc $sdc
read_spef $results/6_final_$corner.spef
write_timing_model -corner $corner -library_name $view $views/$view.lib
puts "VIEWS $mode $corner library $view"

# ABSTRACT
# Written once, with the functional session at the slow corner. The abstract
# blocks every layer in use over the whole outline, so each keep-out is cut
# out of it again on the layers that the block leaves free there. A keep-out
# is a hard placement blockage with routing obstructions of the block on the
# same box. Where it meets the core edge the opening runs on to the outline,
# so that the chip's wires can reach it.
if {$corner eq "SS" && $mode eq "func"} {
  set abstract $views/$block_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set openings {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $edges} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {$layers eq {}} {
      continue
    }
    lassign $edges x0 y0 x1 y1
    if {$x0 <= [$core xMin]} { set x0 [$die xMin] }
    if {$y0 <= [$core yMin]} { set y0 [$die yMin] }
    if {$x1 >= [$core xMax]} { set x1 [$die xMax] }
    if {$y1 >= [$core yMax]} { set y1 [$die yMax] }
    set microns [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $units}}]
    lappend openings --open [join [lsort -unique $layers] ,]:[join $microns ,]
  }
  puts [exec python3 [file join [file dirname [info script]] abstract_keepouts.py] {*}$openings $abstract]
}
