source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/5_2_route.odb
source $tech_layer_rc
source [file join [file dirname [info script]] layout_util.tcl]
source [file join [file dirname [info script]] cts_util.tcl]
set margin $tech_setup_margin(drt)
set ::clock_tree_built 1
read_sdc_with_margin $::env(SDC) $margin
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set_cut_resistance
hook_extract_for_timing $::env(EXTRACTION_RULES)
report_stage_timing $reports/6_eco_before eco_before $margin

# ECO ROUND
# Repair on extracted wires with the clock network held, legalize, take the
# wires off every net whose pins changed or moved, and route those nets again
# incrementally. A round that changes no cell routes nothing.
#
# Slew is held to 90% of the cells' 320 ps limit in this round. The sign-off
# extraction read up to 7% more slew than this stage's own on a few long nets
# (0.341 ns against 0.320 ns in a whole run), so a pin just under the limit
# here can be over it there. The repair runs whatever the violation count
# says, since the count did not see those pins at 288 ps.
set eco_max_transition 288
set_max_transition $eco_max_transition [current_design]
set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < 0}]
puts "ECO setup miss $setup_miss hold miss $hold_miss"
set clock_network {}
foreach clock $block_clocks {
  set clock_network [concat $clock_network [clock_branch [[$block findBTerm $clock] getNet]]]
}

# SCAN ENABLE SLEW
# The scan enable is constant under the mode's case analysis, so neither the
# slew count nor the design repair would see its tree. Sign-off judges slew
# at its pins in both modes, so the case is lifted for both.
proc slew_misses {} {
  global scan_enable margin eco_max_transition
  unset_case_analysis [get_ports $scan_enable]
  set count [sta::max_slew_violation_count]
  read_sdc_with_margin $::env(SDC) $margin
  set_max_transition $eco_max_transition [current_design]
  return $count
}

# One round: repair, legalize, take the wires off every net whose cells
# changed or moved, and route those nets again. Returns the number of nets
# routed again; a round that changes no cell routes nothing.
proc eco_round {tag setup_repair hold_repair} {
  global block clock_network tech_hold_only reports scan_enable margin eco_max_transition
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  foreach object $clock_network {
    $object setDoNotTouch 1
  }
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  read_sdc_with_margin $::env(SDC) $margin
  set_max_transition $eco_max_transition [current_design]
  if {$setup_repair} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  if {$hold_repair} {
    unset_dont_use $tech_hold_only
    repair_timing -hold -hold_margin 0
    set_dont_use $tech_hold_only
  }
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
  return [dict size $touched]
}

eco_round round1 $setup_miss 1

# SLEW ROUNDS
# The buffers that a round adds are timed on estimated wires until they are
# routed. On the sixteen-job layout the nets into the slew buffers of the
# bank pair capture registers came out longer than estimated, and sign-off
# read four pins over the limit (worst 0.426 ns) after one round. Each
# further round times the routed wires again and repairs what is over 90%
# of the limit, up to four rounds. Hold is repaired in such a round only
# where it misses, since the hold repair pads narrowly met endpoints in every
# call (33 to 199 buffers a round) and each batch moves nets again.
for {set round 2} {$round <= 5} {incr round} {
  hook_extract_for_timing $::env(EXTRACTION_RULES)
  set slew_misses [slew_misses]
  set hold_miss [expr {[sta::worst_slack -min] < 0}]
  puts "ECO round$round before: $slew_misses slew violations at 288 ps, hold miss $hold_miss"
  if {$slew_misses == 0 && !$hold_miss} {
    break
  }
  eco_round round$round 0 $hold_miss
}
hook_extract_for_timing $::env(EXTRACTION_RULES)
puts "ECO after the rounds: [slew_misses] slew violations at 288 ps, hold miss [expr {[sta::worst_slack -min] < 0}]"

hook_check_routing $reports/6_eco_check.rpt
puts "ECO [count_violations $reports/6_eco_check.rpt] routing violations"

write_db $results/6_eco.odb
write_def $results/6_eco.def

hook_extract_for_timing $::env(EXTRACTION_RULES)
report_stage_timing $reports/6_eco eco $margin
