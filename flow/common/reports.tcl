# Timing reports with sign-off derates at the slow corner

# Apply 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty view is
# typical only. The SDC may set the same, which this repeats.
proc apply_signoff_derates { } {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
  if { [llength $srams] > 0 } {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
  }
}

proc report_path_group { report title args } {
  puts $report "\n==== $title"
  utl::redirectStringBegin
  report_checks -corner slow -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 {*}$args
  puts $report [utl::redirectStringEnd]
}

proc report_placed_timing { file_name } {
  apply_signoff_derates
  estimate_parasitics -placement

  set report [open $file_name w]
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  puts $report [format "setup slow wns_ps %.1f tns_ps %.1f" $wns $tns]
  puts $report [format "setup fast wns_ps %.1f" [sta::worst_slack -max -corner fast]]
  puts $report [format "hold fast wns_ps %.1f" [sta::worst_slack -min -corner fast]]

  report_path_group $report "Worst paths" -group_path_count 5 -endpoint_path_count 1
  report_path_group $report "Worst paths between registers" -from [all_registers] -to [all_registers] \
    -group_path_count 5 -endpoint_path_count 1

  # Grant loop pieces
  report_path_group $report "Grant loop: clock to req_pending, req_info and req_suppressed" \
    -to [get_ports {req_pending req_info* req_suppressed}]
  report_path_group $report "Grant loop: req_grant to the request flops" \
    -from [get_ports req_grant] -group_path_count 3 -endpoint_path_count 1

  # SRAM read through correction to the window compare
  set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"] \
    -filter "direction == output"]
  report_path_group $report "SRAM read to ECC and compare" -through $sram_outputs \
    -group_path_count 3 -endpoint_path_count 1
  close $report

  utl::info FLW 930 [format "Placed setup at SS: WNS %.1f ps, TNS %.1f ps." $wns $tns]
  return [list $wns $tns]
}
