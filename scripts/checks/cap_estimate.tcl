source [file join [file dirname [info script]] load_layout.tcl]
set stage $::env(CHECK_STAGE)
set spef $::env(CHECK_SPEF)
file delete $spef

# The estimate of the layout stages, with the router's hook that they call.
source $::env(LAYOUT_HOOKS)
if {$stage eq "place"} {
  hook_wire_estimate $tech_estimate_rules_place
} else {
  hook_wire_estimate $tech_estimate_rules
}
switch -- $stage {
  place -
  cts {
    estimate_parasitics -placement -spef_file $spef
  }
  groute {
    if {![grt::have_routes]} {
      error "$layout holds no global routes"
    }
    source flow/layout_util.tcl
    file copy -force [estimate_with_occupancy [file dirname $spef]/occupancy] $spef
  }
  default {
    error "unknown stage $stage"
  }
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "the estimate wrote no parasitics"
}
puts "CAP estimate $stage written to $spef"
