# Placed timing of the top at the slow corner, with the grant loop through the spine

source $::env(CNM_COMMON)/reports.tcl

apply_signoff_derates
estimate_parasitics -placement

set file_name $::env(REPORTS_DIR)/3_placed_timing.rpt
set wns [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set report [open $file_name w]
puts $report [format "setup slow wns_ps %.1f tns_ps %.1f" $wns $tns]
puts $report [format "setup fast wns_ps %.1f" [sta::worst_slack -max -corner fast]]
puts $report [format "hold fast wns_ps %.1f" [sta::worst_slack -min -corner fast]]
puts $report "\n==== Worst paths"
close $report
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 -endpoint_path_count 1 >> $file_name

# Grant loop
# From a partition's request pins through the suppression select and the
# arbiter back to the grant pins, with the partitions timed by their views.
set report [open $file_name a]
puts $report "\n==== Grant loop through the top"
close $report
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -through [get_pins u_port*/req_grant] -group_path_count 3 -endpoint_path_count 1 >> $file_name

# The same loop launched by a partition's request flop, through its view
set report [open $file_name a]
puts $report "\n==== Grant loop from the partitions' request pins"
close $report
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -from [get_cells u_port*] -through [get_pins u_port*/req_grant] -group_path_count 3 \
  -endpoint_path_count 1 >> $file_name

utl::info FLW 947 [format "Placed setup at SS: WNS %.1f ps, TNS %.1f ps." $wns $tns]
