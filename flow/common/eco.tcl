# Timing ECO on a routed database, shared by both levels
#
# Reads the routed database (CNM_ECO_SOURCE) with the final report's
# extraction of it, and times it at the slow and fast corners on those
# parasitics with the sign-off derates. Writes CNM_ECO_RESULTS/6_1_fill.odb for the stock final
# report and GDS steps. Two modes (CNM_ECO_MODE):
#
# in_place  Threshold-voltage swaps only, between flavours of one cell whose
#           outline and pins are equal, so that no wire changes: setup paths
#           get faster flavours, hold paths slower ones where the setup slack
#           through the cell allows. The first step of each level.
# reroute   Clock-pin slew, slew and load, setup and hold repair with new and
#           resized cells, legalization of only those, and incremental global
#           and detailed routing of the nets whose pins changed, the patch
#           step of each level after its in-place ECO. Its full detailed route
#           did not converge on the partition (runs/partition-eco.rst), so
#           both levels route the patch's nets with the others held
#           (CNM_ECO_ROUTE = held, eco/route_changed.tcl).
#
# With CNM_ECO_DRY_RUN = 1 it stops after the repair and writes nothing but
# the log.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CNM_COMMON)/reports.tcl
source $::env(CNM_COMMON)/eco_checks.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNM_ECO_SOURCE)
set ::clock_tree_built 1

# The SDC measures the mean clock arrival for the port budgets, so the
# extraction is read ahead of it, as sign-off reads it. Read before the
# parasitics, the top's budgets in t19 hung on a register 20 ps off the
# extracted mean at SS. CNM_ECO_PARASITICS_FIRST = 0 keeps the older order.
if { $::env(CNM_ECO_PARASITICS_FIRST) } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(CNM_ECO_SOURCE)].spef
  }
}
read_sdc $::env(CNM_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_signoff_derates
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

set block [ord::get_db_block]
set results $::env(CNM_ECO_RESULTS)
file mkdir $results

# Extracted parasitics for every corner. The routed database comes with the
# final report's extraction (its .spef), which is read as it is: extracting in
# this session rewrites the nets' wires in the database, and a database
# written after it had lost most of its routing in the DEF and GDS.
proc read_eco_parasitics { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}


proc eco_report { title } {
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set hold_slow [sta::worst_slack -min -corner slow]
  set setup_fast [sta::worst_slack -max -corner fast]
  utl::info FLW 980 [format "%s: setup SS WNS %.1f ps TNS %.1f ps, FF WNS %.1f ps; hold FF %.1f ps, SS %.1f ps." \
    $title $setup $tns $setup_fast $hold $hold_slow]
}

# Pins of each net, to find the nets that the repair changed
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Clock pins whose slew the routed leaf wire raised
# A leaf net's wire can be long enough for its far sinks to see over twice
# the slew of its near ones, whatever the buffer. The far sinks get a buffer
# of their own at their centroid.
proc clock_pin_slew { pin } {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr { max([$vertex slew rise max], [$vertex slew fall max]) }]
  return [sta::time_sta_ui $slew]
}

proc repair_clock_sink_slew { limit } {
  set block [ord::get_db_block]
  set far [dict create]
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [clock_pin_slew $pin]
    set worst [expr { max($worst, $slew) }]
    if { $slew > $limit } {
      dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set inserted 0
  dict for {net pins} $far {
    set x 0
    set y 0
    foreach pin $pins {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [expr { $x + [lindex $location 0] }]
      set y [expr { $y + [lindex $location 1] }]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr { $x / [llength $pins] / double($dbu) }]
    set y [expr { $y / [llength $pins] / double($dbu) }]
    insert_buffer -buffer_cell $::env(CNM_ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_$inserted
    utl::info FLW 985 [format "Clock net %s: %d far sinks behind a buffer at (%.1f, %.1f)." $net [llength $pins] $x $y]
    incr inserted
  }
  utl::info FLW 986 [format "Clock pin slew at the slow corner: worst %.1f ps, %d nets over %.1f ps split." \
    $worst $inserted $limit]
}

proc report_clock_sink_slew { } {
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set worst [expr { max($worst, [clock_pin_slew $pin]) }]
  }
  utl::info FLW 987 [format "Worst clock pin slew at the slow corner: %.1f ps." $worst]
}

# Threshold-voltage twins: the cell in another flavour, with the same outline
# and the same pin shapes, or NULL
set ::vt_order {R L SL}
proc vt_twin { master step } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> base flavor] } {
    return NULL
  }
  set index [expr { [lsearch $::vt_order $flavor] + $step }]
  if { $index < 0 || $index >= [llength $::vt_order] } {
    return NULL
  }
  set twin [[ord::get_db] findMaster $base[lindex $::vt_order $index]]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if { $other == "NULL" || [mterm_shapes $mterm] != [mterm_shapes $other] } {
      return NULL
    }
  }
  return $twin
}

proc mterm_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Setup: every cell on a failing path at the slow corner one flavour faster,
# in rounds until nothing fails or nothing is left to swap
proc vt_setup_repair { margin rounds } {
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    # The paths are read before any swap, since a swap outdates them
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach inst [path_cells $path_end] {
        dict set cells [$inst getName] $inst
      }
    }
    set swapped 0
    dict for {name inst} $cells {
      set twin [vt_twin [$inst getMaster] 1]
      if { $twin != "NULL" } {
        $inst swapMaster $twin
        incr swapped
      }
    }
    incr total $swapped
    eco_report "Setup swap round $round ($swapped cells faster)"
    if { $swapped == 0 } {
      break
    }
  }
  utl::info FLW 988 "Setup repair by threshold voltage: $total swaps."
}

# Hold: cells on a failing path at the fast corner one flavour slower, from
# the endpoint back, each kept only if setup at the slow corner gets no worse:
# neither its total negative slack nor its worst slack below the floor given
# (CNM_ECO_HOLD_SETUP_FLOOR, the setup margin unless set). A round takes each
# cell one flavour, so the rounds repeat while an endpoint fails and a cell
# changed. On p18 the req_grant input's buffers, whose setup paths sat 0.7 ps
# above the worst, could not slow down with the floor at the setup margin,
# and one request flop kept -2.6 ps of hold at FF.
proc vt_hold_repair { margin setup_margin } {
  set total 0
  for { set round 1 } { $round <= 3 } { incr round } {
    set swapped [vt_hold_round $margin $setup_margin]
    incr total $swapped
    if { $swapped == 0 || [sta::worst_slack -min -corner fast] >= $margin } {
      break
    }
  }
  eco_report "After hold repair by threshold voltage ($total cells slower)"
}

proc vt_hold_round { margin setup_margin } {
  set total 0
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_property $path_end endpoint]
  }
  foreach endpoint $endpoints {
    set path_end [find_timing_paths -path_delay min -corner fast -to $endpoint]
    set cells [lreverse [path_cells $path_end]]
    foreach inst $cells {
      set path_end [find_timing_paths -path_delay min -corner fast -to $endpoint]
      if { [get_property $path_end slack] >= $margin } {
        break
      }
      set master [$inst getMaster]
      set twin [vt_twin $master -1]
      if { $twin == "NULL" } {
        continue
      }
      set wns [sta::worst_slack -max -corner slow]
      set tns [sta::total_negative_slack -max -corner slow]
      $inst swapMaster $twin
      if { [sta::worst_slack -max -corner slow] < min($wns, $setup_margin)
           || [sta::total_negative_slack -max -corner slow] < $tns } {
        $inst swapMaster $master
      } else {
        incr total
      }
    }
  }
  return $total
}

read_eco_parasitics [file rootname $::env(CNM_ECO_SOURCE)].spef
eco_report "Routed database"

if { $::env(CNM_ECO_MODE) == "in_place" } {
  set wires_before [wire_signature $block]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  vt_setup_repair $::env(CNM_ECO_SETUP_MARGIN) 6
  set setup_floor $::env(CNM_ECO_SETUP_MARGIN)
  if { [info exists ::env(CNM_ECO_HOLD_SETUP_FLOOR)] && $::env(CNM_ECO_HOLD_SETUP_FLOOR) ne "" } {
    set setup_floor $::env(CNM_ECO_HOLD_SETUP_FLOOR)
  }
  vt_hold_repair $::env(CNM_ECO_HOLD_MARGIN) $setup_floor
  report_clock_sink_slew

  # Nothing but masters may have changed, and each only to a twin
  set changed 0
  foreach inst [$block getInsts] {
    lassign [dict get $masters_before [$inst getName]] master location orient
    if { $location != [$inst getLocation] || $orient != [$inst getOrient] } {
      utl::error FLW 989 "[$inst getName] moved in an in-place ECO."
    }
    if { $master != [$inst getMaster] } {
      incr changed
    }
  }
  if { [llength [$block getInsts]] != [dict size $masters_before] } {
    utl::error FLW 990 "The in-place ECO added or removed cells."
  }
  utl::info FLW 991 "In-place ECO: $changed cells changed flavour, no cell added, moved or removed."
  check_wires_unchanged $block $wires_before
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
  if { [info exists ::env(CNM_ECO_DRY_RUN)] && $::env(CNM_ECO_DRY_RUN) == 1 } {
    utl::info FLW 981 "Dry run: nothing written."
    exit
  }
  write_db $results/6_1_fill.odb
  file copy -force [file rootname $::env(CNM_ECO_SOURCE)].sdc $results/6_1_fill.sdc
  exit
}

set before [net_signatures $block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_clock_sink_slew $::env(CNM_ECO_CLOCK_SLEW)
report_clock_sink_slew
eco_report "After clock pin slew repair"

# Slew and load first, then setup at the slow corner, then hold, whose
# buffers the setup repair would otherwise count against it.
# CNM_ECO_SLEW_MARGIN (percent) aims the slew repair below the limit:
# sign-off read 46 pins of p18's in-place ECO over it at SS (worst 341.7 ps
# for 320)
set design_args {}
# CNM_ECO_MAX_SLEW (ps) holds every pin to the slew limit, as sign-off does:
# the Liberty views limit only output pins, and p18's 46 pins over the limit
# were inputs at the far ends of long nets
if { [info exists ::env(CNM_ECO_MAX_SLEW)] && $::env(CNM_ECO_MAX_SLEW) ne "" } {
  set_max_transition $::env(CNM_ECO_MAX_SLEW) [current_design]
  utl::info FLW 954 "Slew limit $::env(CNM_ECO_MAX_SLEW) ps on every pin: [sta::max_slew_violation_count] pins over."
}
if { [info exists ::env(CNM_ECO_SLEW_MARGIN)] && $::env(CNM_ECO_SLEW_MARGIN) ne "" } {
  lappend design_args -slew_margin $::env(CNM_ECO_SLEW_MARGIN)
}
log_cmd repair_design -verbose {*}$design_args
eco_report "After slew and load repair"
log_cmd repair_timing -setup -setup_margin $::env(CNM_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
eco_report "After setup repair"
log_cmd repair_timing -hold -hold_margin $::env(CNM_ECO_HOLD_MARGIN) -verbose
eco_report "After hold repair"

if { [info exists ::env(CNM_ECO_DRY_RUN)] && $::env(CNM_ECO_DRY_RUN) == 1 } {
  utl::info FLW 981 "Dry run: nothing written."
  exit
}

# Legalize only what the repair added or changed
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst isFixed] } {
    continue
  }
  if { [dict exists $placed_before $name]
       && [dict get $placed_before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 982 "Legalized around $locked unchanged cells; placement violations [check_placement -verbose]."
# New cells get their supply pins, which the router would otherwise take for
# unconnected shapes on the rails
global_connect

# Nets whose pins were added, removed, resized or moved lose their wires
set after [net_signatures $block]
set rerouted [dict create]
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] != [dict get $after $name] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
    incr rewired
  }
}
utl::info FLW 983 "Nets to route again: $rewired."

# A cell placed beside an unchanged one can leave the neighbour's pins without
# an access point (DRT-1231) while the neighbour's nets keep their old wires.
# The nets of every cell within CNM_ECO_NEIGHBOUR_UM of a new or changed cell
# are routed again as well.
set reach_um 0.5
if { [info exists ::env(CNM_ECO_NEIGHBOUR_UM)] } {
  set reach_um $::env(CNM_ECO_NEIGHBOUR_UM)
}
set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed_before $name]
       || [dict get $placed_before $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
# Changed cells by row band, so that each cell is tested against few boxes
set band 2000
set by_band [dict create]
foreach b $boxes {
  for {set k [expr {[lindex $b 1] / $band}]} {$k <= [lindex $b 3] / $band} {incr k} {
    dict lappend by_band $k $b
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set k [expr {[$box yMin] / $band}]} {$k <= [$box yMax] / $band && !$near} {incr k} {
    if { ![dict exists $by_band $k] } {
      continue
    }
    foreach b [dict get $by_band $k] {
      if { [$box xMax] > [lindex $b 0] && [$box xMin] < [lindex $b 2]
           && [$box yMax] > [lindex $b 1] && [$box yMin] < [lindex $b 3] } {
        set near 1
        break
      }
    }
  }
  if { !$near } {
    continue
  }
  # Clock nets keep their wires: routed again beside t21's hold buffers, the
  # answer registers' leaf net reached 65.5 ps at their clock pins at TT
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
      incr neighbours
    }
  }
}
utl::info FLW 978 "Nets of cells beside changed cells routed again: $neighbours."

# With CNM_ECO_ROUTE = held, the nets are routed by eco/route_changed.tcl in
# a session of its own, with every other net held as fixed wiring. On t21 the
# full detailed route here took 16 minutes for 70% of its first pass and
# stopped on a pin without an access point (DRT-1231).
if { [info exists ::env(CNM_ECO_ROUTE)] && $::env(CNM_ECO_ROUTE) == "held" } {
  set file [open $results/b0_reroute.txt w]
  puts $file [join [lsort [dict keys $rerouted]] "\n"]
  close $file
  write_db $results/b0_placed.odb
  file copy -force [file rootname $::env(CNM_ECO_SOURCE)].sdc $results/6_1_fill.sdc
  utl::info FLW 979 "[dict size $rerouted] nets written for routing with the others held."
  exit
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
# A pin left without an access point stops the router (DRT-1231): its net
# loses its wire and the route runs again, at most three times.
for {set try 1} {1} {incr try} {
  if { ![catch { log_cmd detailed_route {*}$route_args } message] } {
    break
  }
  if { $try >= 3 || ![regexp {DRT-1231} $message] } {
    error $message
  }
  if { ![regexp {Pin (\S+) does not have access point} [exec grep DRT-1231 $::env(LOG_DIR)/6_0_eco.log | tail -1] -> pin] } {
    error "DRT-1231 without a pin name: $message"
  }
  regsub -all {\\} $pin {} pin
  set iterm [$block findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "DRT-1231 on $pin, which has no net in the database"
  }
  utl::warn FLW 977 "Detailed route try $try stopped on $pin without an access point; its net is routed again."
  global_route -start_incremental
  if { [[$iterm getNet] getWire] != "NULL" } {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 984 "Placement violations after fill [check_placement -verbose]."

# The final report extracts the result: an extraction here would rewrite the
# wires of the database written below.
write_db $results/6_1_fill.odb
file copy -force [file rootname $::env(CNM_ECO_SOURCE)].sdc $results/6_1_fill.sdc
