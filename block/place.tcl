# Channels between the mirrored bank pairs: the gap between a bank whose pins
# face east (MY) and the next bank to its east, as {x0 y0 x1 y1} in microns.
proc bank_channels {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
  set channels {}
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1 orient
    lassign [lindex $boxes [expr {$i + 1}]] next_x0 - - - next_orient
    if {$orient eq "MY" && $next_orient eq "R0" && $next_x0 > $x1} {
      lappend channels [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$next_x0 / double($dbu)}] [expr {$y1 / double($dbu)}]
    }
  }
  return $channels
}

# CHANNEL MOUTHS
# The bank channels carry every bank pin. Soft blockages at their north ends
# keep the placer from filling the mouths with logic that the routes need.
set mouth 6.0
foreach {x0 y0 x1 y1} [bank_channels] {
  create_blockage -region [list $x0 [expr {$y1 - $mouth}] $x1 $y1] -soft
}
