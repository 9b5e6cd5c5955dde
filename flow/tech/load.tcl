# VIEWS
foreach lef [concat $tech_lef $tech_macro_lef] {
  read_lef $lef
}

# CORNERS
# TECH_CORNERS narrows the set, for example to SS alone for a one-corner step.
if {[info exists ::env(TECH_CORNERS)] && $::env(TECH_CORNERS) ne ""} {
  set tech_loaded_corners $::env(TECH_CORNERS)
} else {
  set tech_loaded_corners {SS FF}
}
define_corners {*}$tech_loaded_corners
foreach corner $tech_loaded_corners {
  foreach lib [concat $tech_liberty($corner) $tech_macro_liberty] {
    read_liberty -corner $corner $lib
  }
}

# CELLS AND WIRES
# The layout tool takes both before the design is linked. OpenROAD needs a
# linked design for them, so there a session calls tech_apply after
# link_design or read_db.
proc tech_apply {} {
  set_dont_use $::tech_dont_use
  source $::tech_layer_rc
}
if {[catch {tech_apply} message]} {
  puts "tech: dont-use list and layer RC wait for tech_apply after linking ($message)"
}
