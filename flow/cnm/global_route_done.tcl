# Repair on global routing parasitics, then the netlist and parasitics for
# the own checks before detailed routing

source $::env(CNM_TOP_DIR)/hold_buffers.tcl
source $::env(CNM_TOP_DIR)/input_logic.tcl

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(CNM_TOP_DIR)/reroute.tcl

# Surplus hold buffers out
# The stock repair at this stage repaired hold on top of the tree's hold
# buffers, which overflowed three gcells at the foot of the suppression table
# (t9f). Surplus hold buffers are taken out and their nets rerouted first.
remove_surplus_hold_buffers [expr { $::env(HOLD_SLACK_MARGIN) + 5 }]
global_route -start_incremental
detailed_placement
end_reroute hold_buffers
estimate_parasitics -global_routing

# Partition clock latency again
# The tree was aligned on placement estimates. Global routes read the long
# clock wire to u_port0 and u_port1 slower, which left them 35.2 and 46.1 ps
# late at SS (t10), so the alignment is repeated on the routes. Partitions
# are only brought earlier here: an early partition costs the grant loop's
# return path a little, but eases the paths that fail at this stage, setup
# from its outputs into the table and hold at its inputs.
source $::env(CNM_TOP_DIR)/partition_latency.tcl
set inside [view_latency $::env(CNM_PORT_VIEWS)/cnm_port_slow.lib]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    dict set ::partition_moves [$inst getName] -1
  }
}
for { set round 1 } { $round <= 4 } { incr round } {
  if { [align_partition_latency $inside 10 grt$round] == 0 } {
    break
  }
  global_route -start_incremental
  detailed_placement
  end_reroute latency_$round
  estimate_parasitics -global_routing
}

# Setup and hold repair
# Each round repairs on the parasitics of the last routes, then reroutes the
# changed nets. The first round's new nets are estimated from placement and
# read about 50 ps worse at SS once routed (t10), so a second round follows.
# Slew: see grt_design_repair.tcl. The setup repair keeps every buffer here.
source $::env(CNM_TOP_DIR)/grt_design_repair.tcl
set ::env(SKIP_BUFFER_REMOVAL) 1
proc repair_and_reroute { round } {
  repair_design_grt
  repair_timing_helper -setup
  loop_without_slvt
  repair_timing_helper -hold
  repair_design_grt
  global_route -start_incremental
  detailed_placement
  optimize_mirroring
  utl::info FLW 991 "Placement violations after repair round $round at global routing [check_placement -verbose]."
  end_reroute repair_$round
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
repair_and_reroute 1
repair_and_reroute 2
source $::env(CNM_TOP_DIR)/hold_round.tcl

write_verilog $::env(RESULTS_DIR)/5_1_grt.v
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
