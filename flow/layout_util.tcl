source $::env(LAYOUT_HOOKS)

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]
}

# Instances of one macro, ordered by the index in their path that tells them
# apart (g_name[3] or u_name_1). A count other than expected stops the run.
proc macros_by_index {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  set keyed {}
  foreach inst $found {
    lappend keyed [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
  }
  set digits [lmap item $keyed {lindex $item 0}]
  set position -1
  for {set i 0} {$i < [llength [lindex $digits 0]]} {incr i} {
    if {[llength [lsort -unique [lmap d $digits {lindex $d $i}]]] == $count} {
      set position $i
      break
    }
  }
  if {$position < 0} {
    error "no index tells the $master_name instances apart: [lmap i $found {$i getName}]"
  }
  set ordered {}
  foreach item [lsort -integer -index [list 0 $position] $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Feed points on the straps of one layer, at a pitch along each strap, in the
# form that the sign-off configuration takes as power.sources.
proc write_power_sources {path layer_name pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set out [open $path w]
  puts $out "\[power\]"
  foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} { continue }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set y0 [expr {[$wire yMin] / double($dbu)}]
        set y1 [expr {[$wire yMax] / double($dbu)}]
        for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
          lappend points [format {["%s", %.3f, %.3f]} $layer_name $x $y]
        }
      }
    }
    if {[llength $points] == 0} {
      error "no $layer_name straps on $net_name"
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    puts "POWER [llength $points] feed points on $net_name, $layer_name, pitch $pitch um"
  }
  close $out
}

# Worst paths, slack with and without the stage margin, and the design rule
# checks, to a report file and the log.
proc report_stage_timing {prefix stage margin} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
  hook_report_failures ${prefix}_failing.tsv
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "TIMING %s wns %.1f ps tns %.1f ps hold %.1f ps (setup uncertainty includes a %s ps stage margin)" \
    $stage $wns $tns $hold $margin]
  puts [format "TIMING %s wns %.1f ps without the stage margin" $stage [expr {$wns + $margin}]]
}

# Reads the SDC with every setup uncertainty raised by the stage margin, so
# that timing-driven placement and repair work to the tighter clock. The -max
# input delays are kept in input_max_delays (port name to clock and value),
# for plan_input_hold.
proc read_sdc_with_margin {path margin} {
  set ::input_max_delays {}
  rename ::set_input_delay ::sdc_set_input_delay
  proc ::set_input_delay {args} {
    set clock [lsearch -exact $args -clock]
    set max [lsearch -exact $args -max]
    if {$clock >= 0 && $max >= 0} {
      foreach port [lindex $args end] {
        dict set ::input_max_delays [get_full_name $port] \
          [list [lindex $args [expr {$clock + 1}]] [lindex $args [expr {$max + 1}]]]
      }
    }
    sdc_set_input_delay {*}$args
  }
  rename ::set_clock_uncertainty ::sdc_set_clock_uncertainty
  proc ::set_clock_uncertainty {args} [format {
    set setup [lsearch -exact $args -setup]
    set hold [lsearch -exact $args -hold]
    if {$setup < 0 && $hold < 0} {
      sdc_set_clock_uncertainty -hold {*}$args
      set args [linsert $args 0 -setup]
      set setup 0
    }
    if {$setup >= 0} {
      set value [lindex $args [expr {$setup + 1}]]
      lset args [expr {$setup + 1}] [expr {$value + %s}]
    }
    sdc_set_clock_uncertainty {*}$args
  } $margin]
  set status [catch {read_sdc $path} message]
  rename ::set_clock_uncertainty {}
  rename ::sdc_set_clock_uncertainty ::set_clock_uncertainty
  rename ::set_input_delay {}
  rename ::sdc_set_input_delay ::set_input_delay
  if {$status} {
    error $message
  }
}

# Markers in a report of the router's checker.
proc count_violations {path} {
  if {![file exists $path]} {
    error "no violation report at $path"
  }
  set handle [open $path]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Puts a buffer on each data port that meets a cell other than a register,
# a buffer or an inverter: the loads of an input, the driver of an output.
# Clock and scan enable ports are left to their trees. The buffers are held,
# since setup repair would otherwise take them out again.
proc buffer_logic_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || $name in [concat $::block_clocks $::scan_enable]} { continue }
    set loads {}
    set driver "NULL"
    set logic 0
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
      if {[$iterm isOutputSignal] != $input && ![$cell isBlock] && ![regexp {^(SDF|DFF|BUF|INV)} [$cell getName]]} {
        set logic 1
      }
    }
    # The resets enter their synchronizers straight from the pins, and sign-off
    # wants a buffer on every switching port, so they are buffered too.
    if {$name in $::block_resets} {
      set logic 1
    }
    if {!$logic || (!$input && $driver eq "NULL")} { continue }
    set safe [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block $master port_buffer_$safe]
    set inner [odb::dbNet_create $block port_net_$safe]
    if {$input} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $driver disconnect
      $driver connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    incr count
  }
  puts "PLACE $count ports buffered"
}

# Cut resistance for extraction. The technology LEF gives the cut layers no
# resistance, so extraction took every via as a short and read up to 24% less
# slew than sign-off on via-heavy nets. The kit's via values of the set-up
# (kohm a cut) go onto the cut layers, in ohms, before each extraction.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  set found 0
  set file [open $::tech_layer_rc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohm]} {
      [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
      incr found
    }
  }
  close $file
  if {$found == 0} {
    error "no via resistance in $::tech_layer_rc"
  }
}

# Takes the sites under a box {x0 y0 x1 y1} (microns) out of every row that
# it crosses, leaving the row pieces to its west and east. Taps placed later
# then end each piece at the box, as they do at a macro.
proc cut_rows {box} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [lmap value $box {um $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} { continue }
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} { continue }
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set west [expr {max(0, min($count, ($x0 - $origin_x) / $step))}]
    set east_first [expr {max(0, ($x1 - $origin_x + $step - 1) / $step)}]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west $step
    }
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $step}] $origin_y \
        $orient HORIZONTAL [expr {$count - $east_first}] $step
    }
  }
}

# OCCUPANCY ESTIMATE
# Global route estimate with each net's capacitance scaled by the set-up's
# occupancy fit (tech_occupancy_fit): a base for each layer that the net's
# guides run on and one slope on the routed neighbours per track along them.
# A session with several scenes writes one SPEF a scene, each read back for
# its own corner. Returns the scaled SPEF of the last scene.
proc estimate_with_occupancy {folder} {
  file mkdir $folder
  foreach old [glob -nocomplain $folder/*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file $folder/estimate.spef
  write_guides $folder/estimate.guide
  set sources [lsort [glob -nocomplain $folder/estimate.spef $folder/estimate_*.spef]]
  if {[llength $sources] == 0} {
    error "the global route estimate wrote no SPEF in $folder"
  }
  set targets [lmap source $sources {file join $folder [string map {estimate occupancy} [file tail $source]]}]
  set dbu [[ord::get_db_block] getDefUnits]
  set coefficients {}
  foreach {layer pitch base} [lrange $::tech_occupancy_fit 0 end-1] {
    lappend coefficients $layer [expr {int(round($pitch * $dbu))}] $base
  }
  lappend coefficients [lindex $::tech_occupancy_fit end]
  puts [exec python3 -B flow/occupancy_rc.py scale --guides $folder/estimate.guide \
    --estimate {*}$sources --out {*}$targets --coefficients $coefficients]
  foreach target $targets {
    if {[regexp {occupancy_(\w+)\.spef$} $target - corner]} {
      read_spef -corner $corner $target
    } else {
      read_spef $target
    }
  }
  return [lindex $targets end]
}
