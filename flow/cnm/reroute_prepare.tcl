# A routed top without its fill, for routing some nets again (eco/route_changed.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CNM_REROUTE_SOURCE)
remove_fillers
write_db $::env(CNM_B0_PLACED_ODB)
