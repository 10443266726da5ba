# Top units held at their planned places along the spine

# Regions do not serve here: global placement diverges with them in a 31 um
# spine (GPL-0305, it reads their free area as negative), and detailed
# placement cannot legalize a region's cells among the logic already in its
# box (DPL-0017). So after global placement the registers of each unit and
# the logic found from them are moved into their box, and legalization and
# the repair follow from there.

source $::env(CNM_TOP_DIR)/input_logic.tcl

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
# the middle of the partitions' loop corners, and the builder and receive
# router the link pins on the east edge. Each partition's loop corner is the
# mean of its req_grant and req_info pins.
set corners_sum 0.0
set corners 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set corner_pins {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name == "req_grant" || [string match {req_info\[*\]} $pin_name] } {
      lappend corner_pins $iterm
    }
  }
  if { $corner_pins == {} } {
    utl::error FLW 953 "Partition [$inst getName] has no req_grant or req_info pin."
  }
  set corners_sum [expr { $corners_sum + [pins_mean_x $corner_pins] }]
  incr corners
}
set loop_x [expr { $corners_sum / $corners }]
set register_x [pins_mean_x [bterms_matching $block reg_*]]
set link_x [pins_mean_x [bterms_matching $block notify_*]]

# Named cells (flops and clock gates) of a unit, less the excluded ones
proc unit_cells { block patterns excluded } {
  set members {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set skip 0
    foreach pattern $excluded {
      if { [string match $pattern $inst_name] } {
        set skip 1
        break
      }
    }
    if { $skip } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $inst_name] } {
        lappend members $inst
        break
      }
    }
  }
  if { $members == {} } {
    utl::error FLW 951 "No cell of $patterns is found."
  }
  return $members
}

# Logic of a unit: the gates fed only by its registers and such gates, and
# the gates that feed only its registers and such gates. Without them an
# adder or decode stays where global placement left it, which in t9b-cts
# was 330 um from the register block's counters (-154.0 ps at SS after the
# tree), and the clear gate of a counter bit, which also takes the reset,
# stayed 320 um away in t9d-cts (-83.3 ps). Buffers that global placement
# put on a net of the unit come along, and the repair at placement buffers
# a net again where it leaves the box. Nets of more than 64 pins (clock,
# reset, scan enable) are not followed.
proc unit_logic { members {backward 1} } {
  set joined {}
  foreach inst $members {
    dict set joined [$inst getName] 1
  }
  set logic {}
  set front $members
  while { $front != {} } {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] == "NULL" || (!$backward && ![$iterm isOutputSignal])
             || [llength [[$iterm getNet] getITerms]] > 64 } {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if { [dict exists $joined [$cell getName]] || [$master getType] == "BLOCK" || [$master isSequential] } {
            continue
          }
          if { [$iterm isOutputSignal] && [$other isInputSignal] } {
            set inside [unit_fed $cell $joined]
          } elseif { $backward && [$iterm isInputSignal] && [$other isOutputSignal] } {
            set inside [unit_feeding $cell $joined]
          } else {
            continue
          }
          if { $inside } {
            dict set joined [$cell getName] 1
            lappend logic $cell
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $logic
}

# Every input of the cell comes from the unit or a tie cell
proc unit_fed { cell joined } {
  foreach input [$cell getITerms] {
    if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
      continue
    }
    set driven 0
    foreach source [[$input getNet] getITerms] {
      if { [$source isOutputSignal] && ([dict exists $joined [[$source getInst] getName]]
           || [string match TIE* [[[$source getInst] getMaster] getName]]) } {
        set driven 1
      }
    }
    if { !$driven } {
      return 0
    }
  }
  return 1
}

# Every load of the cell is in the unit
proc unit_feeding { cell joined } {
  foreach output [$cell getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    if { [llength [[$output getNet] getBTerms]] > 0 } {
      return 0
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && ![dict exists $joined [[$load getInst] getName]] } {
        return 0
      }
    }
  }
  return 1
}

# Box of one group of units: the area of its cells at the given fill sets
# the width. The anchor divides the box in the ratio in which it divides
# the core, so that an anchor on an edge starts the box there and one in
# the middle centres it.
set band_height [expr { ($band_high - $band_low) / double($dbu) }]
set ::held_cells {}
proc hold_units { block name members anchor } {
  upvar band_low band_low band_high band_high band_height band_height core core dbu dbu
  # A cell already held by an earlier group stays there
  set unique {}
  foreach inst $members {
    if { ![dict exists $::held_cells [$inst getName]] } {
      dict set unique [$inst getName] $inst
    }
  }
  set members [dict values $unique]
  foreach held [dict keys $unique] {
    dict set ::held_cells $held 1
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  set width [expr { round(max($::env(CNM_UNIT_MIN_WIDTH), $area / ($band_height * $::env(CNM_UNIT_FILL))) * $dbu) }]
  set ratio [expr { ($anchor - [$core xMin]) / double([$core xMax] - [$core xMin]) }]
  set x_low [expr { round($anchor - $ratio * $width) }]
  set x_low [expr { max([$core xMin], min($x_low, [$core xMax] - $width)) }]
  set x_high [expr { $x_low + $width }]

  # The members keep their order along the spine from global placement and
  # are spread evenly over the box by their rank in that order, so that a
  # few members far out do not squeeze the rest together.
  set ordered {}
  foreach inst $members {
    lappend ordered [list [lindex [$inst getLocation] 0] $inst]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set step [expr { [llength $ordered] > 1 ? ($width - 1.5 * $dbu) / double([llength $ordered] - 1) : 0.0 }]
  set rank 0
  set moved 0
  foreach member $ordered {
    set inst [lindex $member 1]
    lassign [$inst getLocation] x y
    set inside_x [expr { round($x_low + $rank * $step) }]
    set inside_y [expr { max($band_low, min($y, $band_high - [[$inst getMaster] getHeight])) }]
    if { $inside_x != $x || $inside_y != $y } {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
    incr rank
  }
  utl::info FLW 952 [format "Units %s: %d cells of %.0f um2 held from x %.1f to %.1f um, %d moved there." $name \
    [llength $members] $area [expr { $x_low / double($dbu) }] [expr { $x_high / double($dbu) }] $moved]
}

# The counters of sent and received notifications and the registers of
# their events take the link handshakes, which arrive at 55% of the period,
# so they stay with the builder by the link pins and not with the register
# block. In t17 the event registers were left with the register block at the
# west end, and notify_tx_ready crossed the spine to sent_delayed (-13.3 ps
# at SS in sign-off).
set link_counters {u_top_registers.u_sent_counter.* u_top_registers.u_received_counter.*
  u_top_registers.sent_delayed* u_top_registers.received_delayed*}

# The logic that drives the configuration bus goes with the register port
# that loads it. Left alone, it follows the register block's read select
# toward the suppression table, and the bus reached u_port0 at the west end
# from x 276 um (859 ps at SS in t9-place). The counters also take the gates
# that feed only them, but the read select stays by the suppression table,
# so that 32 read data bits cross the spine instead of 128 suppressed bits.
set register_cells [unit_cells $block {u_register_port.* u_top_registers.* u_reg_reset_sync.*} $link_counters]
set counter_cells [unit_cells $block {u_top_registers.u_*_counter.*} $link_counters]
hold_units $block register_units [concat $register_cells [unit_logic $register_cells 0] \
  [unit_logic $counter_cells] [input_logic $block cfg_*]] $register_x

# The arbiter takes the loop's logic along with its registers.
set arbiter_cells [unit_cells $block {u_arbiter.*} {}]
hold_units $block arbiter [concat $arbiter_cells [input_logic $block req_grant]] $loop_x
set link_cells [unit_cells $block [concat {u_builder.* u_receive_router.*} $link_counters] {}]
hold_units $block link_units [concat $link_cells [unit_logic $link_cells 0]] $link_x

# The suppression table is left where timing-driven global placement puts it,
# between the arbiter and the builder. Held in a box it overflowed global
# routing in the spine: in a 113 um box of its registers alone (t9-grt, 1,241
# nets across x 320 um after the tree) and spread with its logic from the
# arbiter to the link units (t9d-grt, 1,596 nets across x 360 um), against
# 1,042 in the top routed without boxes.
