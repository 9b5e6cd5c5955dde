source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(PARTS_THREADS)
read_db $::env(PARTS_LAYOUT)
source $tech_layer_rc
source flow/layout_util.tcl
source flow/cts_util.tcl

# CLOCKS
# propagated: the built tree. plan: the set-up's clock plan, as placement
# times it. A file of sink latencies: ideal clocks with each listed pin at
# its own early and late insertion, and each listed clock at its own.
set clocks $::env(PARTS_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc_with_margin $::env(SDC) 0

# PARASITICS
if {$::env(PARTS_SPEF) ne ""} {
  read_spef $::env(PARTS_SPEF)
} else {
  # PARTS_STAGE names the stage whose estimate is taken: place or cts.
  switch -- $::env(PARTS_STAGE) {
    place { hook_wire_estimate $tech_estimate_rules_place }
    cts { hook_wire_estimate $tech_estimate_rules }
    default { error "PARTS_STAGE must be place or cts" }
  }
  estimate_parasitics -placement
}

if {$clocks eq "plan"} {
  plan_clock_latency
} elseif {$clocks ne "propagated"} {
  foreach clock $::block_clocks {
    set_clock_transition $::env(PARTS_TRANSITION) [get_clocks $clock]
  }
  set handle [open $clocks]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name kind late early
    if {$kind eq "clock"} {
      set_clock_latency -max $late [get_clocks $name]
      set_clock_latency -min $early [get_clocks $name]
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { continue }
    set_clock_latency -max $late $pin
    set_clock_latency -min $early $pin
    incr count
  }
  close $handle
  puts "PARTS $count sink latencies from $clocks"
}
if {$::env(PARTS_PAD)} {
  plan_input_hold
}

# SINK ARRIVALS
# Late and early arrival at SS and slew of every clock sink, with its kind
# as the clock plan sees it.
if {$::env(PARTS_SINKS) ne ""} {
  foreach inst [port_registers 3] {
    set is_port($inst) 1
  }
  set out [open $::env(PARTS_SINKS) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set kind macro
      set pins [macro_clock_pins $inst]
    } elseif {[is_clock_gate $inst]} {
      set kind gate
      set pins [list [$inst findITerm CLK]]
    } elseif {[is_register $inst]} {
      set pins [list [$inst findITerm CLK]]
      if {[clock_root [lindex $pins 0]] ne $::block_clock} {
        set kind other_register
      } elseif {[info exists is_port($inst)]} {
        set kind port_register
      } else {
        set kind register
      }
    } else {
      continue
    }
    foreach pin $pins {
      if {[catch {clock_arrival $pin SS late} late]} { continue }
      set early [clock_arrival $pin SS early]
      set slew [get_property [sta_pin $pin] slew_max]
      puts $out [join [list [pin_name $pin] $kind $late $early $slew] \t]
    }
  }
  close $out
}

# SETUP ENDPOINTS
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
set out [open $::env(PARTS_OUT) w]
foreach end $ends {
  puts $out [format "%s\t%s\t%.3f" [get_full_name [$end pin]] [$end check_role] [expr {[$end slack] * 1e12}]]
}
close $out
puts "PARTS [llength $ends] endpoints to $::env(PARTS_OUT)"
