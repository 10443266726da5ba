# Setup repair after detailed placement, shared by both levels

source $::env(CNM_COMMON)/reports.tcl

proc repair_placed_setup { } {
  apply_signoff_derates
  set_dont_use $::env(DONT_USE_CELLS)

  # Synthesis and the scan swap keep every scan flop at SDFHx1. The stronger
  # LVT scan flops are opened to the repair here, because a flop that drives
  # a wide select (the suppressed bits, the request) is otherwise left with
  # a slew near 300 ps.
  unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}]

  estimate_parasitics -placement
  log_cmd repair_design -verbose
  log_cmd repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose

  # Legalize what the repair inserted or resized
  detailed_placement
  optimize_mirroring
  utl::info FLW 960 "Placement violations after setup repair [check_placement -verbose]."
  estimate_parasitics -placement
}

repair_placed_setup
