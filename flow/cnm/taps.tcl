# Rows, taps and the channels between partitions

source $::env(CNM_TOP_DIR)/layout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout [spine_layout]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Channels
# The 5 um channels carry no cells: rows that short would sit between two
# blocks with no room for a tap pair, so their rows are removed and a hard
# blockage keeps global placement out of them as well.
foreach channel [spine_channels $layout] {
  lassign [lmap value $channel { expr { round($value * $dbu) } }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $x1 - 1 && [$box xMax] <= $x2 + 1 && [$box yMin] >= $y1 && [$box yMax] <= $y2 } {
      odb::dbRow_destroy $row
    }
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
