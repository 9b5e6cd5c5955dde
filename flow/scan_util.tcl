# Replaces an instance by one of another master under the same name, keeping
# every signal connection. The scan pins of the new master stay open.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $new setOrient $orient
    $new setOrigin {*}$origin
    $new setPlacementStatus $status
  }
  return $new
}

# The clock port that a register pin is clocked from, through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  global clock_root_cache
  set net [$iterm getNet]
  set visited {}
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set name [$net getName]
    if {[info exists clock_root_cache($name)]} {
      set root $clock_root_cache($name)
      break
    }
    lappend visited $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root ""
      break
    }
  }
  if {![info exists root]} {
    set root ""
  }
  foreach name $visited {
    set clock_root_cache($name) $root
  }
  return $root
}

# The instance whose output drives a net, looking through buffers and
# inverters.
proc source_through_buffers {net} {
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Flops whose data input comes from a register of the other clock or from an
# asynchronous reset port: the first stages of synchronizers.
proc synchronizer_first_stages {flops} {
  set stages {}
  foreach inst $flops {
    set source [source_through_buffers [[$inst findITerm D] getNet]]
    if {[llength $source] == 0} { continue }
    lassign $source kind object
    if {$kind eq "port"} {
      if {$object in $::block_resets} {
        dict set stages $inst 1
      }
      continue
    }
    set master_name [[$object getMaster] getName]
    if {![regexp {^(SDF|DFF|DHL|DLL)} $master_name]} { continue }
    set own [clock_root [$inst findITerm CLK]]
    set other [clock_root [$object findITerm CLK]]
    if {$own ne $other} {
      dict set stages $inst 1
    }
  }
  return $stages
}

# Orders instances in horizontal bands, west to east and back, so that
# neighbours in the order stand close together.
proc serpentine_order {insts bands} {
  if {[llength $insts] == 0} {
    return {}
  }
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1, ($y1 - $y0 + 1) / double($bands))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - $y0) / $height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# A scan output port leaves its tie cell or constant net for the chain's end.
proc connect_scan_out {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# A latch on the launching flop's clock, open while that clock is low, between
# the last flop of one clock domain and the first of the next in a chain.
proc insert_lockup {from_inst to_inst data_net master chain} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master scan_lockup_$chain]
  set out [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
  lassign [$from_inst getLocation] x0 y0
  lassign [$to_inst getLocation] x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED
  return $out
}

# Splits a list of {x y object} into parts of about equal size across the
# longer side, each part at most limit entries.
proc split_by_location {points limit {parts 0}} {
  if {$parts == 0} {
    set parts [expr {([llength $points] + $limit - 1) / $limit}]
  }
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set left_parts [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * $left_parts / double($parts)))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit $left_parts] \
                 [split_by_location [lrange $sorted $cut end] $limit [expr {$parts - $left_parts}]]]
}

# Buffers a high-fanout net by location, level by level, until its own driver
# sees at most limit loads.
proc build_fanout_tree {net master limit prefix} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $x $y $iterm]
    }
    if {[llength $points] <= $limit} {
      break
    }
    set clusters [split_by_location $points $limit]
    set index 0
    foreach cluster $clusters {
      set name ${prefix}_buffer_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${prefix}_${level}_$index]
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $out
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "SCAN $prefix level $level: $index buffers"
    incr level
  }
}
