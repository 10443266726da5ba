# CI checks on a placed database: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] 2_floorplan.sdc

set failures {}
set block [ord::get_db_block]

# Constraints that match nothing
# The project's own SDC is read again, since the flow's copy is written back
# by the timer and has lost every name that matched nothing.
utl::teeStringBegin
set read_error [catch { read_sdc $::env(SDC_FILE) } message]
set sdc_log [utl::teeStringEnd]
if { $read_error } {
  lappend failures "SDC does not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if { [string match {*WARNING STA*} $line] || [string match {*ERROR STA*} $line] } {
    lappend failures "SDC: [string trim $line]"
  }
}

# Unconstrained endpoints and clocking
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if { $setup_log != "" } {
  foreach line [lrange [split $setup_log "\n"] 0 20] {
    lappend failures "check_setup: [string trim $line]"
  }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend failures "Macro $name is [$inst getPlacementStatus], not fixed."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "Macro $name lies outside the core."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "Macro $name overlaps [$other getName]."
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] \
         && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      lappend failures "Macro $name covers row [$row getName]."
      break
    }
  }
  lappend macros $inst
}
if { [llength $macros] == 0 } {
  lappend failures "No macro found."
}

# Supplies
# Placement buffers join the grid by the flow's later global_connect, which is
# run here first, so what stays open is a pin that no rule connects.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid is
# checked alone, as at the floorplan.
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch { check_power_grid -net $net_name -floorplanning } message]
  set grid_log [utl::teeStringEnd]
  if { $grid_error } {
    lappend failures "Supply $net_name: $message"
  }
  foreach line [split $grid_log "\n"] {
    if { [string match {*WARNING PSM*} $line] || [string match {*ERROR PSM*} $line] } {
      lappend failures "Supply $net_name: [string trim $line]"
    }
  }
}

if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 50] {
    puts "CHECK FAIL: $failure"
  }
  puts "CI checks failed: [llength $failures] problems."
  exit 1
}
puts "CI checks passed: constraints, [llength $macros] macros and supplies."
