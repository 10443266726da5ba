# Constraints of one mode as sign-off reads them, resolved on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# The port budgets count from the mean clock arrival of the built tree, so the
# extraction goes in ahead of the constraints.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}

# The reference registers of the budgets are written by name, so the file
# needs neither the sign-off's helper nor a timer that measures the tree.
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp $out

set file [open $out]
set text [read $file]
close $file
foreach needed {create_clock set_input_delay set_output_delay set_timing_derate set_load} {
  if { ![string match "*$needed *" $text] } {
    file delete $out
    error "handoff_sdc: $out has no $needed"
  }
}

set design [[ord::get_db_block] getName]
set file [open $out w]
puts $file "# $design, mode $::env(HANDOFF_MODE): times in ps and loads in fF, the units of the kit's libraries"
puts -nonewline $file $text
close $file
