# Before the clock tree

source $::env(CNM_COMMON)/clock_tree.tcl
clock_wire_rc
detach_sram_clocks clk
