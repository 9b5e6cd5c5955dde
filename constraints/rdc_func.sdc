# CLOCKS
# Times are in ps and loads in fF, the units of the kit's Liberty.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their own delays take 10% each way.
set typical_only {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
foreach macro $typical_only {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# TEST
# Scan is off in this mode. The scan ports carry data only in shift mode,
# which rdc_shift.sdc times.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# POST AND PLANE STATUS, CLK
set post_in [get_ports -filter "direction == input" post_*]
set post_out [get_ports -filter "direction == output" post_*]
set_input_delay {*}$core_edge -max 450 $post_in
set_input_delay {*}$core_edge -min 0 $post_in
set_output_delay {*}$core_edge -max 450 $post_out
set_output_delay {*}$core_edge -min 0 $post_out
set_input_delay {*}$core_edge -max 450 [get_ports plane_*]
set_input_delay {*}$core_edge -min 0 [get_ports plane_*]

# ACKNOWLEDGMENT, CLK
set ack_in [get_ports -filter "direction == input" ack*]
set ack_out [get_ports -filter "direction == output" ack*]
set_input_delay {*}$core_edge -max 625 $ack_in
set_input_delay {*}$core_edge -min 0 $ack_in
set_output_delay {*}$core_edge -max 625 $ack_out
set_output_delay {*}$core_edge -min 0 $ack_out

# REISSUE, CLK
set reissue_in [get_ports -filter "direction == input" reissue*]
set reissue_out [get_ports -filter "direction == output" reissue*]
set_input_delay {*}$core_edge -max 560 $reissue_in
set_input_delay {*}$core_edge -min 0 $reissue_in
set_output_delay {*}$core_edge -max 560 $reissue_out
set_output_delay {*}$core_edge -min 0 $reissue_out

# AXI4 MASTER, CLK
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_edge -max 680 $axi_in
set_input_delay {*}$core_edge -min 0 $axi_in
set_output_delay {*}$core_edge -max 680 $axi_out
set_output_delay {*}$core_edge -min 0 $axi_out

# REGISTER RING, RING_CLK
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# RESETS
# Both resets are asynchronous and enter two-flop synchronizers only. The
# input delays name the domain of each, and the bound, which overrides them,
# keeps the skew across the first stages under one core period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The register ring crosses by request and acknowledge through two-flop
# synchronizers with the data held steady. The bound keeps every bit of a
# bus within one core period, so it settles before the request is seen.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# SCAN PORTS
# In this mode scan_in feeds only scan inputs that scan_en deselects, and
# scan_out is not captured. A chain may start or end in either clock domain,
# so both are bounded like asynchronous ports rather than timed.
set_input_delay {*}$core_edge 0 [get_ports scan_in*]
set_output_delay {*}$core_edge 0 [get_ports scan_out*]
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
# Scan ports have no hold relation in this mode.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
