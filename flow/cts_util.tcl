source [file join [file dirname [info script]] scan_util.tcl]

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm isClocked]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]]
}

proc db_inst_of {sta_pin} {
  set name [string map {\\ {}} [get_full_name [$sta_pin instance]]]
  return [[ord::get_db_block] findInst $name]
}

# Early or late arrival of the rising clock edge at a pin in one scene, in ps.
proc clock_arrival {iterm scene side} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [sta_pin $iterm]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "no rising clock arrival at [pin_name $iterm] in $scene"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# PORT REGISTERS
# Registers within a few cells of a data port of the core clock: the ones
# that capture an input and the ones that launch an output.
proc port_registers {levels} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set excluded 0
    foreach pattern $::cts_port_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} { continue }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -levels $levels] {
    set inst [db_inst_of $pin]
    if {$inst ne "NULL" && [is_register $inst]} {
      dict set registers $inst 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -levels $levels] {
    set inst [db_inst_of $pin]
    if {$inst ne "NULL" && [is_register $inst]} {
      dict set registers $inst 1
    }
  }
  return [dict keys $registers]
}

# Register clock pins on a clock net, through buffers and inverters.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[is_register $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Every instance and net of a clock branch below a net, through tree
# buffers and clock gates.
proc clock_branch {net} {
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend objects $inst
      set objects [concat $objects [clock_branch [[$inst findITerm Y] getNet]]]
    } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend objects $inst
      set objects [concat $objects [clock_branch [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $objects
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Clock gates whose registers are all port registers.
proc port_register_gates {port_registers} {
  foreach inst $port_registers {
    set is_port($inst) 1
  }
  set gates {}
  foreach gate [clock_gates] {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} { continue }
    set all_ports 1
    foreach sink $sinks {
      if {![info exists is_port([$sink getInst])]} {
        set all_ports 0
        break
      }
    }
    if {$all_ports} {
      lappend gates $gate
    }
  }
  return $gates
}

# Nets of the ungated tree below a root net: the root and every net that a
# tree buffer drives from it, never past a clock gate.
proc ungated_tree_nets {root} {
  set nets [list $root]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set nets [concat $nets [ungated_tree_nets [[$inst findITerm Y] getNet]]]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A root buffer for a branch, with the branch net on its output.
proc branch_root {name master x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_root]
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Builds the tree of one branch alone from the clock root, then takes it
# off the root and holds it. Returns the held objects and the input pins
# that were on the root.
proc build_branch {clock_net root tree_options} {
  [$root findITerm A] connect $clock_net
  clock_tree_synthesis {*}$tree_options
  set objects [lrange [clock_branch $clock_net] 1 end]
  set inputs {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
      $iterm disconnect
    }
  }
  foreach object $objects {
    $object setDoNotTouch 1
  }
  return [dict create objects $objects inputs $inputs]
}

proc distance_um {iterm x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] - px py
  return [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
}

# MACRO LEAD
# Clock pins of the core clock registers that start a path of at most a few
# cells into a macro's data, address and enable pins. Longer paths have no
# hold risk, and crossings from other clocks have no hold relation.
proc macro_input_flop_clocks {inst levels} {
  set data_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend data_pins [sta_pin $iterm]
    }
  }
  set clocks {}
  foreach pin [get_fanin -to $data_pins -startpoints_only -levels $levels] {
    set flop [db_inst_of $pin]
    if {$flop ne "NULL" && [is_register $flop] && [clock_root [$flop findITerm CLK]] eq $::block_clock} {
      dict set clocks [$flop findITerm CLK] 1
    }
  }
  return [dict keys $clocks]
}

# Lead of a macro clock pin over its input flops in one scene: the earliest
# flop clock less the macro clock, early edges both.
proc macro_lead {clock_pin flop_clocks scene} {
  set earliest [tcl::mathfunc::min {*}[lmap clock $flop_clocks {clock_arrival $clock $scene early}]]
  return [expr {$earliest - [clock_arrival $clock_pin $scene early]}]
}

# Least lead at FF over every macro clock pin of a macro report, taking the
# mean register where a macro has no input flop near.
proc least_macro_lead {report mean_register} {
  set least ""
  foreach {inst pins flop_clocks} $report {
    foreach pin $pins {
      if {[llength $flop_clocks] > 0} {
        set lead [macro_lead $pin $flop_clocks FF]
      } else {
        set lead [expr {$mean_register - [clock_arrival $pin FF early]}]
      }
      if {$least eq "" || $lead < $least} {
        set least $lead
      }
    }
  }
  return $least
}

proc mean_late_arrival {iterms scene} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $scene late]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# CLOCK PLAN
# Before the tree the clocks are ideal. Each sink kind gets the insertion
# that the tree will give it at SS instead, late for launch and early for
# capture, so that placement sees the clock's own share of OCV, the early
# macro branch, the gates ahead of their registers and the port branch.
# The values are the set-up's tech_clock_plan. Clocks other than the core
# clock get other_register.
proc plan_clock_latency {} {
  set early_ratio $::tech_clock_plan(early_ratio)
  foreach clock $::block_clocks {
    set kind [expr {$clock eq $::block_clock ? "register" : "other_register"}]
    set late $::tech_clock_plan($kind)
    set_clock_latency -max $late [get_clocks $clock]
    set_clock_latency -min [expr {$late * $early_ratio}] [get_clocks $clock]
    set_clock_transition $::tech_clock_plan(${kind}_transition) [get_clocks $clock]
  }

  # An ideal latency on a gate's clock pin holds for every register behind
  # the gate too, so each register of the core clock gets its own.
  set port_pins {}
  foreach inst [port_registers 3] {
    set is_port($inst) 1
    lappend port_pins [sta_pin [$inst findITerm CLK]]
  }
  set register_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && ![info exists is_port($inst)] && [clock_root [$inst findITerm CLK]] eq $::block_clock} {
      lappend register_pins [sta_pin [$inst findITerm CLK]]
    }
  }
  set macro_pins {}
  foreach inst [macro_instances] {
    foreach iterm [macro_clock_pins $inst] {
      lappend macro_pins [sta_pin $iterm]
    }
  }
  foreach {kind pins} [list register $register_pins macro $macro_pins port_register $port_pins] {
    set late $::tech_clock_plan($kind)
    set_clock_latency -max $late $pins
    set_clock_latency -min [expr {$late * $early_ratio}] $pins
  }

  # A gate that clocks more registers than one leaf cluster sits higher in
  # the tree, gate_step earlier for every doubling of its registers.
  set gate_count 0
  set earliest $::tech_clock_plan(gate)
  foreach gate [clock_gates] {
    set pin [$gate findITerm CLK]
    if {[clock_root $pin] ne $::block_clock} { continue }
    set registers [llength [clock_sinks [[$gate findITerm GCLK] getNet]]]
    set doublings [expr {max(0.0, log(max(1, $registers) / double($::tech_clock_plan(gate_registers))) / log(2))}]
    set late [expr {$::tech_clock_plan(gate) - $::tech_clock_plan(gate_step) * $doublings}]
    set_clock_latency -max $late [sta_pin $pin]
    set_clock_latency -min [expr {$late * $early_ratio}] [sta_pin $pin]
    set earliest [expr {min($earliest, $late)}]
    incr gate_count
  }
  puts [format "CLOCK PLAN %d registers at %s ps, %d port registers at %s ps, %d macro pins at %s ps, %d gates from %.1f to %s ps" \
    [llength $register_pins] $::tech_clock_plan(register) [llength $port_pins] $::tech_clock_plan(port_register) \
    [llength $macro_pins] $::tech_clock_plan(macro) $gate_count $earliest $::tech_clock_plan(gate)]
}

# INPUT HOLD PLAN
# Under the planned insertion, an input path shorter than the early clock of
# the register that captures it misses hold, and the clock tree stage fills it
# with delay cells. Each such input's -max delay grows by its shortfall at SS
# times tech_clock_plan(input_hold_ratio), so that placement leaves room for
# that delay. Needs the delays that read_sdc_with_margin kept.
proc plan_input_hold {} {
  set ratio $::tech_clock_plan(input_hold_ratio)
  set short {}
  dict for {name entry} $::input_max_delays {
    set slack [get_property [get_ports $name] slack_min]
    if {$slack ne "" && $slack < 0} {
      dict set short $name $slack
    }
  }
  # Every new delay invalidates the timing, so the slacks are read first.
  set largest 0.0
  dict for {name slack} $short {
    lassign [dict get $::input_max_delays $name] clock delay
    set pad [expr {-$slack * $ratio}]
    set_input_delay -clock $clock -max [expr {$delay + $pad}] [get_ports $name]
    set largest [expr {max($largest, $pad)}]
  }
  puts [format "CLOCK PLAN %d inputs padded for hold, at most %.1f ps" [dict size $short] $largest]
}
