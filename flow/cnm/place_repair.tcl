# Setup repair at placement, then the placed timing report

source $::env(CNM_COMMON)/setup_repair.tcl
source [file join [file dirname [info script]] placed_report.tcl]
