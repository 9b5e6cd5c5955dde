source [file join [file dirname [info script]] load_layout.tcl]
set stage $::env(CHECK_STAGE)
set spef $::env(CHECK_SPEF)
file delete $spef

# Clock nets are estimated as the clock tree stage does, on M5.
switch -- $stage {
  place {
    estimate_parasitics -placement -spef_file $spef
  }
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef
  }
  groute {
    if {![grt::have_routes]} {
      error "$layout holds no global routes"
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing -spef_file $spef
  }
  default {
    error "unknown stage $stage"
  }
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "the estimate wrote no parasitics"
}
puts "CAP estimate $stage written to $spef"
