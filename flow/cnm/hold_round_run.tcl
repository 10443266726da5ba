# The hold round alone, on a saved global route (5_1_grt.odb of the variant),
# for a database whose global routing ran before the round was part of it.
# Writes the variant's 5_1_grt.odb, .sdc, .v and .spef again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CNM_TOP_DIR)/reroute.tcl
source $::env(CNM_TOP_DIR)/grt_design_repair.tcl
set ::cnm_fresh_hold_round 1
source $::env(CNM_TOP_DIR)/hold_round.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
write_verilog $::env(RESULTS_DIR)/5_1_grt.v
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
