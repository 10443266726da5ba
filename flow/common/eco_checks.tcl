# Checks of the in-place ECO, shared by the ECO stage and its failure test

# Routed nets, wire entries and wire length of a block, to show that an ECO
# which must not touch a wire left every wire as it was
proc wire_signature { block } {
  set nets 0
  set entries 0
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      incr nets
      incr entries [$wire count]
      incr length [$wire length]
    }
  }
  return [list $nets $entries $length]
}

proc check_wires_unchanged { block before } {
  set after [wire_signature $block]
  if { $after != $before } {
    utl::error FLW 992 "Wires changed in an in-place ECO: routed nets, entries and length $before before, $after after."
  }
  utl::info FLW 993 "Wires unchanged: [lindex $after 0] routed nets, [lindex $after 1] entries."
}

# Cells that drive a path's pins, leaving out the clock network and macros
proc path_cells { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}
