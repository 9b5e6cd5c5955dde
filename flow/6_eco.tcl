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
  global skew_nets
  foreach net $skew_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
  set skew_nets {}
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

# CLOCK GATE SKEW
# A clock gate sits at the head of its gated branch, so its clock pin is
# reached earlier than the registers by the depth of that branch (115 to
# 145 ps at the bank data gates), and a late enable loses that much of the
# cycle. Where a gate's enable misses setup, one buffer at a time goes in
# ahead of its clock pin, up to three, while the paths that leave the gated
# registers keep 20 ps. The wires of the new nets are taken as short until
# the step's end, where the block is extracted again. The added delay moves
# the gated registers' capture later as well, which their inputs can only
# gain from; hold at their inputs is repaired by the round that follows.
# The buffers' nets are routed by that round.
set skew_buffer BUFx4_ASAP7_75t_SL
set skew_nets {}
proc pin_slack {iterm minmax} {
  set value [get_property [sta_pin $iterm] [expr {$minmax eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}
proc gated_launch_slack {gate} {
  set worst 1e6
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    foreach iterm [[$sink getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set worst [expr {min($worst, [pin_slack $iterm max])}]
      }
    }
  }
  return $worst
}
for {set step 1} {$step <= 3} {incr step} {
  set inserted 0
  foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} { continue }
    set enable_slack [pin_slack [$gate findITerm ENA] max]
    if {$enable_slack >= 0} { continue }
    set launch_slack [gated_launch_slack $gate]
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    lassign [$gate getOrigin] x y
    set units [expr {double([$block getDefUnits])}]
    insert_buffer -buffer_cell $skew_buffer -load_pins [list [sta_pin $clock_pin]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name skew_buffer \
      -net_name skew_net
    set new_net [$clock_pin getNet]
    set db_buffer [[net_driver $new_net] getInst]
    lappend skew_nets $old_net $new_net
    set added [expr {$launch_slack - [gated_launch_slack $gate]}]
    puts [format "ECO skew %s step %d: enable %.1f ps, gated launch %.1f ps, buffer adds %.1f ps, enable now %.1f ps" \
      [$gate getName] $step $enable_slack $launch_slack $added [pin_slack [$gate findITerm ENA] max]]
    if {[gated_launch_slack $gate] < 20.0} {
      puts "ECO skew [$gate getName]: buffer taken out again, the gated launch keeps less than 20 ps"
      $clock_pin disconnect
      odb::dbInst_destroy $db_buffer
      odb::dbNet_destroy $new_net
      $clock_pin connect $old_net
      set skew_nets [lrange $skew_nets 0 end-2]
      continue
    }
    incr inserted
  }
  puts "ECO skew step $step: $inserted buffers ahead of clock gate pins"
  if {$inserted == 0} { break }
  hook_extract_for_timing $::env(EXTRACTION_RULES)
}
set clock_network {}
foreach clock $block_clocks {
  set clock_network [concat $clock_network [clock_branch [[$block findBTerm $clock] getNet]]]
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
