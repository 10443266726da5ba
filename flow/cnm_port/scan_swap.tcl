# Scan flops, with the grant loop's flops in LVT

source $::env(CNM_COMMON)/scan.tcl

set loop_flops {}
foreach cell [concat \
    [get_fanin -flat -to [get_ports {req_pending req_info*}] -startpoints_only -only_cells] \
    [get_fanout -flat -from [get_ports req_grant] -endpoints_only -only_cells]] {
  lappend loop_flops [[sta::sta_to_db_inst $cell] getName]
}
scan_swap_flops [lsort -unique $loop_flops]
