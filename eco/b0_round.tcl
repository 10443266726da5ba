# One timing ECO round of the B0 stepping on a routed database of either level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CNM_COMMON)/reports.tcl
source $::env(CNM_COMMON)/eco_checks.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNM_B0_SOURCE)
set ::clock_tree_built 1
# The SDC measures the mean clock arrival for the port budgets, so at the top
# the extraction is read ahead of it, as sign-off and the A0 ECO read it
# (CNM_B0_PARASITICS_FIRST = 1). The partition keeps the older order, in
# which its B0 rounds were signed off.
if { $::env(CNM_B0_PARASITICS_FIRST) } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(CNM_B0_SOURCE)].spef
  }
}
read_sdc $::env(CNM_B0_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_signoff_derates
if { !$::env(CNM_B0_PARASITICS_FIRST) } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(CNM_B0_SOURCE)].spef
  }
}

set block [ord::get_db_block]
set results $::env(CNM_B0_RESULTS)
file mkdir $results
set round $::env(CNM_B0_ROUND)
set setup_margin $::env(CNM_B0_SETUP_MARGIN)
set hold_margin $::env(CNM_B0_HOLD_MARGIN)

proc b0_report { title } {
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  utl::info FLW 940 [format "Round %s, %s: setup SS WNS %.1f ps TNS %.1f ps; hold FF %.1f ps." \
    $::round $title $setup $tns $hold]
}

# Cells that count: everything but fill, taps and end caps
proc counted { master } {
  return [expr { [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
                 && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] }]
}

# Change budget
# The changes of earlier rounds, against the A0 database, come in a list
# whose first line gives the A0 database's cell count.
set changed [dict create]
if { $::env(CNM_B0_PREVIOUS_CHANGES) != "" } {
  set file [open $::env(CNM_B0_PREVIOUS_CHANGES)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set a0_cells [lindex [lindex $lines 0] 1]
  foreach name [lrange $lines 1 end] {
    dict set changed $name 1
  }
} else {
  set a0_cells 0
  foreach inst [$block getInsts] {
    if { [counted [$inst getMaster]] } {
      incr a0_cells
    }
  }
}
set budget [expr { int(floor($::env(CNM_B0_CHANGE_LIMIT_PCT) / 100.0 * $a0_cells)) }]
set changed_before [dict size $changed]
utl::info FLW 941 "A0 cells $a0_cells, change budget $budget ($::env(CNM_B0_CHANGE_LIMIT_PCT)%), changed before this round $changed_before."

proc may_change { inst } {
  global changed budget
  if { [dict exists $changed [$inst getName]] } {
    return 1
  }
  return [expr { [dict size $changed] < $budget }]
}

proc note_change { inst } {
  dict set ::changed [$inst getName] 1
  dict set ::round_changes [$inst getName] 1
}
set round_changes [dict create]

# Footprint of every cell at the start: a cell whose master keeps its outline
# and pin shapes and that stays in place keeps the wires of its nets.
proc mterm_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set footprints [dict create]
proc footprint { inst } {
  set master [$inst getMaster]
  if { ![dict exists $::footprints $master] } {
    dict set ::footprints $master [list [$master getWidth] [$master getHeight] [mterm_shapes $master]]
  }
  return [list [dict get $::footprints $master] [$inst getLocation] [$inst getOrient]]
}
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
}

proc failing_paths { margin count } {
  return [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
            -slack_max $margin]
}

# Threshold-voltage flavours and drive strengths of one cell family
set dont_use_patterns $::env(DONT_USE_CELLS)
proc usable { name } {
  foreach pattern $::dont_use_patterns {
    if { [string match $pattern $name] && ![regexp {^SDFHx[234]_ASAP7_75t_L$} $name] } {
      return 0
    }
  }
  return 1
}

proc split_name { name } {
  if { [regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive flavor] } {
    return [list $base $drive $flavor]
  }
  return {}
}

proc drive_value { drive } {
  regsub {f$} $drive {} drive
  regsub {^p} $drive {0p} drive
  return [string map {p .} $drive]
}

proc same_pins { master other } {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  set others {}
  foreach mterm [$other getMTerms] {
    lappend others [$mterm getName]
  }
  return [expr { [lsort $names] == [lsort $others] }]
}

set vt_order {R L SL}
proc faster_flavor { master allow_slvt } {
  set parts [split_name [$master getName]]
  if { $parts == {} } {
    return NULL
  }
  lassign $parts base drive flavor
  set index [expr { [lsearch $::vt_order $flavor] + 1 }]
  if { $index >= [llength $::vt_order] || ([lindex $::vt_order $index] == "SL" && !$allow_slvt) } {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}x${drive}_ASAP7_75t_[lindex $::vt_order $index]]
  if { $twin == "NULL" || [footprint_of $twin] != [footprint_of $master] } {
    return NULL
  }
  return $twin
}

proc slower_flavor { master } {
  set parts [split_name [$master getName]]
  if { $parts == {} } {
    return NULL
  }
  lassign $parts base drive flavor
  set index [expr { [lsearch $::vt_order $flavor] - 1 }]
  if { $index < 0 } {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}x${drive}_ASAP7_75t_[lindex $::vt_order $index]]
  if { $twin == "NULL" || [footprint_of $twin] != [footprint_of $master] } {
    return NULL
  }
  return $twin
}

proc footprint_of { master } {
  if { ![dict exists $::footprints $master] } {
    dict set ::footprints $master [list [$master getWidth] [$master getHeight] [mterm_shapes $master]]
  }
  return [dict get $::footprints $master]
}

# The next larger drive of the same family and flavour
proc larger_drive { master } {
  set parts [split_name [$master getName]]
  if { $parts == {} } {
    return NULL
  }
  lassign $parts base drive flavor
  set best NULL
  set best_value 1e9
  set value [drive_value $drive]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_parts [split_name [$other getName]]
      if { $other_parts == {} } {
        continue
      }
      lassign $other_parts other_base other_drive other_flavor
      set other_value [drive_value $other_drive]
      if { $other_base == $base && $other_flavor == $flavor && $other_value > $value && $other_value < $best_value
           && [usable [$other getName]] && [same_pins $master $other] } {
        set best $other
        set best_value $other_value
      }
    }
  }
  return $best
}

proc slvt_count { } {
  set count 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![counted $master] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr count
    }
  }
  return [list $count $cells]
}

# Setup by threshold voltage
# Every cell on a failing path one flavour faster, in passes, LVT first: SLVT
# only in later passes and while the level stays under its SLVT cap.
proc vt_setup_passes { margin passes slvt_cap_pct } {
  lassign [slvt_count] slvt cells
  set slvt_cap [expr { int($slvt_cap_pct / 100.0 * $cells) }]
  set total 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set allow_slvt [expr { $pass > 1 }]
    set cells_on_paths [dict create]
    foreach path_end [failing_paths $margin 5000] {
      foreach inst [path_cells $path_end] {
        dict set cells_on_paths [$inst getName] $inst
      }
    }
    set swapped 0
    dict for {name inst} $cells_on_paths {
      set twin [faster_flavor [$inst getMaster] [expr { $allow_slvt && $slvt < $slvt_cap }]]
      if { $twin == "NULL" || ![may_change $inst] } {
        continue
      }
      if { [string match *_SL [$twin getName]] } {
        incr slvt
      }
      $inst swapMaster $twin
      note_change $inst
      incr swapped
    }
    incr total $swapped
    b0_report "threshold-voltage pass $pass ($swapped cells faster)"
    if { $swapped == 0 && $pass > 1 } {
      break
    }
  }
  return $total
}

# Setup by drive strength
# On the worst failing paths, each driver in turn one drive larger, kept only
# where the path gains and the total negative slack does not lose.
proc size_setup_passes { margin passes endpoints } {
  set total 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set resized 0
    set tried [dict create]
    # Paths are read before any change, since a new drive outdates them
    set work {}
    foreach path_end [failing_paths $margin $endpoints] {
      lappend work [get_property $path_end endpoint] [path_cells $path_end]
    }
    foreach {endpoint cells} $work {
      foreach inst $cells {
        if { [dict exists $tried [$inst getName]] || ![may_change $inst] } {
          continue
        }
        dict set tried [$inst getName] 1
        set master [$inst getMaster]
        set larger [larger_drive $master]
        if { $larger == "NULL" } {
          continue
        }
        set slack [get_property [find_timing_paths -path_delay max -corner slow -to $endpoint] slack]
        set tns [sta::total_negative_slack -max -corner slow]
        $inst swapMaster $larger
        set new_slack [get_property [find_timing_paths -path_delay max -corner slow -to $endpoint] slack]
        if { $new_slack < $slack + 0.5 || [sta::total_negative_slack -max -corner slow] < $tns - 0.1 } {
          $inst swapMaster $master
        } else {
          note_change $inst
          incr resized
        }
      }
    }
    incr total $resized
    b0_report "drive strength pass $pass ($resized cells larger)"
    if { $resized == 0 } {
      break
    }
  }
  return $total
}

proc pin_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_slew { pin } {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr { max([$vertex slew rise max], [$vertex slew fall max]) }]]
}

# Buffers where needed
# On the worst failing paths, a weak driver with a single load that sees a
# slow edge gets a buffer beside it, which takes over the load and its wire.
# The buffered nets have no extraction until the round's final report, so
# the timing printed after this step leaves their wires out.
proc buffer_slow_stages { margin slew_limit endpoints } {
  set candidates [dict create]
  foreach path_end [failing_paths $margin $endpoints] {
    set points [get_property $path_end points]
    for { set i 0 } { $i + 1 < [llength $points] } { incr i } {
      set pin [get_property [lindex $points $i] pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set next [get_property [lindex $points [expr { $i + 1 }]] pin]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || [[$iterm getNet] getSigType] == "CLOCK" || [[[$iterm getInst] getMaster] isBlock]
           || [llength [[$iterm getNet] getITerms]] != 2 || [[$iterm getNet] getBTerms] != {}
           || [pin_slew $next] < $slew_limit || [larger_drive [[$iterm getInst] getMaster]] != "NULL" } {
        continue
      }
      dict set candidates [get_full_name $pin] [list $pin [pin_slew $next]]
    }
  }

  set inserted 0
  set dbu [$::block getDbUnitsPerMicron]
  dict for {name candidate} $candidates {
    lassign $candidate pin slew
    if { [dict size $::changed] >= $::budget } {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set flavor [expr { [lindex [split_name [[$inst getMaster] getName]] 2] == "SL" ? "SL" : "L" }]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lassign [pin_point $iterm] x y
    insert_buffer -buffer_cell $::env(CNM_B0_BUFFER_CELL)_ASAP7_75t_$flavor -load_pins $loads \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name b0_round$::round\_buffer -net_name b0_round$::round\_net
    # The tool adds a number to the names given, so the buffer is found as
    # the new driver of the load
    set buffer NULL
    foreach load_iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
      if { [$load_iterm isOutputSignal] } {
        set buffer [$load_iterm getInst]
      }
    }
    if { $buffer == "NULL" || $buffer == $inst } {
      utl::error FLW 947 "No buffer found after the one inserted at $name."
    }
    note_change $buffer
    incr inserted
    utl::info FLW 949 [format "Buffer %s at %s, whose load saw a slew of %.1f ps." [$buffer getName] $name $slew]
  }
  b0_report "buffers ($inserted inserted, their nets without wires)"
  return $inserted
}

# Hold by threshold voltage
# Cells of failing hold paths at FF one flavour slower, from the endpoint
# back, each kept only where setup at SS loses nothing below its margin.
proc vt_hold_repair { margin setup_margin } {
  set total 0
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_property $path_end endpoint]
  }
  foreach endpoint $endpoints {
    set cells [lreverse [path_cells [find_timing_paths -path_delay min -corner fast -to $endpoint]]]
    foreach inst $cells {
      if { [get_property [find_timing_paths -path_delay min -corner fast -to $endpoint] slack] >= $margin } {
        break
      }
      set master [$inst getMaster]
      set twin [slower_flavor $master]
      if { $twin == "NULL" || ![may_change $inst] } {
        continue
      }
      set wns [sta::worst_slack -max -corner slow]
      set tns [sta::total_negative_slack -max -corner slow]
      $inst swapMaster $twin
      if { [sta::worst_slack -max -corner slow] < min($wns, $setup_margin)
           || [sta::total_negative_slack -max -corner slow] < $tns } {
        $inst swapMaster $master
      } else {
        note_change $inst
        incr total
      }
    }
  }
  b0_report "hold repair ($total cells slower)"
  return $total
}

b0_report "start"
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end

set vt_swaps [vt_setup_passes $setup_margin $::env(CNM_B0_VT_PASSES) $::env(CNM_B0_SLVT_CAP_PCT)]
set resized [size_setup_passes $setup_margin $::env(CNM_B0_SIZE_PASSES) $::env(CNM_B0_SIZE_ENDPOINTS)]
set buffers 0
if { $::env(CNM_B0_BUFFER_SLEW_PS) > 0 } {
  set buffers [buffer_slow_stages $setup_margin $::env(CNM_B0_BUFFER_SLEW_PS) $::env(CNM_B0_SIZE_ENDPOINTS)]
}
set hold_swaps 0
if { [sta::worst_slack -min -corner fast] < $hold_margin } {
  set hold_swaps [vt_hold_repair $hold_margin $setup_margin]
}
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
utl::info FLW 942 [format "Round %s: %d threshold-voltage swaps, %d larger drives, %d buffers, %d hold swaps; %d cells changed in the round, %d of %d (%.2f%%) since A0." \
  $round $vt_swaps $resized $buffers $hold_swaps [dict size $round_changes] [dict size $changed] $a0_cells \
  [expr { 100.0 * [dict size $changed] / $a0_cells }]]

if { [info exists ::env(CNM_B0_DRY_RUN)] && $::env(CNM_B0_DRY_RUN) == 1 } {
  utl::info FLW 943 "Dry run: nothing written."
  exit
}

# Changes since A0, for the next round and the share check
set file [open $results/b0_changes.txt w]
puts $file "cells $a0_cells"
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
write_sdc -no_timestamp $results/6_1_fill.sdc

# Cells whose outline or pins changed are legalized with every other cell
# locked, and their nets lose their wires. Without such cells nothing moves
# and the database goes to the final report as it is.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] || [lindex [dict get $start $name] 1] != [footprint $inst] } {
    lappend moved $inst
  }
}
if { $moved == {} } {
  utl::info FLW 944 "No cell changed outline, pins or place: no routing."
  write_db $results/6_1_fill.odb
  exit
}

remove_fillers
set locked 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [lsearch -exact $moved $inst] >= 0 } {
    continue
  }
  $inst setPlacementStatus LOCKED
  incr locked
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 945 "Legalized [llength $moved] changed cells around $locked locked ones."
global_connect

set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lindex [dict get $start $name] 1] == [footprint $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    dict set rerouted [$net getName] 1
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 946 "Nets to route again: [dict size $rerouted]."
set file [open $results/b0_reroute.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file
write_db $results/b0_placed.odb
