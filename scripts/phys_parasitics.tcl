# Netlist and parasitics of one level for the flat timing checks

set database $::env(PHYS_ODB)
set method $::env(PHYS_PARASITICS)
if {![file exists $database]} {
    error "phys_parasitics: no database at $database"
}
read_db $database

# Liberty for pin capacitances
foreach library $::env(PHYS_LIBS) {
    read_liberty $library
}

# Routed layout by the kit's extraction rules, placed layout by estimate
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$method eq "extract"} {
    if {$routed_nets == 0} {
        error "phys_parasitics: $database has no routed nets to extract"
    }
    extract_parasitics -ext_model_file $::env(PHYS_RCX_RULES)
    write_spef $::env(PHYS_SPEF)
} elseif {$method eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(PHYS_SPEF)
} else {
    error "phys_parasitics: PHYS_PARASITICS is '$method', not extract or estimate"
}
puts "phys_parasitics: $method, $routed_nets routed nets, wrote $::env(PHYS_SPEF)"

# Netlist without taps and fill, as the flow writes it
if {[info exists ::env(PHYS_NETLIST)] && $::env(PHYS_NETLIST) ne ""} {
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(PHYS_NETLIST)
    puts "phys_parasitics: wrote $::env(PHYS_NETLIST)"
}
