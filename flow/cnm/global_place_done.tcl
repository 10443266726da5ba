# After global placement: units to their places, then the scan chains

source $::env(CNM_TOP_DIR)/unit_places.tcl
source $::env(CNM_TOP_DIR)/scan_stitch.tcl
