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
# One corner a session, so that no other corner's delays reach this view,
# from the constraints without set_driving_cell, whose cell would be counted
# into every arc of the clock port.
set ::clock_tree_built 1
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $views/${block_top}_$corner.sdc
set handle [open $sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
read_sdc $sdc
read_spef $results/6_final_$corner.spef
write_timing_model -corner $corner -library_name ${block_top}_$corner $views/${block_top}_$corner.lib

# ABSTRACT
# Written once, with the slow corner's session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$block_top.lef
}
