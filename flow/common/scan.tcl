# Scan flop swap and chain stitching, by odb

# Remove the single-output cells that only drove a net which lost its last
# load, such as the tie cell behind a scan output.
proc scan_remove_dead_drivers { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        incr outputs
      }
    }
    if { $outputs > 1 } {
      return
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

proc scan_net_of { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Flop swap
# Every DFFHQN becomes SDFHx1 of the same threshold flavour, or of LVT where
# the flop is named in lvt_flops, with SE on scan_en and SI left for the
# stitching. The instance keeps its name, so registers match the netlist.
proc scan_swap_flops { lvt_flops } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if { $scan_enable == "NULL" } {
    utl::error FLW 910 "No scan_en net."
  }
  set swapped 0
  set forced 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} $master_name -> flavour] } {
      continue
    }
    set name [$inst getName]
    if { [lsearch -exact -sorted $lvt_flops $name] >= 0 } {
      if { $flavour != "L" } {
        incr forced
      }
      set flavour L
    }
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 911 "Swapped $swapped flops to SDFHx1, $forced of them to LVT for the grant loop."
  return $swapped
}

# Chains
# Flops are split into equal columns by x, one chain a column. Each chain runs
# north through the west half of its column and back south through the east
# half, so that both ends lie near the scan pins on the south edge. SDFHx1 has
# only QN, so every stage inverts.
proc scan_stitch_chains { chain_count chain_limit report_file } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if { $total > $chain_count * $chain_limit } {
    utl::error FLW 912 "$total flops exceed $chain_count chains of $chain_limit."
  }
  set flops [lsort -integer -index 1 $flops]
  set report [open $report_file w]
  for { set k 0 } { $k < $chain_count } { incr k } {
    set first [expr { $k * $total / $chain_count }]
    set last [expr { ($k + 1) * $total / $chain_count - 1 }]
    set column [lrange $flops $first $last]
    set half [expr { [llength $column] / 2 }]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $column 0 [expr { $half - 1 }]]] \
      [lsort -integer -decreasing -index 2 [lrange $column $half end]]]

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 913 "No scan_in\[$k\] or scan_out\[$k\] port."
    }
    set chain_net [$scan_in getNet]
    if { $chain_net == "NULL" } {
      set chain_net [odb::dbNet_create $block "scan_in\[$k\]"]
      $scan_in connect $chain_net
    }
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
  close $report
  utl::info FLW 914 "Stitched $total flops into $chain_count chains."
}

# Port buffers
# The chains are stitched after the flow has buffered the ports, so a chain
# end gets a buffer of its own, placed at the pin. Without one the last flop
# drives the scan output straight, and at the top the first flop hangs on
# the scan input with nothing to hold its path.
proc scan_port_buffer { block bterm name input_net output_net } {
  set master [[ord::get_db] findMaster $::env(CNM_SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$master getHeight])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
