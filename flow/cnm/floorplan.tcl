# Top outline from the partition abstract

source $::env(CNM_TOP_DIR)/layout.tcl

set layout [spine_layout]
set die_width [dict get $layout die_width]
set die_height [dict get $layout die_height]
set ::env(DIE_AREA) "0 0 $die_width $die_height"

# Rows stop one row pair short of the north and south edges. A rail on the
# die edge itself loses every via, so its row would be left unpowered.
set ::env(CORE_AREA) "0 0.54 $die_width [expr { $die_height - 0.54 }]"

# Spine utilization of the top's own cells, as synthesized
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
set spine_height [expr { [dict get $layout spine_top] - [dict get $layout spine_bottom] }]
set spine_area [expr { $die_width * $spine_height }]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "die_um %.3f %.3f partition_um %.3f %.3f" $die_width $die_height \
  [dict get $layout width] [dict get $layout height]]
puts $report [format "margin_um %.3f channel_um %.3f spine_um %.3f" [dict get $layout margin] \
  [dict get $layout channel] $spine_height]
puts $report [format "top_cell_area_um2 %.1f spine_utilization %.3f" $cell_area [expr { $cell_area / $spine_area }]]
close $report
utl::info FLW 942 [format "Die %.3f x %.3f um, spine %.2f um tall at %.1f%% utilization." \
  $die_width $die_height $spine_height [expr { 100 * $cell_area / $spine_area }]]
