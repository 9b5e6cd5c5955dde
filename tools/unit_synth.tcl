lassign $argv top out_dir memory_bits
set sources [lrange $argv 3 end]
source build/tech/tech_vars.tcl
set_thread_count 3

# LIBRARIES
foreach lib $tech_synthesis_liberty(SS) {
  read_liberty $lib
}

# REGISTERS
# Names and polarity are kept so that the comparison pairs most registers
# by name. A memory model of the unit is built from registers, since the
# comparison has to see the reads that a mutant adds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_memory_limit $memory_bits

# DESIGN
read_rtl -top $top {*}$sources
link_design

set placed_gates [get_cells -hierarchical -filter "ref_name == $tech_clock_gate"]
if {[llength $placed_gates]} {
  set_dont_touch $placed_gates
}

# BUILD
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v
write_hints $out_dir/hints
