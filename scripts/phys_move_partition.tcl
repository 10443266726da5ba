# Copy of the top with one partition moved 3 um east, a bad input for the floorplan check

read_db $::env(PHYS_ODB)
set partition [[ord::get_db_block] findInst u_port1]
set location [$partition getLocation]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[lindex $location 0] + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] [lindex $location 1]
puts "phys_move_partition: u_port1 moved from $location to [$partition getLocation]"
write_db $::env(PHYS_BAD_ODB)
