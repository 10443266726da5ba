# Partitions first, then the top pins that face them

source $::env(CNM_TOP_DIR)/layout.tcl

set layout [spine_layout]
foreach slot [dict get $layout slots] {
  lassign $slot name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

source $::env(CNM_TOP_DIR)/pins.tcl
