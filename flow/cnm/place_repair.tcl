# Port buffers to their pins and setup repair at placement, then the placed timing report

source $::env(CNM_COMMON)/setup_repair.tcl

# The detailed placement stage has read the platform's wire values again
source $::env(LAYER_PARASITICS_FILE)

place_port_buffers
repair_placed_setup
source [file join [file dirname [info script]] placed_report.tcl]
