# Top pins by edge

set block [ord::get_db_block]
set die_width [dict get $layout die_width]
set die_height [dict get $layout die_height]
set spine_bottom [dict get $layout spine_bottom]
set spine_top [dict get $layout spine_top]

# Outer edges
# Each port's pins stand on the die edge straight over the partition pin they
# feed, so that the M5 wire through the margin is straight.
foreach slot [dict get $layout slots] {
  lassign $slot name
  regexp {u_port([0-7])} $name -> p
  set y [expr { $p < 4 ? $die_height : 0.0 }]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![regexp {^(enq|deq|lookup)_(.*)$} $pin_name -> group rest] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    place_pin -pin_name $group${p}_$rest -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.384} -force_to_die_boundary
  }
}

# Clock and reset
# Both enter at the north centre line, in the middle channel that leads down
# to the spine.
set centre [expr { $die_width / 2.0 }]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.384} \
  -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr { $centre + 0.96 }] $die_height] \
  -pin_size {0.024 0.384} -force_to_die_boundary

# Side edges
# Pins are spread evenly over the M4 tracks of the spine's height, in the
# order given.
proc place_pin_column { names x y_low y_high } {
  set slots {}
  for { set y [expr { 0.012 + ceil(($y_low - 0.012) / 0.048) * 0.048 }] } { $y <= $y_high } { set y [expr { $y + 0.048 }] } {
    lappend slots $y
  }
  set count [llength $names]
  if { $count > [llength $slots] } {
    utl::error FLW 943 "$count pins do not fit between $y_low and $y_high um."
  }
  set step [expr { [llength $slots] / double($count) }]
  for { set i 0 } { $i < $count } { incr i } {
    set y [lindex $slots [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $names $i] -layer M4 -location [list $x $y] \
      -pin_size {0.384 0.024} -force_to_die_boundary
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

# Notification links east, register port and scan west
place_pin_column [port_names notify_tx_* notify_rx_*] $die_width $spine_bottom $spine_top
place_pin_column [port_names reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* \
  scan_en scan_in* scan_out*] 0.0 $spine_bottom $spine_top

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 944 "Pin [$bterm getName] has no place on an edge."
  }
}
