# Scan flops for the top's own registers

source $::env(CNM_COMMON)/scan.tcl

scan_swap_flops {}
