# Copy of a database with every other standard cell swapped to SLVT, a bad input for the SLVT share check

read_db $::env(PHYS_ODB)
set block [ord::get_db_block]
set swapped 0
set visited 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    set slvt [[ord::get_db] findMaster ${stem}SL]
    if {$slvt ne "NULL" && [incr visited] % 2 == 0} {
        $inst swapMaster $slvt
        incr swapped
    }
}
puts "phys_swap_slvt: $swapped cells swapped to SLVT"
write_db $::env(PHYS_BAD_ODB)
