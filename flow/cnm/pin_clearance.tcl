# Supply straps clear of the partitions' pins (POST_PDN_TCL of the top)
#
# A partition's pins are M5 shapes in bands along its long edges. A top supply
# shape on M6 over or beside one leaves the pin no access from above, and the
# router cannot clear it (run t6-route: 23 violations at the upper row's
# die-edge pins under an M6 VSS strap). Every M6 supply shape must stand at
# least CNM_PIN_CLEARANCE_UM (0.3 um) from every partition signal pin; the step
# fails otherwise and names the first pins.

proc check_pin_clearance { block clearance_um } {
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr { round($clearance_um * $dbu) }]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != "M6" } {
          continue
        }
        lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins 0
  set failures {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "cnm_port" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        continue
      }
      incr pins
      set r [$iterm getBBox]
      foreach strap $straps {
        lassign $strap supply x1 y1 x2 y2
        if { $x1 < [$r xMax] + $clear && $x2 > [$r xMin] - $clear
             && $y1 < [$r yMax] + $clear && $y2 > [$r yMin] - $clear } {
          lappend failures [format "%s/%s %s strap at y %.3f to %.3f um" [$inst getName] \
            [[$iterm getMTerm] getName] $supply [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
          break
        }
      }
    }
  }
  if { $pins == 0 } {
    utl::error FLW 975 "Pin clearance: no partition pins found."
  }
  if { [llength $failures] > 0 } {
    foreach failure [lrange $failures 0 9] {
      utl::warn FLW 974 "Pin clearance: $failure"
    }
    utl::error FLW 973 "Pin clearance: [llength $failures] of $pins partition pins within $clearance_um um of an M6 supply shape."
  }
  utl::info FLW 972 "Pin clearance: $pins partition pins, none within $clearance_um um of an M6 supply shape."
}

set clearance 0.3
if { [info exists ::env(CNM_PIN_CLEARANCE_UM)] } {
  set clearance $::env(CNM_PIN_CLEARANCE_UM)
}
check_pin_clearance [ord::get_db_block] $clearance
