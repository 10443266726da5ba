# Procedures shared by the ECO routes (route_changed.tcl, route_cleanup.tcl)

# A held net's wire becomes special wiring, so that the router sees it as
# fixed metal, and is released after the route. The router reads the guides
# of every net in the database, and it deleted the wires of special nets, so
# the wire is detached until the route is done.
proc hold_nets { nets } {
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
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
    $net clearGuides
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $swire $wire
  }
  return $held
}

proc release_held_nets { held } {
  foreach {net swire wire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Stored pin access points
# The router crashed writing its access points back over those of an earlier
# route once cells had changed master, so the stored ones are cleared.
proc clear_access_points { block } {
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
}

# Fill and supplies, after a route
proc fill_and_connect { block } {
  filler_placement $::env(FILL_CELLS)
  if { [llength [$block getGlobalConnects]] == 0 } {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  }
  global_connect
  check_placement -verbose
}

# Violations in the router's report, none when it wrote no report
proc violation_count { report } {
  if { ![file exists $report] } {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# The strips of the die left and right of the core. A partition's abstract
# blocks every layer over the bounding box of all its shapes, and the top was
# routed on views written before detailed routing, when that box was the
# core's. A wire routed into a strip widens the final abstract over the top's
# own wiring there (the early LEF check; run p18: M3 wires at x 0.19 um).
proc core_keepout_boxes { block } {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set boxes {}
  if { [$core xMin] > [$die xMin] } {
    lappend boxes [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]]
  }
  if { [$core xMax] < [$die xMax] } {
    lappend boxes [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]
  }
  return $boxes
}

# Nets with a wire shape that reaches into a box
proc nets_in_boxes { block boxes } {
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while { !$hit && [$iterator getNextPath $path] } {
      while { !$hit && [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if { [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      lappend found $net
    }
  }
  return $found
}

# Routing obstructions over the boxes on every routing layer, for the route
proc create_keepouts { block boxes } {
  set created {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getRoutingLevel] == 0 } {
      continue
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend created [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
  }
  return $created
}

# After the route: the keepouts go, and no routed shape may lie in the boxes
proc remove_keepouts { block obstructions boxes } {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set inside [nets_in_boxes $block $boxes]
  if { $inside != {} } {
    utl::error FLW 958 "[llength $inside] nets routed outside the core: [lrange [lmap net $inside {$net getName}] 0 9]."
  }
  utl::info FLW 957 "No routed wire outside the core."
}
