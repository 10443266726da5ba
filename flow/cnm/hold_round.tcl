# Hold on the port budgets of the routed tree
# The SDC sets each port's budget against the register nearest the mean
# clock arrival (at_mean_arrival), and the SDC that the tree stage writes
# keeps that register as a fixed reference pin. The leaf alignment and the
# partitions' latency alignment at global routing move the mean away from
# it: in t15 the kept reference was a suppression-table flop, and the
# repair read hold at the partition inputs fed straight from top inputs
# (the event and lookup buses) at -8.3 ps worst, where a session that
# measures the mean again read -29.8 ps at FF in functional mode and -37.0
# ps in shift mode. The SDC is read again here, so that the budgets follow
# today's mean, and hold is repaired once more on them.
set ::clock_tree_built 1
# The budgets are measured on the routes' parasitics, as sign-off measures
# them on the extraction
estimate_parasitics -global_routing
source $::env(CNM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 930 [format "Port budgets read again: setup %.1f ps, hold %.1f ps." \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# A fresh session that reads no hold miss leaves the database as it is. The
# round's slew repair, legalization and mirroring alone took t21's setup from
# -39.4 to -62.1 ps at the end of its global routing, with no hold to mend.
if { [info exists ::cnm_fresh_hold_round] && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0 } {
  utl::info FLW 932 "No hold miss in a fresh session, so the hold round leaves the database as it is."
  return
}
repair_timing_helper -hold
repair_design_grt
global_route -start_incremental
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations after the hold round at global routing [check_placement -verbose]."
end_reroute hold_round
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
