source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/5_1_groute.odb
source $tech_layer_rc
source [file join [file dirname [info script]] layout_util.tcl]

# DETAILED ROUTE
# Pins are reached from M1, wires run on the signal layers along the global guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "ROUTE [count_violations $reports/5_route_drc.rpt] violations after detailed routing"

# The database is written before extraction, which drops the router's
# patches from the session.
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# TIMING
set margin $tech_setup_margin(drt)
set ::clock_tree_built 1
read_sdc_with_margin $::env(SDC) $margin
set_cut_resistance
hook_extract_for_timing $::env(EXTRACTION_RULES)
report_stage_timing $reports/5_route route $margin
report_design_area
