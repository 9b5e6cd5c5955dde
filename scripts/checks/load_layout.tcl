source $::env(TECH_VARS)
set_thread_count $::env(CHECK_THREADS)

# VIEWS
# A database carries its own LEF. A DEF needs the kit's and the macros'.
foreach lib [concat $tech_liberty(SS) $tech_macro_liberty] {
  read_liberty $lib
}
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  error "no layout at $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [concat $tech_lef $tech_macro_lef] {
    read_lef $lef
  }
  read_def $layout
}
source $tech_layer_rc
