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

