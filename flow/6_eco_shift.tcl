source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/6_eco.odb
source $tech_layer_rc
source [file join [file dirname [info script]] layout_util.tcl]
source [file join [file dirname [info script]] cts_util.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# SHIFT MODE HOLD
# The functional constraints leave the crossings between asynchronous
# clocks without a hold check, while in shift mode every clock comes from
# one source and those paths are timed, and can be short at FF. This round
# repairs hold under the shift constraints alone, with the clock network
# held, and routes the touched nets again.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_cut_resistance
hook_extract_for_timing $::env(EXTRACTION_RULES)
report_stage_timing $reports/6_eco_shift_before eco_shift_before 0

# Sign-off extracts the routed wires again with its own rules. On the layout
# of the crossbar RTL it read the ring-to-core paths 4 ps shorter on hold than
# this stage did (1.4 ps here, -2.6 ps there), so the round repairs to a
# margin of 10 ps.
set shift_hold_margin 10.0

# One incremental round: the repair given runs with the clock network held,
# then the touched nets are routed again.
proc eco_reroute {tag repair} {
  global block block_clocks reports
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  set clock_network {}
  foreach clock $block_clocks {
    set clock_network [concat $clock_network [clock_branch [[$block findBTerm $clock] getNet]]]
  }
  foreach object $clock_network {
    $object setDoNotTouch 1
  }

  global_route -start_incremental
  uplevel #0 $repair
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO $tag [dict size $touched] nets routed again"
  global_route -end_incremental
  foreach object $clock_network {
    $object setDoNotTouch 0
  }
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $reports/6_eco_${tag}_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

set hold_miss [expr {[sta::worst_slack -min] < $shift_hold_margin}]
puts "ECO shift hold miss $hold_miss"
if {$hold_miss} {
  eco_reroute shift {
    unset_dont_use $tech_hold_only
    repair_timing -hold -hold_margin $shift_hold_margin
    set_dont_use $tech_hold_only
  }
}

# FUNCTIONAL SETUP AFTER THE SHIFT ROUND
# The shift round times nothing of the functional mode, and its hold cells and
# new wires can lengthen a functional path: on the layout of the repaired
# crossbar RTL an input path from a reissue ready port to a counter went from
# met to -12.9 ps here and -5.6 ps in sign-off. Setup under the functional
# constraints is repaired once more, without taking buffers out, so that the
# shift round's hold cells stay, to a margin of 10 ps, since this stage and
# sign-off have read single paths up to 8 ps apart either way.
set func_setup_margin 10.0
read_sdc_with_margin $::env(SDC) 0
hook_extract_for_timing $::env(EXTRACTION_RULES)
set func_setup [sta::worst_slack -max]
puts [format "ECO func setup after the shift round %.1f ps" $func_setup]
if {$func_setup < $func_setup_margin} {
  eco_reroute func_setup {
    repair_timing -setup -setup_margin $func_setup_margin -skip_pin_swap -skip_buffer_removal
  }
  hook_extract_for_timing $::env(EXTRACTION_RULES)
  puts [format "ECO func setup after its round %.1f ps" [sta::worst_slack -max]]
}
read_sdc $::env(SHIFT_SDC)
hook_extract_for_timing $::env(EXTRACTION_RULES)
puts [format "ECO shift hold after the rounds %.1f ps" [sta::worst_slack -min]]

hook_check_routing $reports/6_eco_shift_check.rpt
puts "ECO shift [count_violations $reports/6_eco_shift_check.rpt] routing violations"

write_db $results/6_eco.odb
write_def $results/6_eco.def

hook_extract_for_timing $::env(EXTRACTION_RULES)
report_stage_timing $reports/6_eco_shift eco_shift 0
