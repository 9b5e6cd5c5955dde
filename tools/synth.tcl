lassign $argv top out_dir parameters sdc_file
set sources [lrange $argv 4 end]
source build/tech/tech_vars.tcl
set_thread_count 4

# LIBRARIES
# The first Liberty file sets the units, so the cells come first and the
# macros last, each file once.
foreach lib $tech_synthesis_liberty(SS) {
  read_liberty $lib
}
foreach lib $tech_macro_liberty {
  read_liberty $lib
}
read_lef {*}$tech_lef
read_lef {*}$tech_macro_lef
flow_source $tech_layer_rc

# CELLS
set list [open $tech_dir/cells/synthesis.txt]
set synthesis_cells [split [string trim [read $list]] "\n"]
close $list
set_dont_use {*_ASAP7_75t_*}
unset_dont_use $synthesis_cells
set_tie_cells -high $tech_tie_high -low $tech_tie_low

# REGISTERS
# Registers keep their names and polarity so that the equivalence and
# register checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Only the gates that the RTL places. With inference on, synthesis put 934
# gates behind the RTL's own, and the clock tree stage's port branch moved
# such an inner gate onto the port clock past the outer one, which changed
# the AXI slices' registers (equivalence of the routed netlist failed).
set_clock_gating -off

# DESIGN
set options {}
foreach parameter [split $parameters ,] {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$sources
link_design

# The gates that the RTL places stay, also those that are always enabled.
set placed_gates [get_cells -hierarchical -filter "ref_name == $tech_clock_gate"]
if {[llength $placed_gates]} {
  set_dont_touch $placed_gates
}
puts "SYNTH clock gates from the RTL: [llength $placed_gates]"

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 1000 -format end > $out_dir/endpoints.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# NETLIST
write_netlist -flat $out_dir/$top.v
write_hints $out_dir/hints
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $out_dir/$top.sdc w]
puts -nonewline $sdc_out [netlist_names $sdc_text]
close $sdc_out
