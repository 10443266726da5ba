# Netlist and global routing parasitics, for the own checks before detailed routing

estimate_parasitics -global_routing
write_verilog $::env(RESULTS_DIR)/5_1_grt.v
write_spef -corner slow $::env(RESULTS_DIR)/5_1_grt.spef
