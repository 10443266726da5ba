# After the clock tree: far sinks on leaves of their own, partitions delayed
# to the spine's latency, then setup and hold repair against the tree's port
# budgets

set ::clock_tree_built 1
source $::env(CNM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far sinks of long leaf nets
# The tree builder clusters sparse flops (one reset stage per partition
# column) into leaves up to 180 um long, whose far sinks saw 161 ps of slew
# at TT. Every flop or clock gate farther than the bound from its leaf
# driver moves to a leaf of its own, shared with the far sinks near it.
proc split_far_sinks { bound reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr { round($bound * $dbu) }]
  set reach [expr { round($reach * $dbu) }]
  set split 0
  set leaf_nets {}
  foreach inst [$block getInsts] {
    if { [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      if { $net != "NULL" } {
        dict set leaf_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $leaf_nets] {
    set driver {}
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == {} } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [[$iterm getMTerm] getName] != "CLK" || ![regexp {^(SDFH|ICG)} [$master getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $bound } {
        lappend far [list $iterm $x $y]
      }
    }

    # Far sinks in groups along the spine, each group within reach of its
    # first sink
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 1 $far] {
      if { $group != {} && [lindex $sink 1] - [lindex $group 0 1] > $reach } {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    if { $group != {} } {
      lappend groups $group
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set count [llength $group]
      set x [expr { $sum_x / $count }]
      set y [expr { $sum_y / $count }]

      # A buffered leaf gets a twin of its driver beside the far sinks, on
      # the same input, so that they keep the leaf's latency. Behind a clock
      # gate the far sinks get a buffer after the gate.
      set driver_inst [$driver getInst]
      set input [$driver_inst findITerm A]
      if { [string match BUF* [[$driver_inst getMaster] getName]] && $input != "NULL" } {
        set buffer [odb::dbInst_create $block [$driver_inst getMaster] far_leaf_$split]
        set leaf_net [odb::dbNet_create $block far_leaf_${split}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $leaf_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      } else {
        set pins {}
        foreach sink $group {
          set iterm [lindex $sink 0]
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set net_args {}
        if { [llength $pins] > 1 } {
          set net_args [list -net [get_nets [$net getName]]]
        }
        insert_buffer -buffer_cell $::env(CNM_LEAF_BUFFER) {*}$net_args -load_pins $pins \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name far_leaf_$split -net_name far_leaf_${split}_net
      }
      incr split
    }
  }
  utl::info FLW 955 "Put far clock sinks behind $split leaf buffers of their own."
}
split_far_sinks $::env(CNM_LEAF_REACH) $::env(CNM_LEAF_REACH)
estimate_parasitics -placement

# Long wires to the far leaves
# A far leaf's twin hangs on its driver's input net, which can be a tree net
# already spread along the spine: in t13 one such net reached seven twins up
# to 182 um away, and a twin at the link edge ended 204 ps late at FF, which
# made the link-side flops miss hold in shift mode by up to 41.5 ps. Clock
# wires longer than the bound are buffered. In t15 the farthest twin was
# 60 um from its driver, and the link-side flops left the shift-mode hold
# misses at global routing.
repair_clock_nets -max_wire_length $::env(CNM_CLOCK_WIRE)
estimate_parasitics -placement

# Late leaves
# The tree splits the spine at its centre and drives each half's leaves from
# the half's branch point, so leaves near the centre and at the west end
# reach back through wire buffers: in t15h the arbiter's registers were
# clocked 256 ps after the mean at SS, and the register port's 87 to 108 ps,
# where port registers may lie 61 ps from it. A leaf more than 30 ps late,
# and not behind a clock gate, moves to the tree net within 30 um that needs
# the least wire and delay (a BUFx4 of about 25 ps counting as 3 um), and the
# leaf alignment then delays it to the mean. On t15h's tree this moved 4
# leaves behind 15 delays and left no top register beyond 61 ps of the mean
# (37 before, up to +225 ps).
source $::env(CNM_TOP_DIR)/late_leaves.tcl
rehang_late_leaves 30 400 30 25 3
estimate_parasitics -placement

# Partition clock latency
source $::env(CNM_TOP_DIR)/partition_latency.tcl
set inside [view_latency $::env(CNM_PORT_VIEWS)/cnm_port_slow.lib]
for { set round 1 } { $round <= 12 } { incr round } {
  if { [align_partition_latency $inside 10 $round] == 0 } {
    break
  }
  estimate_parasitics -placement
}

source $::env(CNM_TOP_DIR)/partition_inputs.tcl
isolate_partition_inputs BUFx2_ASAP7_75t_R
estimate_parasitics -placement

repair_after_tree $::env(CNM_SDC_FILE)
