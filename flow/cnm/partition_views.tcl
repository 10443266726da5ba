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
} elseif { [info exists ::env(CNM_VIEW_ROUTES)] && $::env(CNM_VIEW_ROUTES) } {
  # Early views from the partition's global routing database: its tree is
  # built, and the nets are routed again globally with the partition's
  # layer use, since the saved database holds no routes to estimate from.
  set ::clock_tree_built 1
  read_sdc $::env(CNM_PORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(CNM_COMMON)/../cnm_port/global_route.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  read_sdc $::env(CNM_PORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
file mkdir $::env(CNM_PORT_VIEWS)
set view_file $::env(CNM_PORT_VIEWS)/cnm_port_$corner.lib
write_timing_model -library_name cnm_port_$corner $view_file

# Pin limits
# write_timing_model writes no slew or load limit, so the top's repair and
# checks would not see the slew at a partition input or the load on an output.
# Each input takes the slew limit of the cells that it drives, and each output
# the slew and load limits of its port driver, at this corner. The load limit
# goes on outputs only, since the timer checks it on driving pins alone.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set limits {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set port [$bterm getName]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -verbose -net [get_nets [[$bterm getNet] getName]]
  set report [sta::redirect_string_end]
  # Before the tree is built the clock net is ideal and has no slew check, so
  # the clock port takes the kit's default_max_transition (320 ps at every corner).
  if { ![regexp {max slew\s+([0-9.]+)} $report -> slew] } {
    if { ![dict exists $clock_ports $port] } {
      error "partition_views: no slew limit found for $port"
    }
    set slew 320
  }
  set pin_limits [list "max_transition : $slew;"]
  if { [$bterm getIoType] == "OUTPUT" } {
    if { ![regexp {max capacitance\s+([0-9.]+)} $report -> load] } {
      error "partition_views: no load limit found for $port"
    }
    lappend pin_limits "max_capacitance : $load;"
  }
  dict set limits $port $pin_limits
}

set file [open $view_file]
set lines [split [read $file] "\n"]
close $file
set limited {}
set pin ""
set count 0
foreach line $lines {
  lappend limited $line
  if { [regexp {^\s*pin\("(.*)"\) \{} $line -> pin] } {
    continue
  }
  if { $pin != "" && [regexp {^(\s*)direction :} $line -> indent] } {
    if { [dict exists $limits $pin] } {
      foreach limit [dict get $limits $pin] {
        lappend limited "$indent$limit"
      }
      incr count
    }
    set pin ""
  }
}
if { $count != [dict size $limits] } {
  error "partition_views: limits written on $count of [dict size $limits] pins"
}
set file [open $view_file w]
puts -nonewline $file [join $limited "\n"]
close $file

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
