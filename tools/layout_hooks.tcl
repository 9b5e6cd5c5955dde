# Options and commands of laypnr that OpenROAD lacks. The stage scripts in
# flow/ reach them only through these procedures, so another router needs
# only its own copy of this file.

# CLOCK TREE
# Clock gates are not copied while the tree is built, so the netlist keeps
# the gates that synthesis made.
proc hook_tree_options {} {
  return {-no_gate_clones}
}

# WIRE ESTIMATES
# Placement and global route estimates foretell extraction from the rules
# file given (set_extraction_rules_file). A later set_layer_rc -layer or
# set_wire_rc switches the forecast off again, so a stage calls this after
# it has read the set-up's layer RC. Under the forecast the tool prices clock
# nets by their layers and takes no set_wire_rc -clock value.
proc hook_wire_estimate {rules} {
  if {![file exists $rules]} {
    error "no estimate rules at $rules"
  }
  set_extraction_rules_file $rules
}

# EXTRACTION
# Extraction for a stage report, kept even where the route still has
# faults, so that a partly clean route still gets its slack. -for_timing
# hands it to the timer: without it the timer kept the global-route
# estimates, and the ECO round missed twelve slew misses and a shift-mode
# hold miss that the whole sign-off run found.
proc hook_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
}

# ROUTING CHECK
proc hook_check_routing {report} {
  detailed_route -check_only -output_drc $report
}

# REPORTS
proc hook_report_failures {path} {
  report_failing_paths -format tsv -max_count 200 -file $path
}
