# Taps and end caps, with untapped rows blocked

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Row pieces that got no tap cell, such as slivers beside the SRAM halos, are
# closed to placement, since a cell there would sit beyond the tap distance.
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
        break
      }
    }
  }
  if { !$has_tap } {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
utl::info FLW 920 "Blocked $blocked rows without a tap cell."
