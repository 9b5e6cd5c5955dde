source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)

read_db $results/3_place.odb
source $tech_layer_rc
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults 0

# CONSTRAINTS
# Unconstrained endpoints, unclocked registers, loops and constraints that
# name nothing are warnings of the timer; the make include fails on them.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "MACRO $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MACRO $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "MACRO $name is off the manufacturing grid"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "MACRO [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr faults
    }
  }
}
puts "CHECK [llength $macros] macros"

# SUPPLIES
# Every supply pin of every instance, macros and taps included, must be on a
# supply net of its own kind, and each supply net must be one connected grid.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 10} {
        puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_supplies
    }
  }
}
puts "CHECK $open_supplies supply pins unconnected"
incr faults $open_supplies
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "SUPPLY $net_name: $message"
    incr faults
  }
}

# UTILIZATION
# The floorplan's starting figure against the outline in force, and the
# figure after placement and its repairs.
set outline [odb::dbStringProperty_find $block outline]
set start [odb::dbDoubleProperty_find $block starting_utilization]
set free_area [odb::dbDoubleProperty_find $block utilization_area]
if {$outline eq "NULL" || $start eq "NULL" || $free_area eq "NULL"} {
  puts "SIZE the floorplan left no starting utilization in the database"
  incr faults
} else {
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set die [$block getDieArea]
  puts [format "CHECK die %.3f x %.3f um (%s outline), starting utilization %.2f%%, placed %.2f%%" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [$outline getValue] \
    [$start getValue] [expr {100.0 * $used_area / [$free_area getValue]}]]
}

if {$faults > 0} {
  error "$faults faults in the placed design"
}
puts "CHECK placed design clean"
