# Top scan chains by clock and location after global placement

source $::env(CNM_COMMON)/scan.tcl

set block [ord::get_db_block]

# Flops by clock
# No chain mixes clocks: the reg_clk flops form one chain of their own. A
# flop's clock is found by walking its clock net back through clock gates
# (their CLK pin) and buffers (their A pin) to the port.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$driver findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_port [$inst findITerm CLK]]
  if { $clock == "reg_clk" } {
    lappend register_flops [list $inst $x $y]
  } elseif { $clock == "clk" } {
    lappend core_flops [list $inst $x $y]
  } else {
    utl::error FLW 948 "[$inst getName] is clocked by neither clk nor reg_clk."
  }
}

# Flops behind one clock gate are kept together in a chain. Stitched by
# location alone, a chain hopped between the suppression table's 128 word
# gates at almost every link, and the skew between two gated branches (up to
# 60 ps at FF at the tree) then took thousands of hold buffers on scan inputs,
# which filled the table's stretch of the spine until global routing
# overflowed (t12). A flop's group is the clock net on its CLK pin when a
# clock gate drives it, and the flop alone otherwise.
proc clock_group { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" } {
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        return "gate:[$net getName]"
      }
    }
  }
  return "flop:[$inst getName]"
}

# Groups of {inst x y} entries, each as {mean_x mean_y count entries}
proc clock_groups { flops } {
  set members [dict create]
  foreach entry $flops {
    dict lappend members [clock_group [lindex $entry 0]] $entry
  }
  set groups {}
  dict for {key entries} $members {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set n [llength $entries]
    lappend groups [list [expr { $sum_x / $n }] [expr { $sum_y / $n }] $n $entries]
  }
  return $groups
}

# One chain: east along the lower half of its groups and back west along the
# upper half, so that both ends lie near the scan pins on the west edge, and
# each group's flops in a row in the same direction. A synchronizer's first
# stage never ends a chain, since the scan output would then carry a
# possibly metastable value.
proc top_stitch_chain { block k groups report } {
  set flops 0
  foreach group $groups {
    incr flops [lindex $group 2]
  }
  if { $flops < 2 } {
    utl::error FLW 949 "Chain $k would have $flops scan flops."
  }
  set groups [lsort -integer -index 1 $groups]
  set half [expr { [llength $groups] / 2 }]
  set order {}
  foreach group [lsort -integer -increasing -index 0 [lrange $groups 0 [expr { $half - 1 }]]] {
    set order [concat $order [lsort -integer -increasing -index 1 [lindex $group 3]]]
  }
  foreach group [lsort -integer -decreasing -index 0 [lrange $groups $half end]] {
    set order [concat $order [lsort -integer -decreasing -index 1 [lindex $group 3]]]
  }
  set last [lindex $order end]
  if { [string match *sync*stage1* [[lindex $last 0] getName]] } {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 945 "No scan_in\[$k\] or scan_out\[$k\] port."
  }
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $port_net
  }
  set chain_net [odb::dbNet_create $block "scan_chain_${k}_in"]
  scan_port_buffer $block $scan_in "scan_in_buffer_$k" $port_net $chain_net
  puts $report "chain $k length [llength $order] from scan_in\[$k\] to scan_out\[$k\]"
  set index 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $chain_net
    set chain_net [scan_net_of $block [$inst findITerm QN] "scan_chain_${k}_$index"]
    puts $report "$k $index [$inst getName]"
    incr index
  }

  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    scan_remove_dead_drivers $old_net
  }
  set port_net [odb::dbNet_create $block "scan_chain_${k}_out"]
  $scan_out connect $port_net
  scan_port_buffer $block $scan_out "scan_out_buffer_$k" $chain_net $port_net
}

# Core chains in bands from south to north, then the register-port chain
# The top's chains take the last scan bits, after the partitions' own: the
# core chains first and the register-port chain last.
set scan_bits 0
foreach bterm [$block getBTerms] {
  if { [string match "scan_in\\\[*" [$bterm getName]] } {
    incr scan_bits
  }
}
set count $::env(CNM_TOP_CORE_CHAINS)
set register_chain [expr { $scan_bits - 1 }]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
# Each chain takes whole groups, from the south, until it holds its share
# of the flops.
set core_groups [lsort -integer -index 1 [clock_groups $core_flops]]
set total [llength $core_flops]
set chain 0
set taken 0
set band {}
foreach group $core_groups {
  lappend band $group
  incr taken [lindex $group 2]
  if { $chain < $count - 1 && $taken >= ($chain + 1) * $total / $count } {
    top_stitch_chain $block [expr { $register_chain - $count + $chain }] $band $report
    incr chain
    set band {}
  }
}
if { $chain != $count - 1 } {
  utl::error FLW 939 "The core flops filled [expr { $chain + 1 }] chains, not $count."
}
top_stitch_chain $block [expr { $register_chain - $count + $chain }] $band $report
top_stitch_chain $block $register_chain [clock_groups $register_flops] $report
close $report
utl::info FLW 946 "Stitched $total core flops into $count chains and [llength $register_flops] reg_clk flops into one."
