# Detailed route of a whole routed database in which every net keeps its wire

# The ECO's nets are routed with every other net held as special wiring
# (route_changed.tcl), and the router does not hold a routed net to every rule
# against special wiring: on t21 the patch's 506 nets stood at 77 corner
# spacing and end-of-line misses against held nets, and the router reported
# none. Here every net is ordinary wiring again. The router keeps the wires of
# routed nets in its first three passes, which find every violation, and its
# later passes route again, in part, only the nets near a violation.
#
# Two ways of keeping only the near nets ordinary failed on t21: the global
# router gives no guides to nets that have wires, and with guides made from
# the wires the router still found no access point for a pin whose net was
# ordinary while nets on the same pins of other cells of its kind were held
# (DRT-1231). With no net held, every pin gets its access points.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/held_nets.tcl
read_db $::env(CNM_CLEANUP_SOURCE)
set block [ord::get_db_block]

# Guides of a routed net from its own wire, on the global router's grid: a
# segment's gcells on its layer, and a via's gcell on both of its layers. The
# router reads guides for every net and gives none to a wired net otherwise.
proc guides_from_wires { block } {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr { [lindex $xs 1] - [lindex $xs 0] }]
  set step_y [expr { [lindex $ys 1] - [lindex $ys 0] }]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    $net clearGuides
    incr nets
    set boxes [dict create]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        set x0 [expr { max([$die xMin], ([$shape xMin] / $step_x) * $step_x) }]
        set y0 [expr { max([$die yMin], ([$shape yMin] / $step_y) * $step_y) }]
        set x1 [expr { min([$die xMax], (([$shape xMax] + $step_x - 1) / $step_x) * $step_x) }]
        set y1 [expr { min([$die yMax], (([$shape yMax] + $step_y - 1) / $step_y) * $step_y) }]
        foreach layer $layers {
          if { [$layer getRoutingLevel] >= $lowest } {
            dict set boxes [list [$layer getName] $x0 $y0 $x1 $y1] $layer
          }
        }
      }
    }
    dict for {key layer} $boxes {
      lassign $key name x0 y0 x1 y1
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      incr count
    }
  }
  utl::info FLW 970 "$count guides made from the wires of $nets routed nets."
}

# Fill comes again after the route
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 971 "$fillers fill cells taken out."

# Stored pin access points (held_nets.tcl)
clear_access_points $block

# Nets held or routed afresh
# The router stopped on t21 at pins without an access point (DRT-1231): the
# scan enables of two flops, the data pin of a third and a partition input,
# none of which an ECO had touched, each a pin whose wire entered the
# router's box from its margin in the passes that keep the wires. The net
# named in such a stop goes on the list CNM_CLEANUP_HOLD for the next try, a
# session of its own (FLW-0974). With CNM_CLEANUP_MODE = hold the listed nets
# are held as special wiring, whose pins the router leaves alone; the router
# then does not hold their neighbours to every rule against them (t21-patch6c:
# one corner-spacing miss beside a held net). With fresh they lose their wires
# and are routed afresh as ordinary wiring. With all, every net loses its wire
# after its guides are made from it, so that no wire enters a worker's box and
# no try stops on a pin.
set mode [expr { [info exists ::env(CNM_CLEANUP_MODE)] ? $::env(CNM_CLEANUP_MODE) : "hold" }]
if { $mode ni {hold fresh all} } {
  utl::error FLW 977 "CNM_CLEANUP_MODE is $mode, not hold, fresh or all."
}
set listed_names {}
if { [file exists $::env(CNM_CLEANUP_HOLD)] } {
  set file [open $::env(CNM_CLEANUP_HOLD)]
  set listed_names [lsort -unique [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]]
  close $file
}
set listed {}
foreach name $listed_names {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    utl::error FLW 975 "No routed net $name in the database."
  }
  lappend listed $net
}
set held {}
if { $mode == "all" } {
  guides_from_wires $block
  set cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 976 "$cleared nets lose their wires and keep their guides."
} elseif { $mode == "fresh" } {
  foreach net $listed {
    odb::dbWire_destroy [$net getWire]
  }
  if { $listed != {} } {
    # The global router routes only the nets without wires
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/cleanup_congestion.rpt
    utl::info FLW 976 "[llength $listed] nets routed afresh: [join $listed_names {, }]."
  }
  guides_from_wires $block
} else {
  guides_from_wires $block
  set held [hold_nets $listed]
  if { $listed != {} } {
    utl::info FLW 976 "[llength $listed] nets held: [join $listed_names {, }]."
  }
}
set drc_report $::env(REPORTS_DIR)/cleanup_route_drc.rpt
file delete $drc_report
if { [catch { detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(CNM_CLEANUP_ITERATIONS) } message] } {
  if { ![regexp {DRT-1231} $message] } {
    error $message
  }
  # The session's log is written through a pipe
  after 3000
  set log [open $::env(CNM_CLEANUP_LOG)]
  set text [read $log]
  close $log
  if { ![regexp {Pin (\S+) does not have access point} $text -> pin] } {
    error "DRT-1231 without a pin name in $::env(CNM_CLEANUP_LOG)"
  }
  # The database keeps the escapes that the router prints
  set iterm [$block findITerm $pin]
  if { $iterm == "NULL" } {
    regsub -all {\\} $pin {} pin
    set iterm [$block findITerm $pin]
  }
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "DRT-1231 on $pin, which has no net in the database"
  }
  set file [open $::env(CNM_CLEANUP_HOLD) a]
  puts $file [[$iterm getNet] getName]
  close $file
  utl::error FLW 974 "The route stopped on $pin without an access point; its net [[$iterm getNet] getName] is listed for the next try ($mode)."
}
release_held_nets $held

set violations [violation_count $drc_report]
utl::info FLW 972 "Whole route done, $violations violations left."
if { $violations > 0 } {
  utl::error FLW 973 "$violations routing violations left after the whole route ($drc_report)."
}

fill_and_connect $block
write_db $::env(CNM_CLEANUP_RESULTS)/6_1_fill.odb
