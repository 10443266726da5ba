# Partition slots around the spine, shared by the floorplan, partition and pin scripts

# Die and slot sizes in um. The margin and channel are rounded up to whole
# multiples of 0.432 um, which is both a site and an M5 pitch multiple, so
# that partition edges stay on the placement and track grids.
proc spine_grid { value } {
  return [expr { ceil($value / 0.432 - 1e-6) * 0.432 }]
}

proc spine_layout { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster cnm_port]
  if { $master == "NULL" } {
    utl::error FLW 940 "No cnm_port abstract is loaded."
  }
  set dbu [$block getDbUnitsPerMicron]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set margin [spine_grid $::env(CNM_EDGE_MARGIN)]
  set channel [spine_grid $::env(CNM_CHANNEL)]

  # A 2:1 die: the width follows from the partition row and the spine takes
  # what the height leaves between the two rows.
  set die_width [expr { 4 * $width + 3 * $channel + 2 * $margin }]
  set die_height [expr { ceil($die_width / 2.0 / 0.54) * 0.54 }]
  set spine_bottom [expr { $margin + $height }]
  set spine_top [expr { $die_height - $margin - $height }]
  if { $spine_top - $spine_bottom < $::env(CNM_MIN_SPINE) } {
    utl::error FLW 941 [format "The spine is %.2f um tall, under the %s um that the top's cells need." \
      [expr { $spine_top - $spine_bottom }] $::env(CNM_MIN_SPINE)]
  }

  # Ports 0 to 3 in the north row and 4 to 7 in the south row, each row from
  # west to east. The copies are turned so that the outer edge faces the die
  # edge and the grant loop corner (east end of the spine edge in R0) faces
  # the die's centre line.
  set orientations {R0 R0 MY MY MX MX R180 R180}
  set slots {}
  for { set p 0 } { $p < 8 } { incr p } {
    set x [expr { $margin + ($p % 4) * ($width + $channel) }]
    set y [expr { $p < 4 ? $spine_top : $margin }]
    lappend slots [list u_port$p $x $y [lindex $orientations $p]]
  }
  return [dict create die_width $die_width die_height $die_height width $width height $height \
    margin $margin channel $channel spine_bottom $spine_bottom spine_top $spine_top slots $slots]
}

# Channels between neighbouring partitions of a row, as {x1 y1 x2 y2} in um
proc spine_channels { layout } {
  set width [dict get $layout width]
  set height [dict get $layout height]
  set channels {}
  foreach slot [dict get $layout slots] {
    lassign $slot name x y
    if { [regexp {u_port[0-2]$|u_port[4-6]$} $name] } {
      lappend channels [list [expr { $x + $width }] $y [expr { $x + $width + [dict get $layout channel] }] \
        [expr { $y + $height }]]
    }
  }
  return $channels
}
