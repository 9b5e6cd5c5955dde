source $::env(TECH_SETUP)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/3_place.odb
source $tech_layer_rc
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] layout_util.tcl]
source [file join [file dirname [info script]] cts_util.tcl]
set margin $tech_setup_margin(cts)
read_sdc_with_margin $::env(SDC) $margin

# CLOCK WIRES
# Clock nets route on M4 to M7; estimate them as M5 rather than the average
# signal wire, which is over twice as resistive.
set_wire_rc -clock -layer M5

# REGISTER TREE
# Clock gates stay as they are: the tree is built below each gate and the
# gated branches are balanced against the free ones.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 -max_skew 30 -apply_ndr half
set ::clock_tree_built 1
read_sdc_with_margin $::env(SDC) $margin
estimate_parasitics -placement

# MACRO BRANCH
# Every macro input comes from a flop beside it, and the macro hold of 50 ps
# is met by clocking the macro early rather than by hold buffers. Each macro
# clock pin moves up its tree until it leads its input flops by at least
# 45 ps at FF (about 85 ps at SS).
set macro_lead 45.0
foreach inst [macro_instances] {
  foreach pin [macro_clock_pins $inst] {
    set lead [move_clock_pin_earlier $pin [macro_input_flop_clocks $inst $pin] $macro_lead]
    puts [format "CTS macro %s/%s leads its input flops by %.1f ps at FF" \
      [$inst getName] [[$pin getMTerm] getName] $lead]
  }
}

# PORT REGISTER BRANCH
# Port registers keep a shallow branch: the gates that clock only port
# registers hang near the root so that insertion at SS stays near 300 ps,
# which leaves the AXI outputs their budget.
set port_target 300.0
set port_gates [port_register_gates]
foreach gate $port_gates {
  move_gate_toward_root $gate $port_target
}
report_port_register_insertion $port_gates $port_target

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again before repair.
read_sdc_with_margin $::env(SDC) $margin
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_stage_timing $reports/4_cts cts $margin

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
