# Room for B0 in a routed A0 database: setup at the B0 period, failing endpoints and the cells on their paths

set label "b0-room $::env(ROOM_LEVEL)"
proc fail {reason} {
    puts "$::label: FAIL ($reason)"
    exit 1
}
foreach input [list $::env(ROOM_ODB) $::env(ROOM_SPEF) $::env(ROOM_SDC)] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

read_db $::env(ROOM_ODB)
foreach library $::env(ROOM_LIBS) {
    read_liberty $library
}
read_spef $::env(ROOM_SPEF)

# The SRAMs have a typical view only, as in the partition's SDC
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set ::clock_tree_built 1
source $::env(ROOM_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        set_propagated_clock $clock
    }
}
set period [get_property [get_clocks clk] period]

# Logic cells of the level, taps, fill and macros aside
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr logic_cells
}
if {$logic_cells == 0} {
    fail "no logic cells in $::env(ROOM_ODB)"
}

# Failing endpoints, worst path each, and the distinct cells on those paths
set path_ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set cells {}
set tns 0.0
foreach path_end $path_ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set share [expr {100.0 * [dict size $cells] / $logic_cells}]
puts [format "FIGURE b0_room_period_ps %.1f" $period]
puts [format "FIGURE b0_room_wns_ps %.1f" [worst_slack -max]]
puts [format "FIGURE b0_room_tns_ps %.1f" $tns]
puts "FIGURE b0_room_failing_endpoints [llength $path_ends]"
puts "FIGURE b0_room_path_cells [dict size $cells]"
puts "FIGURE b0_room_logic_cells $logic_cells"
puts [format "FIGURE b0_room_path_cell_share_pct %.2f" $share]
report_checks -path_delay max -group_path_count 20 -format end > $::env(ROOM_OUT)/endpoints.rpt
report_checks -path_delay max -fields {slew capacitance fanout} > $::env(ROOM_OUT)/worst.rpt
puts "$label: [llength $path_ends] failing endpoints at [format %.1f $period] ps, [dict size $cells] cells on their paths, [format %.2f $share]% of $logic_cells"
exit 0
