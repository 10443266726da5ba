# Timing of a B0 database at 850 MHz on its own extraction, at SS and FF

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CNM_COMMON)/reports.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CNM_B0_DATABASE)
set spef [file rootname $database].spef
foreach input [list $database $spef $::env(CNM_B0_SDC)] {
  if { ![file readable $input] } {
    utl::error FLW 950 "Cannot read $input."
  }
}
read_db $database
set ::clock_tree_built 1
# Extraction ahead of the SDC at the top, as in the round (b0_round.tcl)
if { $::env(CNM_B0_PARASITICS_FIRST) } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_sdc $::env(CNM_B0_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_signoff_derates
if { !$::env(CNM_B0_PARASITICS_FIRST) } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set setup [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1

set file [open $::env(CNM_B0_FIGURES) w]
puts $file [format "setup_ss_wns_ps %.1f" $setup]
puts $file [format "setup_ss_tns_ps %.1f" $tns]
puts $file [format "setup_ss_failing %d" $failing]
puts $file [format "hold_ff_wns_ps %.1f" $hold]
close $file
utl::info FLW 951 [format "B0 timing of %s: setup SS WNS %.1f ps TNS %.1f ps (%d endpoints), hold FF %.1f ps." \
  $database $setup $tns $failing $hold]
