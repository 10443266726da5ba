# Partition clock latency
# The partitions' own tree (its latency stands in their views as the clock
# pin's tree delay) must end where the spine's registers do, or flat timing
# sees the partitions early (85.3 ps at SS in the routed top). In each round
# a partition whose registers, by its pin's arrival and the view's mean
# latency, are early gets one more delay buffer ahead of its clock pin, and
# one that is late loses the last of those buffers. A partition is moved one
# way only in a session, so that a step larger than the tolerance cannot swing
# it to and fro.
# The mean arrival comes from sign-off's helper, which the SDC sources; the
# stages after the tree read the SDC that ORFS wrote, without it.
source /opt/signoff/sdc.tcl

proc view_latency { view_file } {
  set file [open $view_file]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)}]
    if { ![regexp $pattern $text -> value] } {
      utl::error FLW 956 "No $type delay in $view_file."
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

proc pin_arrival_ps { pin_name } {
  set pin [get_pins $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr { [dict get $arrival clk slow] * 1e12 }]
}

# One round; returns the number of partitions changed
proc align_partition_latency { inside tolerance round } {
  global partition_moves
  if { ![info exists partition_moves] } {
    set partition_moves [dict create]
  }
  set block [ord::get_db_block]
  set target [mean_clock_arrival clk slow]
  sta::worst_slack_cmd max
  set changed 0
  set report {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set name [$inst getName]
    set offset [expr { [pin_arrival_ps $name/clk] + $inside - $target }]
    lappend report [format "%s %+.1f" $name $offset]
    set iterm [$inst findITerm clk]
    set driver {}
    foreach net_iterm [[$iterm getNet] getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [[$net_iterm getInst] getName]
      }
    }
    set move [expr { [dict exists $partition_moves $name] ? [dict get $partition_moves $name] : 0 }]
    if { $offset < -$tolerance && $move >= 0 } {
      dict set partition_moves $name 1
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(CNM_LEAF_BUFFER) \
        -load_pins [get_pins $name/clk] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name ${name}_clock_delay_$round -net_name ${name}_clock_delay_${round}_net
      incr changed
    } elseif { $offset > $tolerance && $move <= 0 && [string match ${name}_clock_delay_* $driver] } {
      dict set partition_moves $name -1
      remove_buffers $driver
      incr changed
    }
  }
  utl::info FLW 957 [format "Partition latency round %s against %.1f ps: %s." $round $target [join $report ", "]]
  return $changed
}
