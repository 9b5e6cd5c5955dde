# CLOCKS
# Times are in ps and loads in fF, the units of the kit's Liberty.
# The tester drives both clock ports from one source at 100 MHz, so the two
# domains are synchronous here and the chains may cross between them.
create_clock -name clk -period 10000 [get_ports clk]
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
# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# SCAN PORTS, CLK
set_input_delay {*}$core_edge -max 2500 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds them during shift. They keep the shift budget so that
# every port register stays constrained.
set core_in [get_ports -filter "direction == input" {post_* plane_* ack* reissue* axi_*}]
set core_out [get_ports -filter "direction == output" {post_* ack* reissue* axi_*}]
set_input_delay {*}$core_edge -max 2500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$ring_edge -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# RESETS
# Both resets are asynchronous and enter two-flop synchronizers only. The
# input delays name the domain of each, and the bound overrides them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
