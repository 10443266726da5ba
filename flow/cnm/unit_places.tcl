# Top units held at their planned places along the spine

# Regions do not serve here: global placement diverges with them in a 31 um
# spine (GPL-0305, it reads their free area as negative), and detailed
# placement cannot legalize a region's cells among the logic already in its
# box (DPL-0017). So after global placement the named cells of each unit
# (its flops) are moved into their box, and legalization and the repair
# follow from there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spine band between the two partition rows
set die_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $die_middle } {
    set band_low [expr { max($band_low, [$box yMax]) }]
  } else {
    set band_high [expr { min($band_high, [$box yMin]) }]
  }
}
set halo [expr { round($::env(CNM_UNIT_HALO) * $dbu) }]
set band_low [expr { $band_low + $halo }]
set band_high [expr { $band_high - $halo }]

# Mean x of the given top pins or partition pins
proc pins_mean_x { objects } {
  set sum 0.0
  foreach object $objects {
    if { [string match *dbBTerm* $object] } {
      set box [[lindex [$object getBPins] 0] getBBox]
    } else {
      set box [$object getBBox]
    }
    set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
  }
  return [expr { $sum / [llength $objects] }]
}

proc bterms_matching { block pattern } {
  set found {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend found $bterm
    }
  }
  if { $found == {} } {
    utl::error FLW 950 "No top pin matches $pattern."
  }
  return $found
}

# Anchors
# The register units face the register pins on the west edge, the arbiter
# and suppression table the middle of the partitions' loop corners, and
# the builder and receive router the link pins on the east edge.
set loop_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend loop_pins [$inst findITerm req_grant]
  }
}
set register_x [pins_mean_x [bterms_matching $block reg_*]]
set loop_x [pins_mean_x $loop_pins]
set link_x [pins_mean_x [bterms_matching $block notify_*]]

# Box of one group of units: the area of its named cells at the given
# fill sets the width, and the anchor divides the box in the ratio in
# which it divides the core, so that an anchor on an edge starts the box
# there and one in the middle centres it.
set band_height [expr { ($band_high - $band_low) / double($dbu) }]
proc hold_units { block name patterns anchor } {
  upvar band_low band_low band_high band_high band_height band_height core core dbu dbu
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
        break
      }
    }
  }
  if { $members == {} } {
    utl::error FLW 951 "No cell of $patterns is found."
  }
  set width [expr { round(max($::env(CNM_UNIT_MIN_WIDTH), $area / ($band_height * $::env(CNM_UNIT_FILL))) * $dbu) }]
  set ratio [expr { ($anchor - [$core xMin]) / double([$core xMax] - [$core xMin]) }]
  set x_low [expr { round($anchor - $ratio * $width) }]
  set x_low [expr { max([$core xMin], min($x_low, [$core xMax] - $width)) }]
  set x_high [expr { $x_low + $width }]

  # The members keep their order along the spine from global placement,
  # scaled from their own extent into the box.
  set first [$core xMax]
  set last [$core xMin]
  foreach inst $members {
    set first [expr { min($first, [lindex [$inst getLocation] 0]) }]
    set last [expr { max($last, [lindex [$inst getLocation] 0]) }]
  }
  set scale [expr { $last > $first ? ($width - 1.5 * $dbu) / double($last - $first) : 0.0 }]
  set moved 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set inside_x [expr { round($x_low + ($x - $first) * $scale) }]
    set inside_y [expr { max($band_low, min($y, $band_high - [[$inst getMaster] getHeight])) }]
    if { $inside_x != $x || $inside_y != $y } {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  utl::info FLW 952 [format "Units %s: %d cells of %.0f um2 held from x %.1f to %.1f um, %d moved there." $name \
    [llength $members] $area [expr { $x_low / double($dbu) }] [expr { $x_high / double($dbu) }] $moved]
}

hold_units $block register_units {u_register_port.* u_top_registers.* u_reg_reset_sync.*} $register_x
hold_units $block grant_units {u_arbiter.* u_suppression_table.*} $loop_x
hold_units $block link_units {u_builder.* u_receive_router.*} $link_x
