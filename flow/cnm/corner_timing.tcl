# Timing of a saved top stage at one corner and mode, as sign-off loads it

# The flow's sessions load both corners, and their budgets hang on one
# reference register, so each corner is read here in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNM_TIMING_ODB)

# A stage with several corners writes one parasitics file for each
set corner $::env(CORNERS)
set spef $::env(CNM_TIMING_SPEF)
if { [file exists [file rootname $spef]_$corner.spef] } {
  set spef [file rootname $spef]_$corner.spef
}
if { ![file exists $spef] } {
  error "corner_timing: no parasitics file $spef"
}
# The parasitics go ahead of the SDC, whose budgets follow the mean clock
# arrival, and again after it, as sign-off reads them
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CNM_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

set mode $::env(SIGNOFF_MODE)
set file_name $::env(CNM_TIMING_REPORT)
set report [open $file_name w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "corner %s mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  $corner $mode $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
puts $report "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $report "hold_failing_endpoints [sta::endpoint_violation_count min]"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -group_path_count 5 -endpoint_path_count 1 >> $file_name
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -group_path_count 10 -endpoint_path_count 1 >> $file_name
utl::info FLW 960 [format "Top at %s in %s mode: setup %.1f ps, hold %.1f ps." $corner $mode $setup $hold]
