source $::env(TECH_SETUP)
read_verilog $::env(NETLIST)
link_design rdc_top

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
