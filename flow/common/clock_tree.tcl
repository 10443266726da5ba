# Clock tree steps shared by both levels

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean of all layers, which reads the clock wires 2.7 times too
# resistive.
proc clock_wire_rc { } {
  set_wire_rc -clock -layer M5
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flops. Their clock pins are taken off the root net before the
# tree is built and then clocked beside the nearest leaf of the ungated tree.
proc detach_sram_clocks { root_name } {
  set block [ord::get_db_block]
  set ::cnm_sram_clocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "fakeram7_256x32" } {
      continue
    }
    set iterm [$inst findITerm clk]
    if { [[$iterm getNet] getName] != $root_name } {
      utl::error FLW 970 "[$inst getName] is not clocked by $root_name."
    }
    $iterm disconnect
    lappend ::cnm_sram_clocks $iterm
  }
  utl::info FLW 971 "Took [llength $::cnm_sram_clocks] SRAM clock pins off $root_name."
}

# Whether a tree net reaches the root through buffers alone, with no gate
proc ungated_tree_net { net root_name } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [$net getName] == $root_name } {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc attach_sram_clocks { root_name } {
  set block [ord::get_db_block]
  set count 0
  foreach iterm $::cnm_sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance inf
    foreach net [$block getNets] {
      if { ![string match "clknet_*" [$net getName]] || ![ungated_tree_net $net $root_name] } {
        continue
      }
      set driver {}
      set leaf 0
      foreach net_iterm [$net getITerms] {
        if { [$net_iterm isOutputSignal] } {
          set driver [$net_iterm getInst]
        } elseif { [string match SDFH* [[[$net_iterm getInst] getMaster] getName]] } {
          set leaf 1
        }
      }
      if { !$leaf || $driver == {} } {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == {} } {
      utl::error FLW 972 "No leaf net of $root_name for [[$iterm getInst] getName]."
    }

    # The SRAM's clock pin (25 fF) gets a buffer of its own beside the leaf
    # buffer. Hung on the leaf itself, it slowed the leaf's flops to 70 ps of
    # clock-pin slew, a port register among them.
    set driver [net_driver $best]
    set name "sram_clock_$count"
    incr count
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 973 "[[$iterm getInst] getName] clocked beside [$best getName],\
      [format %.1f [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]] um away."
  }
  global_connect
}

# Far sinks of leaf nets
# Leaf buffers of small gated trees sit on the tree builder's branch points,
# which its blockage step moves off the SRAMs, so a buffer can end up on one
# side of the SRAM pair with its flops on the other. No horizontal layer
# crosses the SRAMs (M4 is obstructed and M6 is above the partition), so the
# routed leaf wire runs around the pair's far end: 100 um for a gap of 27 um,
# 142 ps of slew at TT where the placement estimate read 30 ps. The sinks of a
# leaf that lie farther than the limit along the route that the macros leave
# get a buffer of their own, fed beside the leaf buffer so that they keep the
# same number of stages. Behind a macro, that buffer stands at the macro's
# corner where the route turns, so that the wire estimates, and with them the
# leaf alignment and the repairs, see the way around; elsewhere it stands at
# the sinks' centre.
proc macro_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Abutting macros block as one
  set merged 1
  while { $merged } {
    set merged 0
    set result {}
    foreach box $boxes {
      set joined 0
      for { set i 0 } { $i < [llength $result] } { incr i } {
        lassign [lindex $result $i] x1 y1 x2 y2
        lassign $box a1 b1 a2 b2
        if { $a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1 } {
          lset result $i [list [expr { min($x1, $a1) }] [expr { min($y1, $b1) }] \
            [expr { max($x2, $a2) }] [expr { max($y2, $b2) }]]
          set joined 1
          set merged 1
          break
        }
      }
      if { !$joined } {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Route from a driver to a sink in database units: its length, and the corner
# where it turns around a macro that lies across its horizontal run, or an
# empty corner. A macro end within 2 um of the die edge leaves no way past it.
proc sink_route { x1 y1 x2 y2 boxes } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set room [expr { 2 * $dbu }]
  set length [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
  set corner {}
  set low [expr { min($y1, $y2) }]
  set high [expr { max($y1, $y2) }]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { min($x1, $x2) >= $bx1 || max($x1, $x2) <= $bx2 || $low <= $by1 || $high >= $by2 } {
      continue
    }
    set corner_x [expr { $x2 < $x1 ? $bx1 - $dbu : $bx2 + $dbu }]
    set best {}
    if { $by1 - [$die yMin] > $room } {
      set best [list [expr { 2 * ($low - $by1) }] $corner_x [expr { $by1 - $dbu }]]
    }
    if { [$die yMax] - $by2 > $room && ($best == {} || 2 * ($by2 - $high) < [lindex $best 0]) } {
      set best [list [expr { 2 * ($by2 - $high) }] $corner_x [expr { $by2 + $dbu }]]
    }
    if { $best != {} } {
      set length [expr { $length + [lindex $best 0] }]
      set corner [lrange $best 1 2]
    }
  }
  return [list $length $corner]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc split_far_sinks { limit } {
  set block [ord::get_db_block]
  set limit_dbu [expr { round($limit * [$block getDbUnitsPerMicron]) }]
  set boxes [macro_boxes]
  set count 0
  set moved 0
  foreach net [$block getNets] {
    if { ![string match "clknet_*" [$net getName]] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [inst_centre $driver] dx dy
    set buffers 0
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [string match clkload* [$inst getName]] } {
        continue
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        incr buffers
      } else {
        incr others
      }
    }
    set trunk [expr { $buffers > $others }]

    # A flop on a trunk net, which mostly drives buffers, sees the slew of the
    # trunk's long wire, so it gets a buffer of its own in any case
    set groups {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match BUF* $master]
           || [string match INV* $master] } {
        continue
      }
      lassign [inst_centre $inst] sx sy
      lassign [sink_route $dx $dy $sx $sy $boxes] length corner
      if { $trunk } {
        dict lappend groups trunk $iterm
      } elseif { $length > $limit_dbu } {
        set key [expr { $corner != {} ? $corner : ($sx < $dx ? "west" : "east") }]
        dict lappend groups $key $iterm
      }
    }

    set feed [[$driver findITerm A] getNet]
    set feed_driver [net_driver $feed]
    if { $trunk || $feed_driver == {} || ![string match BUF* [[$feed_driver getMaster] getName]] } {
      set feed $net
    }
    dict for {key sinks} $groups {
      if { [llength $key] == 2 } {
        lassign $key x y
      } else {
        set xs {}
        set ys {}
        foreach iterm $sinks {
          lassign [inst_centre [$iterm getInst]] sx sy
          lappend xs $sx
          lappend ys $sy
        }
        set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
        set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      }
      set name "leaf_split_$count"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set split_net [odb::dbNet_create $block "${name}_net"]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $split_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $split_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
      incr moved [llength $sinks]
    }
  }
  global_connect
  utl::info FLW 976 "Far sinks of leaf nets: $moved sinks on $count new leaf buffers."
}

# Leaf latency alignment
# The tree builder balances the flops behind clock gates against the gates'
# clock pins, so the ungated leaves come out up to 90 ps ahead of the mean,
# and port budgets count from the mean. Each leaf whose flops arrive more
# than the tolerance early gets one more buffer in front of its driver, for
# a few rounds, and each leaf more than the tolerance late gets a stronger
# driver.
# The mean latency of each leaf net's flops at the slow corner, in ps, as the
# port budgets measure it (midway between early and late). Nets are the
# database's flat nets, since a flop inside a kept module sees only its
# module's port in the timer.
proc leaf_latencies { } {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    dict lappend leaves [$iterm getNet] [expr { [dict get $corners slow] * 1e12 }]
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

proc align_leaf_latency { tolerance rounds } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
  set strong_master [$db findMaster BUFx12f_ASAP7_75t_L]
  # The target stays the first mean, since every delayed leaf raises the mean
  set mean [mean_clock_arrival clk slow]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set early 0
    set late 0
    dict for {net arrivals} [leaf_latencies] {
      set leaf_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set driver [net_driver $net]
      if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      if { $leaf_mean < $mean - $tolerance } {
        set input [$driver findITerm A]
        set root_net [$input getNet]
        set name "leaf_delay_${round}_$early"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set delayed_net [odb::dbNet_create $block "${name}_net"]
        $delayed_net setSigType CLOCK
        $input disconnect
        $input connect $delayed_net
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $delayed_net
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        incr early
      } elseif { $leaf_mean > $mean + $tolerance && [$driver getMaster] != $strong_master } {
        $driver swapMaster $strong_master
        incr late
      }
    }
    utl::info FLW 975 [format "Leaf alignment round %d: target %.1f ps, mean %.1f ps, %d early leaves delayed, %d late leaves upsized." \
      $round $mean [mean_clock_arrival clk slow] $early $late]
    if { $early + $late == 0 } {
      break
    }
    global_connect
    estimate_parasitics -placement
  }
}

# Timing repair after the tree
# Port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree built before setup and hold are repaired.
proc repair_after_tree { sdc_file } {
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  align_leaf_latency 10 6
  detailed_placement
  estimate_parasitics -placement
  source $sdc_file
  repair_timing_helper
  repair_timing -hold -hold_margin $::env(CNM_TREE_HOLD_MARGIN) -verbose
  detailed_placement
  optimize_mirroring
  utl::info FLW 974 "Placement violations after repair at the tree [check_placement -verbose]."
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
