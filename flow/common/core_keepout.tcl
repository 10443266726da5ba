# Routing kept inside a partition's core, shared by its route stage and its
# ECO routes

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

# After the route: the keepouts over the boxes go, and no routed shape may
# lie in the boxes
proc remove_keepouts { block boxes } {
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [lsearch -exact $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0 } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 955 "Removed $removed routing obstructions left and right of the core."
  set inside [nets_in_boxes $block $boxes]
  if { $inside != {} } {
    utl::error FLW 958 "[llength $inside] nets routed outside the core: [lrange [lmap net $inside {$net getName}] 0 9]."
  }
  utl::info FLW 957 "No routed wire outside the core."
}
