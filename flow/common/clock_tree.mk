# Clock tree, repair margins and routing settings shared by both levels

# Clock tree
# The tree is built from LVT buffers with small clusters, for clock-pin slew
# under 60 ps at the typical corner. Tree wires get a buffer every 25 um:
# without, one upper-level buffer of the partition drove 19 leaves with
# 167 ps of slew at the farthest, 60 ps late. Timing repair waits for the
# port budgets that follow the tree (the level's cts_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export CNM_SDC_FILE           = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 25 \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"

# Repair margins
# Flat timing of the top reads hold inside a partition a few ps worse than the
# partition alone, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# Hold is repaired to 25 ps after the tree, on placement parasitics, because
# global routing read the partition's hold 39 ps worse than they did (-34.6
# against +4.3 ps). It repairs nothing itself: its hold repair legalized and
# rerouted at every buffer (ten buffers in four minutes), and at 45 ps here
# hold buffers grew the partition's cell area by 12%. Hold that still fails
# after routing stays open.
export CNM_TREE_HOLD_MARGIN    = 25
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
