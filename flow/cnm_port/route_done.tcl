# After detailed routing: the obstructions that kept the wires inside the core
# go, and no wire may lie outside it (core_keepout.tcl)
source $::env(CNM_COMMON)/core_keepout.tcl
set block [ord::get_db_block]
remove_keepouts $block [core_keepout_boxes $block]
