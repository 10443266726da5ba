# Window SRAMs back to back in the west part, flush with the outer edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(CNM_PORT_SRAM_HALO)

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    lappend srams $inst
  }
}
if { [llength $srams] != 2 } {
  utl::error FLW 901 "Expected two fakeram7_256x32 instances, found [llength $srams]."
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
lassign $srams bank0 bank1

# Positions
# Bank 0 faces west (R0) and bank 1 east (MY), so that each pin edge looks at
# the logic on its own side. The pair is centred in the west part.
set sram_width [expr { [[$bank0 getMaster] getWidth] / double($dbu) }]
set sram_height [expr { [[$bank0 getMaster] getHeight] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set west_x [expr { $core_left + round(($::env(CNM_PORT_WEST_PART) / 2.0 - $sram_width) / 0.054) * 0.054 }]
set east_x [expr { $west_x + $sram_width }]
set bottom_y [expr { $core_top - $sram_height }]

place_macro -macro_name [$bank0 getName] -location [list $west_x $bottom_y] -orientation R0
place_macro -macro_name [$bank1 getName] -location [list $east_x $bottom_y] -orientation MY

# place_macro puts the pins on the M4 tracks, which can lift the pair past the
# core edge. It then goes one track pitch down.
set overshoot [expr { [[$bank0 getBBox] yMax] - [$core yMax] }]
if { $overshoot > 0 } {
  set pitch [expr { round(0.048 * $dbu) }]
  foreach inst $srams {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr { $y - $pitch * int(ceil($overshoot / double($pitch))) }]
  }
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Pin-side halos
# Soft blockages keep the logic out of the halo but leave it to hold and
# repair buffers, which belong next to the SRAM pins.
set pair_left [[$bank0 getBBox] xMin]
set pair_right [[$bank1 getBBox] xMax]
set halo_bottom [[$bank0 getBBox] yMin]
set halo_top [[$bank0 getBBox] yMax]
set halo_dbu [expr { round($halo * $dbu) }]
foreach {x1 x2} [list [expr { $pair_left - $halo_dbu }] $pair_left $pair_right [expr { $pair_right + $halo_dbu }]] {
  set blockage [odb::dbBlockage_create $block $x1 $halo_bottom $x2 $halo_top]
  $blockage setSoft
}
