source [file join [file dirname [info script]] load_layout.tcl]
set spef $::env(CHECK_SPEF)
file delete $spef

# EXTRACTION
# The kit's rules, one process corner, coupling kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "extraction wrote no parasitics"
}
puts "CAP extraction written to $spef"
