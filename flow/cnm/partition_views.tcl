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

# Input slew of the checks
# write_timing_model gives each input's setup and hold one scalar value, found
# with the slew that the session sets at the input (none without drivers). A
# slow slew from the spine then goes unseen (30 ps on broadcast_group into
# u_port4 in t19's flat timing), so setup is found at CNM_VIEW_INPUT_SLEW ps;
# hold keeps a sharp edge, which is the earlier arrival.
if { [info exists ::env(CNM_VIEW_INPUT_SLEW)] && $::env(CNM_VIEW_INPUT_SLEW) != "" } {
  set_input_transition -max $::env(CNM_VIEW_INPUT_SLEW) [all_inputs -no_clocks]
  set_input_transition -min 0 [all_inputs -no_clocks]
}

# Worst setup and hold margin of each input and edge into a register,
# counted from its arrival
proc input_margins { } {
  set margins {}
  set checks [all_registers -data_pins]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set path_end [find_timing_paths -path_delay $side -${edge}_from $port -to $checks]
        if { $path_end == {} } {
          continue
        }
        set slack [get_property $path_end slack]
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        dict set margins $name,$edge,$side [expr { $side == "max" ? -($slack + $start) : $start - $slack }]
      }
    }
  }
  return $margins
}

set corner $::env(CORNERS)
file mkdir $::env(CNM_PORT_VIEWS)
set view_file $::env(CNM_PORT_VIEWS)/cnm_port_$corner.lib
write_timing_model -library_name cnm_port_$corner $view_file

# Derated checks
# write_timing_model ignores set_timing_derate, and the top derates only the
# view's delay arcs, never its checks. Each setup and hold value therefore
# moves by the derates' share of its input's worst margin in this session.
set derated_checks [expr { [info exists ::env(CNM_VIEW_DERATE_CHECKS)] && $::env(CNM_VIEW_DERATE_CHECKS) }]
if { $derated_checks } {
  set derated [input_margins]
  unset_timing_derate
  set underated [input_margins]
  source $::env(CNM_COMMON)/reports.tcl
  apply_signoff_derates

  set file [open $view_file]
  set lines [split [read $file] "\n"]
  close $file
  set patched {}
  set pin ""
  set side ""
  set moved 0
  set largest 0
  foreach line $lines {
    if { [regexp {^\s*pin\("(.*)"\) \{} $line -> pin] } {
      set side ""
    } elseif { [regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check] } {
      set side [expr { $check == "setup" ? "max" : "min" }]
    } elseif { [regexp {timing_type :} $line] } {
      set side ""
    } elseif { $side != "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge template] } {
      if { $template != "scalar" } {
        utl::error FLW 994 "partition_views: $pin has a $template check table, where a scalar was expected."
      }
      set key $pin,$edge,$side
    } elseif { [info exists key] && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail] } {
      if { ![dict exists $derated $key] || ![dict exists $underated $key] } {
        utl::error FLW 995 "partition_views: no timed path for the $key check of the view."
      }
      set shift [expr { [dict get $derated $key] - [dict get $underated $key] }]
      set line [format "%s%.5f%s" $head [expr { $value + $shift }] $tail]
      set largest [expr { max($largest, abs($shift)) }]
      incr moved
      unset key
    }
    lappend patched $line
  }
  if { $moved == 0 } {
    utl::error FLW 996 "partition_views: no check value of the view was derated."
  }
  set file [open $view_file w]
  puts -nonewline $file [join $patched "\n"]
  close $file
  utl::info FLW 997 [format "partition_views: %d check values derated, the largest by %.1f ps." $moved $largest]
}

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
