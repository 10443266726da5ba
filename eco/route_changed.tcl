# Routing of the nets that an ECO round changed, then fill

# The detailed router on the whole routed partition took 17 to 19 GB and an
# hour a pass, however few nets had lost their wires. Every net that keeps
# its wire is therefore held as special wiring while the changed nets are
# routed, so that the router sees it as fixed metal, and is released after.
# The session starts from the round's DEF: on the routed database itself the
# router crashed while writing its pin access points back.
proc hold_routed_nets { block rerouted } {
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $rerouted [$net getName]] } {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          if { [$shape getTechVia] != "NULL" } {
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The router reads the guides of every net in the database
    $net clearGuides
    $net setSpecial
    lappend held $net $swire
  }
  utl::info FLW 960 "Held [expr { [llength $held] / 2 }] routed nets as fixed wiring."
  return $held
}

proc release_held_nets { held } {
  foreach {net swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
  }
}

# Routed nets, wire entries and length of every net outside the changed set
proc held_wire_signature { block rerouted } {
  set nets 0
  set entries 0
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [dict exists $rerouted [$net getName]] } {
      continue
    }
    incr nets
    incr entries [$wire count]
    incr length [$wire length]
  }
  return [list $nets $entries $length]
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CNM_B0_PLACED_DEF)
set block [ord::get_db_block]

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
set wires_before [held_wire_signature $block $rerouted]
set held [hold_routed_nets $block $rerouted]
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
set drc_report $::env(REPORTS_DIR)/b0_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(CNM_B0_ROUTE_ITERATIONS)
release_held_nets $held

set violations 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set wires_after [held_wire_signature $block $rerouted]
if { $wires_after != $wires_before } {
  utl::error FLW 962 "Held wires changed while the changed nets were routed: $wires_before before, $wires_after after."
}
utl::info FLW 961 "Changed nets routed, $violations violations left; held wires unchanged ($wires_after)."
if { $violations > $::env(CNM_B0_ROUTE_VIOLATIONS) } {
  utl::error FLW 964 "$violations routing violations left, more than $::env(CNM_B0_ROUTE_VIOLATIONS)."
}

# Fill and supplies
# A database read from DEF has no global connection rules, so they are given again.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $::env(CNM_B0_RESULTS)/6_1_fill.odb
