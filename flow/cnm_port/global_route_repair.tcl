# Slew and load repair on the global routes

# Nets between the logic east of the SRAM pair and the cells west of it run
# around the pair's south end, since no horizontal layer crosses the SRAMs.
# The placement estimate takes them straight (56 um for 120 um of wire), so
# small drivers were left on them and failed slew and load once routed. The
# global routes show the way around, so slew and load are repaired again on
# them, with margins for detailed routing. A second round repairs the nets
# that the first one's legalization moved onto new routes.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
for { set round 1 } { $round <= 2 } { incr round } {
  log_cmd repair_design -verbose -slew_margin $::env(CNM_ROUTE_SLEW_MARGIN) -cap_margin $::env(CNM_ROUTE_CAP_MARGIN)
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair_$round.rpt
  log_cmd estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators
}

# Wires stay inside the core, under routing obstructions left and right of it
# that the detailed route's end takes away again (route_done.tcl,
# core_keepout.tcl). They are made after global routing, which counted no
# horizontal track in the first column of its routing cells, 0.57 um wide and
# three quarters under the west strip, and failed on one net's pin there (p20).
source $::env(CNM_COMMON)/core_keepout.tcl
create_keepouts [ord::get_db_block] [core_keepout_boxes [ord::get_db_block]]
