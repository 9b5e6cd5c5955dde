source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/4_cts.odb
source $tech_layer_rc
source [file join [file dirname [info script]] layout_util.tcl]
hook_wire_estimate $tech_estimate_rules
source [file join [file dirname [info script]] cts_util.tcl]
set margin $tech_setup_margin(grt)
set ::clock_tree_built 1
read_sdc_with_margin $::env(SDC) $margin
set block [ord::get_db_block]

# SCAN INPUTS
# In shift mode a scan input reaches the first flop of its chain through a
# wire alone, and can miss hold there at sign-off. The functional
# constraints cut these paths, so no repair sees them: each gets a hold
# delay cell, held against removal. They
# go in ahead of the global route, so that the repair below works on routed
# estimates.
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match ${scan_in}* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} { continue }
  set safe [string map {[ _ ] _} [$bterm getName]]
  set delay [odb::dbInst_create $block $hold_master scan_hold_$safe]
  set inner [odb::dbNet_create $block scan_hold_net_$safe]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $inner
  lassign [[lindex $loads 0] getAvgXY] - x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}
global_connect
detailed_placement

# GLOBAL ROUTE
# M1 is left to the cells' own pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/5_groute_congestion.rpt -allow_congestion -verbose
estimate_with_occupancy $results/occupancy
report_stage_timing $reports/5_groute_before groute_before $margin

# TIMING REPAIR
# Repair on the global routes with the clock network held, as after the
# tree, then route every net again. A full global route takes seconds here
# and leaves no net of a new cell without its guide.
set clock_network {}
foreach clock $block_clocks {
  set clock_network [concat $clock_network [clock_branch [[$block findBTerm $clock] getNet]]]
}
foreach object $clock_network {
  $object setDoNotTouch 1
}
# The slew margin covers what detailed routing adds to the global routes.
# The scan enable is constant under this mode's case analysis, so repair
# would pass its tree by. Its slew still counts at the test pins of the
# clock gates, so the case is lifted for the design repair alone.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 15 -cap_margin 10
read_sdc_with_margin $::env(SDC) $margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_dont_use $tech_hold_only
repair_timing -hold -hold_margin 5
set_dont_use $tech_hold_only
detailed_placement
foreach object $clock_network {
  $object setDoNotTouch 0
}
check_placement -verbose
global_route -congestion_report_file $reports/5_groute_congestion.rpt -allow_congestion -verbose

estimate_with_occupancy $results/occupancy
report_stage_timing $reports/5_groute groute $margin
report_design_area

write_db $results/5_1_groute.odb
write_def $results/5_1_groute.def
write_guides $results/5_1_groute.guide
