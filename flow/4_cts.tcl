source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/3_place.odb
source $tech_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] layout_util.tcl]
hook_wire_estimate $tech_estimate_rules
source [file join [file dirname [info script]] cts_util.tcl]
set margin $tech_setup_margin(cts)
read_sdc_with_margin $::env(SDC) $margin
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TREE CELLS
# SLVT buffers of whole drive only, which keep the register insertion near
# 300 ps at SS where LVT gives about 400. Leaves drive at most 30 pins over
# 50 um, and no wire between two tree cells is longer than the buffer
# distance.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx12f_ASAP7_75t_SL
set buffer_distance 100
set cluster_size 30
set cluster_diameter 50
set max_skew 25
set tree_options [list -buf_list $tree_buffers -root_buf $root_buffer \
  -distance_between_buffers $buffer_distance -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -max_skew $max_skew -apply_ndr half {*}[hook_tree_options]]

# The macro branch has few pins spread over the die and only has to arrive
# early. It is built from the largest SLVT buffers with long wires between
# them and small clusters, which puts it well ahead of the register tree.
set macro_options [list -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -distance_between_buffers 150 -sink_clustering_size 4 -max_skew 60 -apply_ndr half {*}[hook_tree_options]]

# PORT REGISTERS
# Found before any clock pin moves: registers within three cells of a data
# port, and the clock gates that clock port registers alone.
set port_levels 3
set port_flops [port_registers $port_levels]
set port_gates [port_register_gates $port_flops]
set clock_net [[$block findBTerm $block_clock] getNet]
set gated_port_flops {}
foreach gate $port_gates {
  set gated_port_flops [concat $gated_port_flops [clock_sinks [[$gate findITerm GCLK] getNet]]]
}
set free_port_pins {}
foreach flop $port_flops {
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] eq $clock_net} {
    lappend free_port_pins $clock_pin
  }
}
puts "CTS [llength $port_flops] port registers: [llength $gated_port_flops] behind [llength $port_gates] port gates, [llength $free_port_pins] on the root net"

# BRANCH ROOTS
# The port gates with the port registers that have no gate, and the macro
# clock pins, move to nets of their own, each driven by a root buffer beside
# the clock pin. Every other load of the clock is taken off for the moment.
set core [$block getCoreArea]
set clock_box [[lindex [[$block findBTerm $block_clock] getBPins] 0] getBBox]
set root_y [expr {[$core yMax] - 8 * [um 0.27]}]
set port_root [branch_root ${block_clock}_port $root_buffer [$clock_box xMin] $root_y]
set macro_root [branch_root ${block_clock}_macro $root_buffer [$clock_box xMax] $root_y]
foreach pin [concat [lmap gate $port_gates {$gate findITerm CLK}] $free_port_pins] {
  $pin disconnect
  $pin connect [[$port_root findITerm Y] getNet]
}
set macro_pins {}
foreach inst [macro_instances] {
  foreach pin [macro_clock_pins $inst] {
    if {[$pin getNet] ne $clock_net} {
      error "[pin_name $pin] is not on the root clock net"
    }
    lappend macro_pins $pin
    $pin disconnect
    $pin connect [[$macro_root findITerm Y] getNet]
  }
}
puts "CTS [llength $macro_pins] macro clock pins on their own branch"
set core_loads {}
foreach iterm [$clock_net getITerms] {
  lappend core_loads $iterm
  $iterm disconnect
}

# PORT AND MACRO BRANCHES
# Each branch is built alone from the clock root, so the builder balances
# it over its own gates and pins only, then held and taken off the root.
set port_branch [build_branch $clock_net $port_root $tree_options]
set macro_branch [build_branch $clock_net $macro_root $macro_options]

# REGISTER TREE
# The other loads go back, and the builder balances the gated branches
# against the free ones. Every other clock gets a tree of its own.
foreach iterm $core_loads {
  $iterm connect $clock_net
}
clock_tree_synthesis {*}$tree_options

foreach object [concat [dict get $port_branch objects] [dict get $macro_branch objects]] {
  $object setDoNotTouch 0
}
foreach iterm [concat [dict get $port_branch inputs] [dict get $macro_branch inputs]] {
  $iterm connect $clock_net
}
set ::clock_tree_built 1
read_sdc_with_margin $::env(SDC) $margin
estimate_parasitics -placement

# MACRO LEAD
# The input flops of a macro are looked for within two cells of its pins,
# then four and six. A macro with none that near is held to the mean
# register instead.
set core_sinks {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [clock_root [$inst findITerm CLK]] eq $block_clock} {
    lappend core_sinks [$inst findITerm CLK]
  }
}
set macro_lead_min $cts_macro_lead
set macro_report {}
foreach inst [macro_instances] {
  set pins [lmap pin $macro_pins {expr {[$pin getInst] eq $inst ? $pin : [continue]}}]
  foreach levels {2 4 6} {
    set flop_clocks [macro_input_flop_clocks $inst $levels]
    if {[llength $flop_clocks] > 0} { break }
  }
  lappend macro_report $inst $pins $flop_clocks
}

# REGISTER TREE DELAY
# The macro branch stays on the clock root while buffer stages go in ahead
# of the register tree, beside its root, until every macro leads its input
# flops by cts_macro_lead at FF with 5 ps to spare.
set register_inputs [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] && $iterm ni [dict get $port_branch inputs] && $iterm ni [dict get $macro_branch inputs] ? $iterm : [continue]}}]
set trunk_count 0
while {1} {
  set core_early [expr {[tcl::mathop::+ {*}[lmap pin $core_sinks {clock_arrival $pin FF early}]] / [llength $core_sinks]}]
  set least_lead [least_macro_lead $macro_report $core_early]
  puts [format "CTS %d buffer stages ahead of the register tree: least macro lead %.1f ps at FF" $trunk_count $least_lead]
  if {$least_lead >= $macro_lead_min + 5.0 || $trunk_count == 3} { break }
  lassign [[lindex $register_inputs 0] getAvgXY] - x y
  set trunk [branch_root ${block_clock}_register_$trunk_count $root_buffer $x $y]
  foreach iterm $register_inputs {
    $iterm disconnect
    $iterm connect [[$trunk findITerm Y] getNet]
  }
  [$trunk findITerm A] connect $clock_net
  set register_inputs [list [$trunk findITerm A]]
  incr trunk_count
  estimate_parasitics -placement
}

# PORT BRANCH DEPTH
# Port budgets count from the mean clock arrival at the registers, and
# sign-off holds the port registers to that mean. Where the port branch
# comes out earlier, its root moves down to the register tree net whose
# arrival at SS makes up the difference, the latest one within reach that
# does not overshoot.
set port_sinks [concat $free_port_pins {*}[lmap gate $port_gates {clock_sinks [[$gate findITerm GCLK] getNet]}]]
set port_inputs [dict get $port_branch inputs]
set root_arrival [clock_arrival [lindex $port_inputs 0] SS late]
set core_mean [mean_late_arrival $core_sinks SS]
set port_mean [mean_late_arrival $port_sinks SS]
set shortfall [expr {$core_mean - $port_mean}]
puts [format "CTS registers mean insertion %.1f ps at SS, port registers %.1f ps" $core_mean $port_mean]
set port_reach 80.0
lassign [[lindex $port_inputs 0] getAvgXY] - root_x root_y
set best $clock_net
set best_arrival $root_arrival
set held [concat [dict get $port_branch objects] [dict get $macro_branch objects]]
foreach net [ungated_tree_nets $clock_net] {
  set driver [net_driver $net]
  if {$net in $held || $driver eq "NULL"} { continue }
  if {[distance_um $driver $root_x $root_y] > $port_reach} { continue }
  set arrival [clock_arrival $driver SS late]
  if {$arrival - $root_arrival <= $shortfall && $arrival > $best_arrival} {
    set best $net
    set best_arrival $arrival
  }
}
if {$best ne $clock_net} {
  foreach iterm $port_inputs {
    $iterm disconnect
    $iterm connect $best
  }
  estimate_parasitics -placement
}
puts [format "CTS port branch root on %s (%.1f ps at SS): port registers %.1f ps, all registers %.1f ps" \
  [$best getName] $best_arrival [mean_late_arrival $port_sinks SS] [mean_late_arrival $core_sinks SS]]

# What a whole tree level cannot make up is taken up by delay buffers ahead
# of the branch, one at a time while each brings the port registers nearer
# the mean.
set port_delay_buffer BUFx4_ASAP7_75t_SL
set port_delay_limit 15.0
set shortfall [expr {[mean_late_arrival $core_sinks SS] - [mean_late_arrival $port_sinks SS]}]
set delay_count 0
while {$shortfall > $port_delay_limit && $delay_count < 4} {
  set feed [[lindex $port_inputs 0] getNet]
  lassign [[lindex $port_inputs 0] getAvgXY] - x y
  set delay [branch_root ${block_clock}_port_delay_$delay_count $port_delay_buffer $x $y]
  foreach iterm $port_inputs {
    $iterm disconnect
    $iterm connect [[$delay findITerm Y] getNet]
  }
  [$delay findITerm A] connect $feed
  estimate_parasitics -placement
  set after [expr {[mean_late_arrival $core_sinks SS] - [mean_late_arrival $port_sinks SS]}]
  if {abs($after) >= abs($shortfall)} {
    foreach iterm $port_inputs {
      $iterm disconnect
      $iterm connect $feed
    }
    [$delay findITerm A] disconnect
    set delay_net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    break
  }
  set port_inputs [list [$delay findITerm A]]
  set shortfall $after
  incr delay_count
}
puts [format "CTS %d delay buffers ahead of the port branch: port registers %.1f ps, all registers %.1f ps at SS" \
  $delay_count [mean_late_arrival $port_sinks SS] [mean_late_arrival $core_sinks SS]]

# ALIGNED CLOCKS
# Shift mode runs every clock from one tester source, so the trees of the
# clocks in cts_aligned_clocks are timed against the register tree there.
# Buffer stages ahead of each such tree bring its registers to within 20 ps
# of the core registers at SS. In the functional mode the clocks are
# asynchronous and this costs nothing.
foreach aligned_clock $cts_aligned_clocks {
  set aligned_net [[$block findBTerm $aligned_clock] getNet]
  set aligned_sinks {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [clock_root [$inst findITerm CLK]] eq $aligned_clock} {
      lappend aligned_sinks [$inst findITerm CLK]
    }
  }
  set aligned_inputs [lmap iterm [$aligned_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set aligned_count 0
  set aligned_gap [expr {[mean_late_arrival $core_sinks SS] - [mean_late_arrival $aligned_sinks SS]}]
  while {$aligned_gap > 20.0 && $aligned_count < 16} {
    lassign [[lindex $aligned_inputs 0] getAvgXY] - x y
    set stage [branch_root ${aligned_clock}_delay_$aligned_count $port_delay_buffer $x $y]
    foreach iterm $aligned_inputs {
      $iterm disconnect
      $iterm connect [[$stage findITerm Y] getNet]
    }
    [$stage findITerm A] connect $aligned_net
    set aligned_inputs [list [$stage findITerm A]]
    incr aligned_count
    estimate_parasitics -placement
    set aligned_gap [expr {[mean_late_arrival $core_sinks SS] - [mean_late_arrival $aligned_sinks SS]}]
  }
  puts [format "CTS %d buffer stages ahead of the %s tree: its registers %.1f ps, core registers %.1f ps at SS" \
    $aligned_count $aligned_clock [mean_late_arrival $aligned_sinks SS] [mean_late_arrival $core_sinks SS]]
}

set core_early [expr {[tcl::mathop::+ {*}[lmap pin $core_sinks {clock_arrival $pin FF early}]] / [llength $core_sinks]}]
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again before repair.
# Setup first at SS, then hold at FF with the delay cells freed for it alone.
# The whole clock network is held while repair runs, which would otherwise
# take tree buffers out and put the port and macro branches off their depth.
read_sdc_with_margin $::env(SDC) $margin
estimate_parasitics -placement
report_stage_timing $reports/4_cts_built cts_built $margin
set clock_network {}
foreach clock $block_clocks {
  set clock_network [concat $clock_network [clock_branch [[$block findBTerm $clock] getNet]]]
}
foreach object $clock_network {
  $object setDoNotTouch 1
}
puts [format "CTS registers mean insertion %.1f ps at SS before repair" [mean_late_arrival $core_sinks SS]]
repair_timing -setup -setup_margin 0 -skip_pin_swap
puts [format "CTS registers mean insertion %.1f ps at SS after setup repair" [mean_late_arrival $core_sinks SS]]
unset_dont_use $tech_hold_only
repair_timing -hold -hold_margin 10
set_dont_use $tech_hold_only
puts [format "CTS registers mean insertion %.1f ps at SS after hold repair" [mean_late_arrival $core_sinks SS]]
foreach object $clock_network {
  $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORTS
# Output ports at SS against the insertion at the port registers, and hold
# at FF on every macro input pin against the lead of each macro at both
# corners.
set handle [open $reports/4_cts_ports.rpt w]
foreach scene {SS FF} {
  puts $handle [format "port registers %s insertion mean %.1f ps, all registers %.1f ps" $scene \
    [mean_late_arrival $port_sinks $scene] [mean_late_arrival $core_sinks $scene]]
}
close $handle
report_checks -path_delay max -scene SS -to [all_outputs] -format end -group_path_count 5000 \
  -endpoint_path_count 1 -unconstrained >> $reports/4_cts_ports.rpt
puts "CTS [exec head -2 $reports/4_cts_ports.rpt]"

set handle [open $reports/4_cts_macros.rpt w]
set lead_misses 0
foreach {inst pins flop_clocks} $macro_report {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set hold [get_property [lindex [find_timing_paths -path_delay min -scene FF -to $inputs -sort_by_slack] 0] slack]
  foreach pin $pins {
    if {[llength $flop_clocks] > 0} {
      set lead_ff [macro_lead $pin $flop_clocks FF]
      set leads [format "lead SS %6.1f ps FF %6.1f ps over %3d flops" \
        [macro_lead $pin $flop_clocks SS] $lead_ff [llength $flop_clocks]]
    } else {
      set lead_ff [expr {$core_early - [clock_arrival $pin FF early]}]
      set leads [format "lead FF %6.1f ps over the mean register, no flop within six cells" $lead_ff]
    }
    if {$lead_ff < $macro_lead_min} {
      incr lead_misses
    }
    set line [format "%-44s %-5s %s, hold at FF %6.1f ps over %3d pins" \
      [$inst getName] [[$pin getMTerm] getName] $leads $hold [llength $inputs]]
    puts "CTS macro $line"
    puts $handle $line
  }
}
puts $handle "$lead_misses macro clock pins lead by less than $macro_lead_min ps at FF"
close $handle
puts "CTS $lead_misses macro clock pins lead by less than $macro_lead_min ps at FF"
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_stage_timing $reports/4_cts cts $margin

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
