# Partition abstract for the top: LEF and the Liberty view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNM_VIEW_SOURCE)

# The view is written without input drivers, because write_timing_model would
# count the clock driver into every arc and the top adds its own drivers.
set ::env(TIMING_VIEW) 1

# A routed partition is timed on its extracted parasitics and its built tree,
# so the port budgets in the SDC follow the tree's mean arrival.
if { $::env(CNM_VIEW_SPEF) != "" } {
  set ::clock_tree_built 1
  read_sdc $::env(CNM_PORT_SDC)
  read_spef $::env(CNM_VIEW_SPEF)
} else {
  read_sdc $::env(CNM_PORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
file mkdir $::env(CNM_PORT_VIEWS)
set view_file $::env(CNM_PORT_VIEWS)/cnm_port_$corner.lib
write_timing_model -library_name cnm_port_$corner $view_file

# This OpenROAD writes the clock pin's tree delays even when the clock is
# ideal, and a top timed with an ideal clock then subtracts them from arcs
# that never held them (about 2 ns on req_info). While the clock is ideal,
# the tree delay groups are taken out of the view.
if { ![get_property [get_clocks clk] is_propagated] } {
  set file [open $view_file]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  foreach line $lines {
    if { $group == {} && [string trim $line] != "timing() \{" } {
      lappend kept $line
      continue
    }
    lappend group $line
    set text [join $group "\n"]
    if { [regexp -all "\{" $text] == [regexp -all "\}" $text] } {
      if { ![string match "*clock_tree_path*" $text] } {
        lappend kept {*}$group
      }
      set group {}
    }
  }
  set file [open $view_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(CNM_PORT_VIEWS)/cnm_port.lef
}
