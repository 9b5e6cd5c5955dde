source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/3_scan.odb
source $tech_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] layout_util.tcl]
source [file join [file dirname [info script]] cts_util.tcl]
hook_wire_estimate $tech_estimate_rules_place

# STAGE MARGIN
# Placement works to the clock less its stage margin, so that the clock tree
# and the routes have room. Reports give slack both with and without it.
set margin $tech_setup_margin(place)
read_sdc_with_margin $::env(SDC) $margin

# BLOCK SETTINGS
# Blockages of the block that global placement must see.
source $block_place

# PORT BUFFERS
# A port that meets logic other than a register gets a buffer of its own,
# so that the drive and load of the port reach one cell.
buffer_logic_ports BUFx2_ASAP7_75t_R

# CLOCK PLAN
# After the port buffers, through which the port registers are found. The
# input hold shortfall is timed on the start placement.
estimate_parasitics -placement
plan_clock_latency
plan_input_hold

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -skip_initial_place -density 0.62

# CLOCK GATES
# The clock tree stage puts every clock gate at the centre of its registers,
# up to 110 um from where global placement left it beside its enable logic.
# Each gate goes there now, so that placement times and repairs the enable
# wire that the tree will leave.
foreach gate [clock_gates] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage_timing $reports/3_place place $margin

report_design_area

# The port buffers are new instances: tie their supply pins to the rails.
global_connect
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# CONGESTION
# A global route over the placement for its overflow alone, after the
# database is written, so that the routes are not kept.
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion -verbose
