# Design repair on global routes
# In t15 the setup repair took out 61 buffers in its first round, among
# them the repeaters of long spine nets, and nothing repaired slew after it:
# the routed top had 94 pins over the 320 ps limit at SS, up to 693 ps at
# u_port7/scan_in[2] (450 um on one BUFx24), and the global routes already
# read 38 of them. Here the setup repair keeps the buffers, the design repair
# bounds every net's length as at placement and keeps a margin for the routed
# slews (SS read up to 14% above the global route's), and each round ends
# with a design repair after the hold repair.
proc repair_design_grt { } {
  set design_args {}
  if { [info exists ::env(CNM_MAX_WIRE_LENGTH)] } {
    lappend design_args -max_wire_length $::env(CNM_MAX_WIRE_LENGTH)
  }
  log_cmd repair_design -verbose -slew_margin $::env(CNM_GRT_SLEW_MARGIN) \
    -cap_margin $::env(CNM_GRT_SLEW_MARGIN) {*}$design_args
}
