# Top views for the hand-off, by the partition's view script, one corner a session

# The view script writes under CNM_PORT_VIEWS, which the top's configuration
# also points at the partition's views. Make has already expanded the library
# lists by now, so the name can be turned to the hand-off folder here.
set views $::env(HANDOFF_VIEWS)
set ::env(CNM_PORT_VIEWS) $views
source $::env(HANDOFF_VIEW_SCRIPT)

set design [[ord::get_db_block] getName]
set corner $::env(CORNERS)
set written $views/cnm_port_$corner.lib

# Input drivers
# A driving cell on the clock port would be counted into every arc of the view,
# so the SDC must leave drivers out while TIMING_VIEW is set.
set constraints $views/view_constraints_$corner.sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set text [read $file]
close $file
file delete $constraints
if { [string match "*set_driving_cell*" $text] } {
  file delete $written $views/cnm_port.lef
  error "handoff_views: $::env(CNM_PORT_SDC) sets input drivers with TIMING_VIEW set,\
    so the $design view would carry the clock driver in every arc"
}

# Names of the top
set file [open $written]
set text [read $file]
close $file
file delete $written
set count [regsub "^library \\(cnm_port_$corner\\)" $text "library (${design}_$corner)" text]
if { $count != 1 } {
  error "handoff_views: no library line in $written"
}
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file $text
close $file
if { $corner == "slow" } {
  file rename -force $views/cnm_port.lef $views/$design.lef
}
