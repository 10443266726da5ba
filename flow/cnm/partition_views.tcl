# Partition abstract for the top: LEF and the Liberty view of one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CNM_VIEW_SOURCE)

# The view is written without input drivers, because write_timing_model would
# count the clock driver into every arc and the top adds its own drivers.
set ::env(TIMING_VIEW) 1
read_sdc $::env(CNM_PORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
file mkdir $::env(CNM_PORT_VIEWS)
write_timing_model -library_name cnm_port_$corner $::env(CNM_PORT_VIEWS)/cnm_port_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(CNM_PORT_VIEWS)/cnm_port.lef
}
