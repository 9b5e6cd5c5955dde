source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)

read_db $results/2_floorplan.odb
source [file join [file dirname [info script]] layout_util.tcl]
source [file join [file dirname [info script]] scan_util.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every plain flop takes its scan twin. A flop with no twin (DFFHQx4, or one
# with an asynchronous set or reset) stops the run, since it would be left out
# of every chain.
set swapped 0
set no_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)(x[0-9]+)_(.*)$} $master_name -> kind drive library]} {
    if {[string match DFF* $master_name]} {
      lappend no_twin "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]
  set master [$db findMaster ${twin}${drive}_$library]
  if {$master eq "NULL"} {
    lappend no_twin "[$inst getName] ($master_name)"
    continue
  }
  replace_master $inst $master
  incr swapped
}
if {[llength $no_twin] > 0} {
  error "[llength $no_twin] flops have no scan twin: [lrange $no_twin 0 9]"
}
global_connect
puts "SCAN swapped $swapped flops"

# FIRST GLOBAL PLACEMENT
# Only to give the flops a place to be stitched by. The timing-driven
# placement of the next stage starts from here.
global_placement -density 0.65

# SCAN CHAINS
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set scan_en_net [[$block findBTerm $scan_enable] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $scan_en_net
}

# Flops go into the order clock by clock as scan_order gives, so a chain
# that holds two domains passes between them once, through a lockup latch.
foreach {clock bands} $scan_order {
  set domain_flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain_flops($root)]} {
    error "scan flop [$inst getName] is clocked from '$root', which scan_order does not list"
  }
  lappend domain_flops($root) $inst
}
set order {}
set counts {}
foreach {clock bands} $scan_order {
  set order [concat $order [serpentine_order $domain_flops($clock) $bands]]
  lappend counts "[llength $domain_flops($clock)] on $clock"
}
set flop_count [llength $order]
puts "SCAN $flop_count flops: [join $counts {, }]"

set first_stages [synchronizer_first_stages $order]
puts "SCAN [dict size $first_stages] synchronizer first stages found"

# The whole order may not end on a synchronizer's first stage either, so the
# last flop that is not one moves to its end.
if {[dict exists $first_stages [lindex $order end]]} {
  set index [expr {$flop_count - 1}]
  while {$index >= 0 && [dict exists $first_stages [lindex $order $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "every flop of the order is a synchronizer first stage"
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
}

# Cut the order into equal chains. A chain may not end on a synchronizer's
# first stage: its end then moves on by one flop.
set starts {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts $position
  set position [expr {int(round(($chain + 1) * $flop_count / double($chain_count)))}]
  while {$position < $flop_count && [dict exists $first_stages [lindex $order [expr {$position - 1}]]]} {
    incr position
  }
}
if {[dict exists $first_stages [lindex $order end]]} {
  error "the last flop of the order is a synchronizer first stage"
}
lappend starts $flop_count

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
  set previous_net [port_net $scan_in\[$chain\]]
  set previous_root ""
  set previous_inst ""
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$previous_root ne "" && $previous_root ne $root} {
      set previous_net [insert_lockup $previous_inst $inst $previous_net $lockup_master $chain]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_en_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_inst $inst
  }
  connect_scan_out $scan_out\[$chain\] $previous_net
  puts [format "SCAN chain %2d: %4d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
if {$lockups > [llength $scan_order] / 2 - 1} {
  error "$lockups lockup latches: the order crosses clock domains more than once each"
}
puts "SCAN $lockups lockup latch"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. A
# gate whose functional enable falls during shift would stop its flops and
# break the chain, so every such gate is opened by the scan enable.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_en_net} { continue }
  set tie ""
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "clock gate [$inst getName] has its test enable on [$net getName], neither $scan_enable nor a tie cell"
    }
    set tie [$driver getInst]
    $iterm disconnect
  }
  $iterm connect $scan_en_net
  if {$tie ne "" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr opened
}
puts "SCAN $opened clock gates opened by $scan_enable"

# SCAN ENABLE TREE
# Clusters of at most 32 enable pins by location, each under its own buffer,
# then the same again over the buffers until the port drives few enough.
build_fanout_tree $scan_en_net $buffer_master 32 $scan_enable
global_connect

write_db $results/3_scan.odb
write_def $results/3_scan.def
write_verilog $results/3_scan.v
