# Port buffers to their pins and setup repair at placement, then the placed timing report

source $::env(CNM_COMMON)/setup_repair.tcl
source $::env(CNM_TOP_DIR)/input_logic.tcl

# The detailed placement stage has read the platform's wire values again
source $::env(LAYER_PARASITICS_FILE)

place_port_buffers
repair_placed_setup

loop_without_slvt

source [file join [file dirname [info script]] placed_report.tcl]
