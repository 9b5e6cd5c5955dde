source $::env(TECH_SETUP)
source $::env(BLOCK_SETTINGS)
set_thread_count $::env(LAYOUT_THREADS)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/6_eco.odb
source $tech_layer_rc
source [file join [file dirname [info script]] layout_util.tcl]
set block [ord::get_db_block]

# FILL
# Every gap in the rows gets a filler, which the rule deck expects. Each
# threshold flavour has its own fillers, so that the implant of a row piece
# stays whole. Fillers have rails only, so the routed wires stay clean.
set fill_masters {}
foreach cell $tech_fill_cells {
  lappend fill_masters [regsub {_R$} $cell {_*}]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern [concat $fill_masters $tech_tap_cell] {
      if {[string match $pattern $name]} {
        lappend physical $name
      }
    }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical $results/6_final_pg.v

# PARASITICS
# The kit has one set of extraction rules, so the file of every corner is
# the same extraction.
set_cut_resistance
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
foreach corner $tech_corners {
  write_spef $results/6_final_$corner.spef
}

# FINAL TIMING
# Without a stage margin, one corner at a time as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner $tech_loaded_corners {
  read_spef -corner $corner $results/6_final_$corner.spef
}
report_stage_timing $reports/6_final final 0
foreach corner $tech_loaded_corners {
  set setup [get_property [lindex [find_timing_paths -scene $corner -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -scene $corner -path_delay min -sort_by_slack] 0] slack]
  puts [format "TIMING final %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
}
write_sdc $results/6_final.sdc
