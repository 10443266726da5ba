# Nets held as special wiring while others are routed (route_changed.tcl, route_cleanup.tcl)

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
