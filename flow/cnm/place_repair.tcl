# Port buffers to their pins and setup repair at placement, then the placed timing report

source $::env(CNM_COMMON)/setup_repair.tcl
source $::env(CNM_TOP_DIR)/input_logic.tcl

# The detailed placement stage has read the platform's wire values again
source $::env(LAYER_PARASITICS_FILE)

place_port_buffers
repair_placed_setup

# Grant loop without SLVT
# The repair speeds up the paths from the partitions' requests into the
# suppression table with SLVT cells, and some of them also carry the grant
# loop, which must close without SLVT so that the B0 ECO keeps its room. Each
# SLVT cell of the loop's logic goes back to its LVT twin of the same outline
# where every path through it keeps a non-negative slack.
set swapped 0
set kept 0
foreach inst [input_logic [ord::get_db_block] req_grant] {
  set master [[$inst getMaster] getName]
  if { ![string match *_SL $master] } {
    continue
  }
  set cell [get_cells [$inst getName]]
  replace_cell $cell [string range $master 0 end-2]L
  set slack 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    }
  }
  if { $slack < 0 } {
    replace_cell $cell $master
    incr kept
  } else {
    incr swapped
  }
}
utl::info FLW 962 "Grant loop: $swapped SLVT cells back to LVT, $kept kept for their own paths."

source [file join [file dirname [info script]] placed_report.tcl]
