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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Early arrival of a pin: the fast corner's, as every loaded corner is looked at.
proc early_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min]
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max]
}

# Clock pins of the flops that drive a macro's inputs, through buffers.
proc macro_input_flop_clocks {inst clock_pin} {
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {$iterm eq $clock_pin || ![$iterm isInputSignal] || [$iterm isClocked]} { continue }
    set source [source_through_buffers [$iterm getNet]]
    if {[lindex $source 0] ne "inst"} { continue }
    set flop [lindex $source 1]
    set clock [$flop findITerm CLK]
    if {$clock ne "NULL"} {
      dict set clocks $clock 1
    }
  }
  return [dict keys $clocks]
}

# Moves a clock pin to the input of the buffer that drives it, step by step,
# until it leads the given flop clocks by the lead. Only plain buffers are
# passed, never a gate or an inverter. Returns the lead reached.
proc move_clock_pin_earlier {pin flop_clocks lead} {
  if {[llength $flop_clocks] == 0} {
    return 0.0
  }
  while {1} {
    set flops_early [tcl::mathfunc::min {*}[lmap clock $flop_clocks {early_arrival $clock}]]
    set reached [expr {$flops_early - [early_arrival $pin]}]
    if {$reached >= $lead} {
      return $reached
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $reached
    }
    set buffer [$driver getInst]
    if {![regexp {^(BUF|CKBUF)} [[$buffer getMaster] getName]]} {
      return $reached
    }
    set upstream [[$buffer findITerm A] getNet]
    $pin disconnect
    $pin connect $upstream
    estimate_parasitics -placement
  }
}

# Registers at the ports: data from an input port, or output to an output
# port, through buffers and inverters.
proc port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [loads_through_buffers $net] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          dict set registers $inst 1
        }
      }
    } else {
      set source [source_through_buffers $net]
      if {[lindex $source 0] eq "inst" && [string match SDF* [[[lindex $source 1] getMaster] getName]]} {
        dict set registers [lindex $source 1] 1
      }
    }
  }
  return [dict keys $registers]
}

# Input pins reached from a net through buffers and inverters.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set loads [concat $loads [loads_through_buffers [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register clock pins below a clock net, through the tree's buffers.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKBUF|INV|CKINV)} $master_name]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[string match SDF* $master_name]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock gates whose registers are all port registers.
proc port_register_gates {} {
  set ports [port_registers]
  foreach inst $ports {
    set is_port($inst) 1
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} { continue }
    set all_ports 1
    foreach sink $sinks {
      if {![info exists is_port([$sink getInst])]} {
        set all_ports 0
        break
      }
    }
    if {$all_ports} {
      lappend gates $inst
    }
  }
  puts "CTS [llength $ports] port registers, [llength $gates] clock gates with port registers alone"
  return $gates
}

proc mean_late_arrival {iterms} {
  if {[llength $iterms] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Hangs a clock gate on the input of the buffer that drives it, step by step,
# while its registers arrive later than the target.
proc move_gate_toward_root {gate target} {
  set clock_pin [$gate findITerm CLK]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  while {[mean_late_arrival $sinks] > $target} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { break }
    set buffer [$driver getInst]
    if {![regexp {^(BUF|CKBUF)} [[$buffer getMaster] getName]]} { break }
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    estimate_parasitics -placement
  }
}

proc report_port_register_insertion {gates target} {
  set sinks {}
  foreach gate $gates {
    set sinks [concat $sinks [clock_sinks [[$gate findITerm GCLK] getNet]]]
  }
  puts [format "CTS %d registers on port gates, mean insertion %.1f ps at SS, target %.0f ps" \
    [llength $sinks] [mean_late_arrival $sinks] $target]
}
