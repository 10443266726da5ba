# Routing of the nets that an ECO round changed, then fill

# The detailed router on the whole routed partition took 17 to 19 GB and an
# hour a pass, however few nets had lost their wires. Every net that keeps
# its wire is therefore held as special wiring while the changed nets are
# routed, so that the router sees it as fixed metal, and is released after.
# The router does not hold a routed net to every rule against special wiring
# (corner spacing and end-of-line misses stood between hundreds of changed
# nets and held ones, and it reported none), so the nets that lie within
# CNM_B0_ROUTE_NEAR um of a changed net stay ordinary wiring: the router keeps
# their wires in its first passes, checks them against the changed nets with
# every rule, and may route parts of them again to mend a violation.

# Bins of BIN_UM um that lie within near_um of the changed nets: their wires
# before the round, their pins, and for a net with no wire its pins' box
set ::near_bin_um 2.0
proc bin_range { lo hi dbu } {
  set size [expr { $::near_bin_um * $dbu }]
  return [list [expr { int(floor($lo / $size)) }] [expr { int(floor($hi / $size)) }]]
}

proc mark_bins { bins_name box margin dbu } {
  upvar $bins_name bins
  lassign $box x0 y0 x1 y1
  lassign [bin_range [expr { $x0 - $margin }] [expr { $x1 + $margin }] $dbu] bx0 bx1
  lassign [bin_range [expr { $y0 - $margin }] [expr { $y1 + $margin }] $dbu] by0 by1
  for { set bx $bx0 } { $bx <= $bx1 } { incr bx } {
    for { set by $by0 } { $by <= $by1 } { incr by } {
      dict set bins "$bx,$by" 1
    }
  }
}

proc in_bins { bins box dbu } {
  lassign $box x0 y0 x1 y1
  lassign [bin_range $x0 $x1 $dbu] bx0 bx1
  lassign [bin_range $y0 $y1 $dbu] by0 by1
  for { set bx $bx0 } { $bx <= $bx1 } { incr bx } {
    for { set by $by0 } { $by <= $by1 } { incr by } {
      if { [dict exists $bins "$bx,$by"] } {
        return 1
      }
    }
  }
  return 0
}

# Boxes of a net's wire, each shape one box (vias by their cut's box)
proc wire_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $boxes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_bins { block rerouted near_um } {
  set bins [dict create]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { $near_um * $dbu }]
  dict for {name value} $rerouted {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set boxes [wire_boxes $net]
    set pins [pin_boxes $net]
    if { $boxes == {} && $pins != {} } {
      # No wire: the box of all its pins
      lassign [lindex $pins 0] x0 y0 x1 y1
      foreach box $pins {
        lassign $box a0 b0 a1 b1
        set x0 [expr { min($x0, $a0) }]
        set y0 [expr { min($y0, $b0) }]
        set x1 [expr { max($x1, $a1) }]
        set y1 [expr { max($y1, $b1) }]
      }
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
    foreach box [concat $boxes $pins] {
      mark_bins bins $box $margin $dbu
    }
  }
  return $bins
}

# Guides of a routed net from its own wire, on the global router's grid
# The global router leaves a net that has a wire alone, and the detailed
# router finds no access point for the pins of a net without guides
# (DRT-1231), so each near net gets guides that cover its wire: a segment's
# gcells on its layer, and a via's gcell on both of its layers.
proc guides_from_wires { block nets } {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set step_y [expr { [lindex $ys 1] - [lindex $ys 0] }]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  foreach net $nets {
    $net clearGuides
    set boxes [dict create]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set layers {}
        if { [$shape isVia] } {
          set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        set x0 [expr { max([$die xMin], ([$shape xMin] / $step_x) * $step_x) }]
        set y0 [expr { max([$die yMin], ([$shape yMin] / $step_y) * $step_y) }]
        set x1 [expr { min([$die xMax], (([$shape xMax] + $step_x - 1) / $step_x) * $step_x) }]
        set y1 [expr { min([$die yMax], (([$shape yMax] + $step_y - 1) / $step_y) * $step_y) }]
        foreach layer $layers {
          if { [$layer getRoutingLevel] < $lowest } {
            continue
          }
          dict set boxes [list [$layer getName] $x0 $y0 $x1 $y1] $layer
        }
      }
    }
    dict for {key layer} $boxes {
      lassign $key name x0 y0 x1 y1
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr count
    }
  }
  utl::info FLW 970 "$count guides made from the wires of [llength $nets] near nets."
}

proc hold_routed_nets { block rerouted near_um bins } {
  set held {}
  set near 0
  set dbu [$block getDbUnitsPerMicron]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $rerouted [$net getName]] } {
      continue
    }
    if { $near_um > 0 } {
      set is_near 0
      foreach box [wire_boxes $net] {
        if { [in_bins $bins $box $dbu] } {
          set is_near 1
          break
        }
      }
      if { $is_near } {
        incr near
        lappend ::near_nets $net
        continue
      }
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
    # The router reads the guides of every net in the database, and it
    # deleted the wires of special nets, so the wire is detached until the
    # route is done
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $swire $wire
  }
  utl::info FLW 960 "Held [expr { [llength $held] / 3 }] routed nets as fixed wiring; $near routed nets near the changed ones stay ordinary wiring."
  return $held
}

proc release_held_nets { held } {
  foreach {net swire wire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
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

# Stored pin access points
# The router crashed writing its access points back over those of the A0
# route once cells had changed master, so the stored ones are cleared.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for { set index 0 } { $index < [llength [$mpin getPinAccess]] } { incr index } {
          $mpin clearPinAccess $index
        }
      }
    }
  }
}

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
set wires_before [wire_signatures $block]
set near_um [expr { [info exists ::env(CNM_B0_ROUTE_NEAR)] ? $::env(CNM_B0_ROUTE_NEAR) : 0 }]
# The near zone is found from the changed nets' wires before they go
set bins [dict create]
set ::near_nets {}
if { $near_um > 0 } {
  set bins [near_bins $block $rerouted $near_um]
  utl::info FLW 969 "[dict size $bins] bins of $::near_bin_um um lie within $near_um um of the changed nets."
}
dict for {name value} $rerouted {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 968 "No net $name in the round's database."
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set held [hold_routed_nets $block $rerouted $near_um $bins]
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt
guides_from_wires $block $::near_nets
set drc_report $::env(REPORTS_DIR)/b0_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(CNM_B0_ROUTE_ITERATIONS)
release_held_nets $held

set violations 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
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

set held_names [dict create]
foreach {net swire wire} $held {
  dict set held_names [$net getName] 1
}
set kept 0
set lost {}
set near_changed 0
dict for {name signature} $wires_before {
  if { [dict exists $rerouted $name] } {
    continue
  }
  set wire [[$block findNet $name] getWire]
  set after [expr { $wire == "NULL" ? "none" : [list [$wire count] [$wire length]] }]
  if { ![dict exists $held_names $name] } {
    # Near nets may be routed again in part to mend a violation
    if { $after == "none" } {
      lappend lost "$name ($signature before, none after)"
    } elseif { $after != $signature } {
      incr near_changed
    }
  } elseif { $after != $signature } {
    lappend lost "$name ($signature before, $after after)"
  } else {
    incr kept
  }
}
if { $lost != {} } {
  utl::error FLW 962 "[llength $lost] held or near nets lost or changed their wires while the changed nets were routed: [join [lrange $lost 0 9] {; }]."
}
utl::info FLW 966 "$kept held nets kept their wires; [dict size $rerouted] nets routed again; $near_changed near nets routed again in part."
if { $violations > $::env(CNM_B0_ROUTE_VIOLATIONS) } {
  utl::error FLW 964 "$violations routing violations left, more than $::env(CNM_B0_ROUTE_VIOLATIONS)."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
if { [llength [$block getGlobalConnects]] == 0 } {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
}
global_connect
check_placement -verbose
write_db $::env(CNM_B0_RESULTS)/6_1_fill.odb
