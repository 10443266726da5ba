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

  # The database carries the core keep-outs for detailed routing, made after
  # its own global route. With them the first column of routing cells has no
  # horizontal track and global routing fails, so they go first.
  source $::env(CNM_COMMON)/core_keepout.tcl
  set block [ord::get_db_block]
  remove_keepouts $block [core_keepout_boxes $block]
  global_route
  estimate_parasitics -global_routing
} else {
  read_sdc $::env(CNM_PORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Worst setup and hold margin of each input and edge into a check (a register,
# a memory or a partition view), counted from its arrival
proc input_margins { } {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        # Paths to output ports are delay arcs, which the top derates itself
        set path_end {}
        foreach count {1 100 10000} {
          foreach candidate [find_timing_paths -path_delay $side -${edge}_from $port \
                               -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
            if { ![get_property [get_property $candidate endpoint] is_port] } {
              set path_end $candidate
              break
            }
          }
          if { $path_end != {} } {
            break
          }
        }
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

# Check values of a written view, by pin, edge and side (max for setup, min
# for hold), each moved by the derates' share of its margin when asked
proc view_checks { view_file derated underated } {
  set file [open $view_file]
  set lines [split [read $file] "\n"]
  close $file
  set values {}
  set pin ""
  set side ""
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
    } elseif { [info exists key] && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value] } {
      if { $derated != {} } {
        if { ![dict exists $derated $key] || ![dict exists $underated $key] } {
          utl::error FLW 995 "partition_views: no timed path for the $key check of the view."
        }
        set value [expr { $value + [dict get $derated $key] - [dict get $underated $key] }]
      }
      dict set values $key $value
      unset key
    }
  }
  return $values
}

# Checks over the input slew
# write_timing_model gives each input's setup and hold one scalar value, found
# with the slew that the session sets at the input (none without drivers), and
# ignores set_timing_derate, while the top derates only the view's delay arcs.
# A slow slew from the spine and the partition's own variation then go unseen
# (30 ps on broadcast_group into u_port4 in t19's flat timing). The view is
# therefore written once for each slew in CNM_VIEW_INPUT_SLEWS, each check
# value moves by the derates' share of its input's worst margin at that slew,
# and the checks become tables over the constrained pin's slew.
# Clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

set corner $::env(CORNERS)
file mkdir $::env(CNM_PORT_VIEWS)
set view_file $::env(CNM_PORT_VIEWS)/cnm_port_$corner.lib
set slews [expr { [info exists ::env(CNM_VIEW_INPUT_SLEWS)] ? $::env(CNM_VIEW_INPUT_SLEWS) : {} }]
set derated_checks [expr { [info exists ::env(CNM_VIEW_DERATE_CHECKS)] && $::env(CNM_VIEW_DERATE_CHECKS) }]
if { $slews == {} } {
  write_timing_model -library_name cnm_port_$corner $view_file
} else {
  source $::env(CNM_COMMON)/reports.tcl

  # Clock slew
  # The clock-to-output arcs and the partition's own tree latency in the
  # checks are found at the clock port's slew. Written at 0 ps, they were 10
  # ps early against the top's 30 ps, which hid hold at the partition inputs.
  if { [info exists ::env(CNM_VIEW_CLOCK_SLEW)] && $::env(CNM_VIEW_CLOCK_SLEW) != "" } {
    set_input_transition $::env(CNM_VIEW_CLOCK_SLEW) [get_ports [dict keys $clock_ports]]
  }

  set tables {}
  foreach slew $slews {
    set_input_transition $slew [all_inputs -no_clocks]
    write_timing_model -library_name cnm_port_$corner $view_file
    set derated {}
    set underated {}
    if { $derated_checks } {
      set derated [input_margins]
      unset_timing_derate
      set underated [input_margins]
      apply_signoff_derates
    }
    dict for {key value} [view_checks $view_file $derated $underated] {
      dict lappend tables $key $value
    }
  }

  # The last view keeps its arcs and takes the tables
  set file [open $view_file]
  set lines [split [read $file] "\n"]
  close $file
  set index [join $slews ", "]
  unset -nocomplain key
  set patched {}
  set pin ""
  set side ""
  set template_written 0
  set count 0
  foreach line $lines {
    if { !$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent] } {
      lappend patched "${indent}lu_table_template(input_slew) \{" \
        "$indent  variable_1 : constrained_pin_transition;" "$indent  index_1(\"$index\");" "$indent\}"
      set template_written 1
    }
    if { [regexp {^\s*pin\("(.*)"\) \{} $line -> pin] } {
      set side ""
    } elseif { [regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check] } {
      set side [expr { $check == "setup" ? "max" : "min" }]
    } elseif { [regexp {timing_type :} $line] } {
      set side ""
    } elseif { $side != "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest] } {
      set key $pin,$edge,$side
      set line "$indent${edge}_constraint(input_slew)$rest"
    } elseif { [info exists key] && [regexp {^(\s*)values\("[-0-9.eE+]+"\);(.*)$} $line -> indent rest] } {
      set row [lmap value [dict get $tables $key] { format %.5f $value }]
      if { [llength $row] != [llength $slews] } {
        utl::error FLW 996 "partition_views: the $key check has [llength $row] values for [llength $slews] slews."
      }
      lappend patched "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join $row {, }]\");$rest"
      incr count
      unset key
    }
    lappend patched $line
  }
  if { !$template_written || $count != [dict size $tables] } {
    utl::error FLW 996 "partition_views: $count of [dict size $tables] checks written as tables."
  }
  set file [open $view_file w]
  puts -nonewline $file [join $patched "\n"]
  close $file
  utl::info FLW 997 "partition_views: $count checks tabled over input slews of $index ps[expr { $derated_checks ? ", derated" : "" }]."
}

# Pin limits
# write_timing_model writes no slew or load limit, so the top's repair and
# checks would not see the slew at a partition input or the load on an output.
# Each input takes the slew limit of the cells that it drives, and each output
# the slew and load limits of its port driver, at this corner. The load limit
# goes on outputs only, since the timer checks it on driving pins alone.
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
