# DESIGN
set block_top rdc_top
set block_clock clk                 ;# core clock, the one that port budgets count from
set block_clocks {clk ring_clk}
set block_resets {rst_n ring_rst_n}

# FLOORPLAN
# Utilization counts cells, taps and macros over the core less the keep-out,
# a square of side keepout at one corner of the core.
set utilization 0.54
set aspect 1.4
set keepout 35.0
set core_margin 2.16
set outline_die {303.696 218.160}   ;# die width and height in um, derived at 54% from the netlist of the crossbar RTL
set block_floorplan [file join [file dirname [info script]] floorplan.tcl]

# SCAN
# Flops are ordered clock by clock in the order given, each clock's flops in
# serpentine bands, and cut into equal chains. Ring-domain flops lead, so the
# one chain that holds both domains passes from ring_clk to clk once.
set chain_count 16
set scan_order {ring_clk 8 clk 32}  ;# clock, bands
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# PLACEMENT
set block_place [file join [file dirname [info script]] place.tcl]

# CLOCK TREE
# Ports that are not data ports of the core clock, as patterns: their
# registers are no port registers.
set cts_port_exclude {clk rst_n scan_* ring_*}
set cts_macro_lead 45.0             ;# ps at FF, from the specification
set cts_aligned_clocks {ring_clk}   ;# brought to the core insertion for shift mode

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
