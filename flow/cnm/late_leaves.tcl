# Late leaves of the spine's register tree moved to earlier tree nets

source /opt/signoff/sdc.tcl

# Rising arrival of clk at a pin at SS in ps, or {} where clk does not reach
proc late_leaf_pin_ps { pin_name } {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if { ![dict exists $arrival clk slow] } {
    return {}
  }
  return [expr { [dict get $arrival clk slow] * 1e12 }]
}

# Buffers whose chain up to the clock port holds only buffers
proc free_tree_buffer { inst } {
  global free_tree_memo
  set name [$inst getName]
  if { [dict exists $free_tree_memo $name] } {
    return [dict get $free_tree_memo $name]
  }
  set free 0
  if { [string match BUF* [[$inst getMaster] getName]] && ![string match *_clock_delay_* $name] } {
    set input [[$inst findITerm A] getNet]
    if { $input != "NULL" } {
      if { [llength [$input getBTerms]] > 0 } {
        set free 1
      } else {
        foreach iterm [$input getITerms] {
          if { [$iterm isOutputSignal] } {
            set free [free_tree_buffer [$iterm getInst]]
          }
        }
      }
    }
  }
  dict set free_tree_memo $name $free
  return $free
}

proc remove_loadless_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      # The tree's dummy loads drive no net at all and stay
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 } {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

proc rehang_late_leaves { tolerance window reach step buffer_cost } {
  global free_tree_memo
  set free_tree_memo [dict create]
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(CNM_LEAF_BUFFER)]
  set delays 0
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach * $dbu) }]
  set mean [mean_clock_arrival clk slow]

  # Tree nets that may take a leaf
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![free_tree_buffer $inst] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" } {
      continue
    }
    set feeds_tree 0
    set feeds_block 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master getType] == "BLOCK" } {
        set feeds_block 1
      } elseif { [string match BUF* [$master getName]] } {
        set feeds_tree 1
      }
    }
    if { !$feeds_tree || $feeds_block } {
      continue
    }
    set arrival [late_leaf_pin_ps [$inst getName]/Y]
    if { $arrival == {} } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }

  set moved 0
  set unmoved {}
  dict for {net arrivals} [leaf_latencies] {
    set leaf_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    set late [expr { $leaf_mean - $mean }]
    if { $late <= $tolerance } {
      continue
    }
    # A leaf behind a clock gate keeps its feed, since moving it would
    # bypass the gate.
    set driver [net_driver $net]
    if { $driver == {} || ![free_tree_buffer $driver] } {
      lappend unmoved [list [$net getName] gated [format %.1f $late]]
      continue
    }
    set input [$driver findITerm A]
    set input_arrival [late_leaf_pin_ps [$driver getName]/A]
    if { $input_arrival == {} } {
      continue
    }
    set target [expr { $input_arrival - $late }]
    lassign [$driver getLocation] dx dy
    set best {}
    set best_cost {}
    foreach candidate $candidates {
      lassign $candidate cnet arrival x y
      if { $arrival > $target - $tolerance || $arrival < $target - $window || $cnet == [$input getNet] } {
        continue
      }
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      if { $distance > $reach } {
        continue
      }
      # Each delay buffer counts as much as the buffer cost in um of wire
      set cost [expr { $distance / double($dbu) + $buffer_cost * int(($target - $tolerance - $arrival) / $step) }]
      if { $best_cost == {} || $cost < $best_cost } {
        set best $cnet
        set best_arrival $arrival
        set best_cost $cost
      }
    }
    if { $best == {} } {
      lappend unmoved [list [$net getName] unmoved [format %.1f $late]]
      continue
    }
    # Delay buffers at the leaf driver make up most of the difference, and
    # the leaf alignment that follows the rest.
    set count [expr { int(($target - $tolerance - $best_arrival) / $step) }]
    $input disconnect
    set feed $best
    for { set i 0 } { $i < $count } { incr i } {
      set name "late_leaf_${moved}_$i"
      set buffer [odb::dbInst_create $block $delay_master $name]
      set delayed_net [odb::dbNet_create $block "${name}_net"]
      $delayed_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $delayed_net
      $buffer setLocation $dx $dy
      $buffer setPlacementStatus PLACED
      set feed $delayed_net
      incr delays
    }
    $input connect $feed
    incr moved
  }
  set removed [remove_loadless_buffers]
  utl::info FLW 932 [format "Late leaves: %d moved to earlier tree nets behind %d delay buffers, %d buffers left without a load removed, %d left late, among them %s." \
    $moved $delays $removed [llength $unmoved] [join [lrange [lsort -decreasing -real -index end $unmoved] 0 4] ", "]]
  return $moved
}
