# Placed timing report, as a hook or on its own after placement

source $::env(CNM_COMMON)/reports.tcl

if { [[ord::get_db] getChip] == "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_5_place_dp.odb 3_place.sdc
}
report_placed_timing $::env(REPORTS_DIR)/3_placed_timing.rpt
