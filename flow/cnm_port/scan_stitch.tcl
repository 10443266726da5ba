# Scan chains by location after global placement

source $::env(CNM_COMMON)/scan.tcl

scan_stitch_chains $::env(CNM_SCAN_CHAINS) $::env(CNM_SCAN_CHAIN_LIMIT) $::env(REPORTS_DIR)/scan_chains.txt
