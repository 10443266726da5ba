# Partition pins by edge: outer interfaces north, spine interface south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

# Spread pins over M5 tracks between x_low and x_high, clear of the M5 straps
# of the power grid, in the order given.
proc place_pin_row { names edge x_low x_high } {
  set pitch $::env(CNM_PORT_STRAP_PITCH)
  set strap_start $::env(CNM_PORT_STRAP_OFFSET)
  set strap_end [expr { $strap_start + 2 * $::env(CNM_PORT_STRAP_WIDTH) + $::env(CNM_PORT_STRAP_SPACING) }]
  set clearance 0.2
  set slots {}
  for { set x [expr { 0.012 + ceil(($x_low - 0.012) / 0.048) * 0.048 }] } { $x <= $x_high } { set x [expr { $x + 0.048 }] } {
    set phase [expr { fmod($x - $::core_left, $pitch) }]
    if { $phase > $strap_start - $clearance && $phase < $strap_end + $clearance } {
      continue
    }
    lappend slots $x
  }
  set count [llength $names]
  if { $count > [llength $slots] } {
    utl::error FLW 902 "$count pins do not fit between $x_low and $x_high um."
  }
  set y [expr { $edge == "north" ? $::pin_top : 0.0 }]
  set step [expr { [llength $slots] / double($count) }]
  for { set i 0 } { $i < $count } { incr i } {
    set x [lindex $slots [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $names $i] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.384} -force_to_die_boundary
  }
}

proc port_names { args } {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set ::pin_top $height
set ::core_left [expr { [[$block getCoreArea] xMin] / double($dbu) }]

# SRAM pair, as the macro placement puts it
set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set west_x [expr { $::core_left + round(($::env(CNM_PORT_WEST_PART) / 2.0 - $sram_width) / 0.054) * 0.054 }]
set pair_right [expr { $west_x + 2 * $sram_width + $::env(CNM_PORT_SRAM_HALO) }]

# Outer edge
# Lookups enter beside the SRAM pair, events over the tracker in the east.
place_pin_row [port_names lookup_valid lookup_head* lookup_ready lookup_resp_valid lookup_admit] \
  north [expr { $pair_right + 1.0 }] [expr { $::core_left + $::env(CNM_PORT_WEST_PART) + 4.0 }]
place_pin_row [port_names enq_valid enq_event* deq_valid deq_event*] \
  north [expr { $::core_left + $::env(CNM_PORT_WEST_PART) + 6.0 }] [expr { $width - 2.0 }]

# Spine edge
# The clock pin sits at the middle of the edge, and the grant loop pins at the
# east end, which the mirrored placements turn toward the die's centre line.
set middle [expr { $width / 2.0 }]
place_pin_row [port_names cfg_* cut_* scan_* rst_n] south 1.0 [expr { $middle - 1.0 }]
place_pin_row [port_names clk] south [expr { $middle - 0.9 }] [expr { $middle + 0.9 }]
place_pin_row [port_names expire_* sent_*] south [expr { $middle + 1.0 }] [expr { $width - 13.0 }]
place_pin_row [port_names req_info* req_suppressed req_pending req_grant] south [expr { $width - 12.0 }] [expr { $width - 0.5 }]

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 903 "Pin [$bterm getName] has no place on an edge."
  }
}
