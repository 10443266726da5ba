# Routing of the nets that an ECO round changed, then fill

# The detailed router on the whole routed partition took 17 to 19 GB and an
# hour a pass, however few nets had lost their wires. Every net that keeps
# its wire is therefore held as special wiring while the changed nets are
# routed (held_nets.tcl).
source [file dirname [info script]]/held_nets.tcl
source [file dirname [info script]]/../flow/common/core_keepout.tcl
proc hold_routed_nets { block rerouted } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $rerouted [$net getName]] } {
      continue
    }
    lappend nets $net
  }
  set held [hold_nets $nets]
  utl::info FLW 960 "Held [expr { [llength $held] / 3 }] routed nets as fixed wiring."
  return $held
}

# Wire entries and length of each routed net, to show at the end that every
# net outside the changed set kept its wire
proc wire_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      dict set signatures [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $signatures
}

# Nets that the router names in its violations
proc violation_nets { report block } {
  set nets {}
  if { ![file exists $report] } {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { ![regexp {^net:(.+)$} $source -> name] } {
          continue
        }
        set net [$block findNet $name]
        if { $net != "NULL" && ![$net isSpecial] } {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNM_B0_PLACED_ODB)
set block [ord::get_db_block]

# Stored pin access points (held_nets.tcl)
clear_access_points $block

set rerouted [dict create]
set file [open $::env(CNM_B0_REROUTE_LIST)]
foreach name [split [string trim [read $file]] "\n"] {
  if { $name != "" } {
    dict set rerouted $name 1
  }
}
close $file
utl::info FLW 963 "Nets to route: [dict size $rerouted]."

# Changed nets only
# A violation against a held wire cannot be mended while that wire is held.
# The held nets that the router names in its violations are then added to the
# list, and the session fails with FLW-0967 so that the route runs again from
# the round's database with them.
# With CNM_ROUTE_KEEPOUT = core, nets with wires left or right of the core
# are routed again, inside it (core_keepout_boxes)
set keepout_boxes {}
if { [info exists ::env(CNM_ROUTE_KEEPOUT)] && $::env(CNM_ROUTE_KEEPOUT) == "core" } {
  set keepout_boxes [core_keepout_boxes $block]
  set outside [nets_in_boxes $block $keepout_boxes]
  foreach net $outside {
    dict set rerouted [$net getName] 1
  }
  utl::info FLW 956 "[llength $outside] nets with wires outside the core join the nets to route."
}
create_keepouts $block $keepout_boxes

set wires_before [wire_signatures $block]
dict for {name value} $rerouted {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 968 "No net $name in the round's database."
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set held [hold_routed_nets $block $rerouted]
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
set drc_report $::env(REPORTS_DIR)/b0_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(CNM_B0_ROUTE_ITERATIONS)
release_held_nets $held
remove_keepouts $block $keepout_boxes

set violations [violation_count $drc_report]
utl::info FLW 961 "Changed nets routed, $violations violations left."
if { $violations > $::env(CNM_B0_ROUTE_VIOLATIONS) } {
  set added {}
  foreach net [violation_nets $drc_report $block] {
    if { ![dict exists $rerouted [$net getName]] } {
      lappend added [$net getName]
    }
  }
  if { $added != {} } {
    set file [open $::env(CNM_B0_REROUTE_LIST) a]
    puts $file [join $added "\n"]
    close $file
    utl::error FLW 967 "$violations routing violations left; [llength $added] held nets in them join the changed nets for the next try."
  }
}

set kept 0
set lost {}
dict for {name signature} $wires_before {
  if { [dict exists $rerouted $name] } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  set after [expr { $wire == "NULL" ? "none" : [list [$wire count] [$wire length]] }]
  if { $after != $signature } {
    lappend lost "$name ($signature before, $after after)"
  } else {
    incr kept
  }
}
if { $lost != {} } {
  utl::error FLW 962 "[llength $lost] held nets lost or changed their wires while the changed nets were routed: [join [lrange $lost 0 9] {; }]."
}
utl::info FLW 966 "$kept held nets kept their wires; [dict size $rerouted] nets routed again."
if { $violations > $::env(CNM_B0_ROUTE_VIOLATIONS) } {
  utl::error FLW 964 "$violations routing violations left, more than $::env(CNM_B0_ROUTE_VIOLATIONS)."
}

# Fill and supplies
fill_and_connect $block
write_db $::env(CNM_B0_RESULTS)/6_1_fill.odb
