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

# FAILOVER STREAM
# The row register of the failover stream (out_data) is held midway between
# the staging buffers' pin edge and the east edge, so that the 256-bit path
# from the buffers to the reissue queues has its register stage halfway. The
# box lies east of the slot-state arrays, at 0.7 of the core height, where
# the fill buffers' rows and the reissue queues' rows overlap. Left free,
# the register went next to the queues, and the buffers' read data crossed
# the die unregistered.
set stream_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_failover.out_data*} [$inst getName]]} {
    lappend stream_flops $inst
  }
}
if {[llength $stream_flops] == 0} {
  error "no failover stream registers (u_failover.out_data) to hold"
}
set fill_edge 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set fill_edge [expr {max($fill_edge, [[$inst getBBox] xMax])}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set middle_x [expr {($fill_edge + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) * 0.7}]
set region [odb::dbRegion_create [ord::get_db_block] failover_stream]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle_x - [um 5]}] [expr {int($middle_y - [um 20])}] \
  [expr {$middle_x + [um 20]}] [expr {int($middle_y + [um 20])}]
set group [odb::dbGroup_create $region failover_stream]
foreach inst $stream_flops {
  $group addInst $inst
}
puts [format "PLACE %d stream registers held near x %.1f um" [llength $stream_flops] \
  [expr {$middle_x / double([[ord::get_db_block] getDefUnits])}]]
