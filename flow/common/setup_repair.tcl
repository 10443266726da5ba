# Setup repair after detailed placement, shared by both levels

source $::env(CNM_COMMON)/reports.tcl

proc repair_placed_setup { } {
  apply_signoff_derates
  set_dont_use $::env(DONT_USE_CELLS)

  # Synthesis and the scan swap keep every scan flop at SDFHx1. The stronger
  # LVT scan flops are opened to the repair here, because a flop that drives
  # a wide select (the suppressed bits, the request) is otherwise left with
  # a slew near 300 ps.
  unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

  estimate_parasitics -placement

  # A level may bound the wire length of every net, so that a net whose far
  # end has no slew limit of its own (a partition pin) is buffered anyway.
  set design_args {}
  if { [info exists ::env(CNM_MAX_WIRE_LENGTH)] } {
    lappend design_args -max_wire_length $::env(CNM_MAX_WIRE_LENGTH)
  }
  log_cmd repair_design -verbose {*}$design_args
  log_cmd repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose

  # Legalize what the repair inserted or resized
  detailed_placement
  optimize_mirroring
  utl::info FLW 960 "Placement violations after setup repair [check_placement -verbose]."
  estimate_parasitics -placement
}

# Port buffers at their pins
# Global placement leaves a port buffer beside the logic it serves, so a pin
# across the die hangs on the buffer's output. The repair leaves a net on a
# port unbuffered (up to 500 ps of wire at the top), so each port buffer is
# moved to its pin, and the long net behind it is then repaired like any other.
proc place_port_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 1 || [llength [$bterm getBPins]] == 0 } {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
    set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 961 "Moved $moved port buffers to their pins."
}
