source [file join [file dirname [info script]] load_layout.tcl]
set stage $::env(CHECK_STAGE)
set out_path $::env(CHECK_OUT)
file delete $out_path

# CONSTRAINTS
# Clocks are propagated from the clock tree on, as the SDC decides from
# clock_tree_built. Placement times as the placement stage does, with the
# planned clock insertion and input hold delay of the technology set-up.
if {$stage in {cts route}} {
  set ::clock_tree_built 1
}
if {$stage eq "place"} {
  source $::env(BLOCK_SETTINGS)
  source flow/layout_util.tcl
  source flow/cts_util.tcl
  read_sdc_with_margin $::env(CHECK_SDC) 0
} else {
  read_sdc $::env(CHECK_SDC)
}

# PARASITICS
switch -- $stage {
  place -
  cts {
    source $::env(LAYOUT_HOOKS)
    if {$stage eq "place"} {
      hook_wire_estimate $tech_estimate_rules_place
    } else {
      hook_wire_estimate $tech_estimate_rules
    }
    estimate_parasitics -placement
    if {$stage eq "place"} {
      plan_clock_latency
      plan_input_hold
    }
  }
  route {
    set spef $::env(CHECK_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  default {
    error "unknown stage $stage"
  }
}

# SETUP ENDPOINTS
# The worst path to each endpoint: name, check and slack in ps.
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no setup path is timed"
}
set out [open $out_path.part w]
foreach end $ends {
  puts $out [format "%s\t%s\t%.3f" [get_full_name [$end pin]] [$end check_role] [expr {[$end slack] * 1e12}]]
}
close $out
file rename -force $out_path.part $out_path
puts "SLACK $stage [llength $ends] endpoints written to $out_path"
