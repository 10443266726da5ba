# Setup repair at placement, then the placed timing report

source $::env(CNM_COMMON)/setup_repair.tcl
repair_placed_setup
source [file join [file dirname [info script]] placed_report.tcl]
