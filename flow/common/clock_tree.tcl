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
# tree is built and then hung on the nearest leaf net of the ungated tree.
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
    $iterm connect $best
    utl::info FLW 973 "[[$iterm getInst] getName] clocked from [$best getName],\
      [format %.1f [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]] um away."
  }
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
