# Port buffers to their pins and setup repair at placement, then the placed timing report

source $::env(CNM_COMMON)/setup_repair.tcl
place_port_buffers
repair_placed_setup
source [file join [file dirname [info script]] placed_report.tcl]
