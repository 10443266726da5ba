# Partition outline from the synthesized netlist

# The ABC buffer trees go first, as the flow removes them before placement
# anyway, so that the utilization is that of the logic the placer starts with.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(CNM_PORT_SRAM_HALO)

# Cell and SRAM area
# Flops are counted at the area of their scan twin, since every one is swapped
# to SDFHx1 before placement.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu) }]
set cell_area 0.0
set sram_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  if { [$master getType] == "BLOCK" } {
    set sram_area [expr { $sram_area + ($width + $halo) * $height }]
  } elseif { [string match DFFHQN* [$master getName]] } {
    set cell_area [expr { $cell_area + $scan_area }]
    incr flop_count
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}

# Outline
# The width is kept to whole M5 pitches and sites, the height to row pairs,
# so that the mirrored copies keep rails and tracks in step.
if { $::env(CNM_PORT_OUTLINE) != "" } {
  lassign $::env(CNM_PORT_OUTLINE) width height
} else {
  lassign $::env(CNM_PORT_ASPECT) aspect_width aspect_height
  set core_area [expr { $cell_area / $::env(CNM_PORT_UTILIZATION) + $sram_area }]
  set width [expr { sqrt($core_area * $aspect_width / $aspect_height) }]
  set height [expr { $core_area / $width }]
}
set width [expr { ceil($width / 0.432) * 0.432 }]
set height [expr { ceil($height / 0.54) * 0.54 }]

# A margin of two rows above and below, and of eight sites at the sides, keeps
# the edge rails and their vias inside the die and the pins clear of the rows.
set margin_x 0.432
set margin_y 0.54
set ::env(DIE_AREA) [list 0 0 [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $width + $margin_x }] [expr { $height + $margin_y }]]

set utilization [expr { $cell_area / ($width * $height - $sram_area) }]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cells [expr { [llength [$block getInsts]] }] flops $flop_count"
puts $report [format "cell_area_um2 %.1f sram_with_halo_um2 %.1f" $cell_area $sram_area]
puts $report [format "core_um %.3f %.3f die_um %.3f %.3f utilization %.3f" $width $height \
  [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }] $utilization]
close $report
puts [format "Partition core %.3f x %.3f um at %.1f%% utilization" $width $height [expr { 100 * $utilization }]]
