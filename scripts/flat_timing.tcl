# Flat timing of the top with its eight partitions, one corner and one mode a session

set corner $::env(PHYS_CORNER)
set mode $::env(SIGNOFF_MODE)
set label "flat-timing $corner $mode"
set out $::env(PHYS_OUT)
file mkdir $out

proc fail {reason} {
    puts "$::label: FAIL ($reason)"
    exit 1
}

# Inputs
set instances $::env(PHYS_PORT_INSTANCES)
set files [list $::env(PHYS_TOP_V) $::env(PHYS_PORT_V) $::env(PHYS_TOP_SPEF) $::env(PHYS_PORT_SPEF) $::env(PHYS_SDC)]
foreach input [concat $files $::env(PHYS_LIBS)] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# Libraries and netlists
foreach library $::env(PHYS_LIBS) {
    read_liberty $library
}
read_verilog $::env(PHYS_PORT_V)
read_verilog $::env(PHYS_TOP_V)
if {![link_design -no_black_boxes cnm]} {
    fail "the netlists do not link"
}
set partitions [get_cells -filter "ref_name == cnm_port" *]
if {[llength $partitions] != 8} {
    fail "[llength $partitions] instances of cnm_port, not 8"
}

# Optional edit of the linked netlist, for the checks' own tests
if {[info exists ::env(PHYS_EDIT_TCL)] && $::env(PHYS_EDIT_TCL) ne ""} {
    source $::env(PHYS_EDIT_TCL)
}

# Parasitics, the top's at the top and the partition's under each copy
read_spef $::env(PHYS_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(PHYS_PORT_SPEF)
}

# Constraints
# The partition's SDC, which doubles the derate of the SRAMs because their
# Liberty is typical only, is not read in a flat session, so it is repeated
# here. It comes first, since any change after the SDC times the design again.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# With the tree built, the port budgets of the SDC count from the mean arrival.
set propagated [expr {$::env(PHYS_CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
# The SDC's port budgets follow the top's own registers, as where the partitions are views
set ::cnm_flat_partitions [lmap partition $partitions {get_full_name $partition}]
source $::env(PHYS_SDC)
if {$propagated} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            set_propagated_clock $clock
        }
    }
}
set clocks [expr {$propagated ? "propagated clocks" : "ideal clocks"}]

# Annotation
# Dummy loads of the clock tree drive no net, so they have no parasitics and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation counts in report_parasitic_annotation"
}
# A buffer whose net has lost every load has nothing to time, and the
# extraction writes no parasitics for such a net, so it is counted apart.
proc net_has_load {net} {
    set iterator [$net connected_pin_iterator]
    set loads 0
    while {[$iterator has_next]} {
        if {[[$iterator next] is_load]} {
            incr loads
        }
    }
    $iterator finish
    return [expr {$loads > 0}]
}
set unannotated 0
set unloaded 0
set loadless 0
set start [string first "unannotated drivers." $annotation]
set listing [string range $annotation $start+20 [string first "Found" $annotation $start]-1]
foreach name [split [string trim $listing] "\n"] {
    if {[string trim $name] eq ""} {
        continue
    }
    set pin [sta::find_pin [string trim $name]]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        incr unloaded
    } elseif {$pin ne "NULL" && ![net_has_load [$pin net]]} {
        incr loadless
    } else {
        incr unannotated
    }
}
if {$unannotated + $unloaded + $loadless != $listed} {
    fail "read $unannotated, $unloaded and $loadless of the $listed unannotated drivers"
}

# Slack of the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} > $out/setup_worst.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} > $out/hold_worst.rpt

# Paths across a partition boundary
set boundary [get_pins -of_objects $partitions]
foreach side {max min} {
    set boundary_paths($side) {}
    foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -sort_by_slack] {
        lappend boundary_paths($side) [format "%9.1f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    set report [open $out/boundary_$side.rpt w]
    puts $report [join $boundary_paths($side) "\n"]
    close $report
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew capacitance fanout} \
        > $out/boundary_${side}_worst.rpt
    set boundary_wns($side) [expr {[llength $boundary_paths($side)] ? [lindex [lindex $boundary_paths($side) 0] 0] : ""}]
}

# Grant loop: the worst path through each partition's req_grant, and the SLVT cells on it
set loop_wns ""
if {[info exists ::env(PHYS_LOOP_PIN)] && $::env(PHYS_LOOP_PIN) ne ""} {
    set loop_lines {}
    set loop_slvt 0
    foreach partition $partitions {
        set pin [get_pins [get_full_name $partition]/$::env(PHYS_LOOP_PIN)]
        set path_end [find_timing_paths -path_delay max -through $pin -group_path_count 1]
        if {![llength $path_end]} {
            fail "no path through [get_full_name $partition]/$::env(PHYS_LOOP_PIN)"
        }
        set slack [get_property $path_end slack]
        if {$loop_wns eq "" || $slack < $loop_wns} {
            set loop_wns $slack
        }
        set slvt_cells {}
        foreach point [get_property $path_end points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[string match *_SL [get_property $cell ref_name]]} {
                lappend slvt_cells [get_full_name $cell]
            }
        }
        set slvt_cells [lsort -unique $slvt_cells]
        incr loop_slvt [llength $slvt_cells]
        lappend loop_lines [format "%9.1f  %s -> %s  SLVT cells %d" $slack \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [llength $slvt_cells]]
        report_checks -path_delay max -through $pin -format full_clock_expanded -fields {slew capacitance fanout} \
            > $out/loop_[get_full_name $partition].rpt
    }
    puts "$label: worst loop path through each $::env(PHYS_LOOP_PIN), slack in ps"
    foreach line $loop_lines {
        puts "  loop $line"
    }
    puts [format "FIGURE flat_loop_setup_wns_%s_%s_ps %.1f" $mode $corner $loop_wns]
    puts "FIGURE flat_loop_slvt_cells_${mode}_${corner} $loop_slvt"
}

# Clock latency of every register clock pin, for the clock tree check
if {[info exists ::env(PHYS_LATENCY)] && $::env(PHYS_LATENCY) ne ""} {
    set clock_pins [all_registers -clock_pins -clock [get_clocks clk]]

    # Registers on paths through the partition pins, clock and scan enable aside
    set inputs [get_pins -of_objects $partitions -filter "direction == input && name != clk && name != scan_en"]
    set outputs [get_pins -of_objects $partitions -filter "direction == output"]
    set port_path_cells {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set port_path_cells [get_full_name [get_cells -of_objects $pin]] 1
    }

    # The partition's own insertion counts from the first cells on its clock net
    foreach partition $partitions {
        set name [get_full_name $partition]
        set arrivals {}
        foreach pin [get_pins -of_objects [get_nets $name/clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
            }
        }
        if {![llength $arrivals]} {
            fail "no cell on the clock net of $name"
        }
        set pin_latency($name) [tcl::mathfunc::min {*}$arrivals]
    }

    set latency_file [open $::env(PHYS_LATENCY) w]
    puts $latency_file "# corner $corner mode $mode period_ps [get_property [get_clocks clk] period] $clocks"
    puts $latency_file "pin\tlevel\tcell\tport_path\tlate_ps\tearly_ps\tlatency_ps\tfrom_partition_clock_ps\tslew_ps"
    foreach pin $clock_pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set level top
        if {[regexp {^(u_port\d+)/} $name -> partition]} {
            set level $partition
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set latency [expr {($late + $early) / 2}]
        set inside ""
        if {$level ne "top"} {
            set inside [format %.2f [expr {$latency - $pin_latency($level)}]]
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts $latency_file [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%s\t%.2f" [get_full_name $pin] $level \
            [get_property $cell ref_name] [dict exists $port_path_cells $name] $late $early $latency $inside $slew]
    }
    close $latency_file
    puts "$label: wrote [llength $clock_pins] register clock latencies to $::env(PHYS_LATENCY)"
}

# Figures and verdict
puts [format "FIGURE flat_unannotated_drivers_%s_%s %d (partially %d, and %d that drive no net and %d a net without a load)" \
    $mode $corner $unannotated $partial $unloaded $loadless]
puts [format "FIGURE flat_setup_wns_%s_%s_ps %.1f" $mode $corner $setup_wns]
puts [format "FIGURE flat_setup_tns_%s_%s_ps %.1f" $mode $corner $setup_tns]
puts [format "FIGURE flat_hold_wns_%s_%s_ps %.1f" $mode $corner $hold_wns]
puts [format "FIGURE flat_hold_tns_%s_%s_ps %.1f" $mode $corner $hold_tns]
puts "FIGURE flat_boundary_setup_wns_${mode}_${corner}_ps $boundary_wns(max)"
puts "FIGURE flat_boundary_hold_wns_${mode}_${corner}_ps $boundary_wns(min)"
puts "$label: worst paths across a partition boundary, slack in ps"
foreach side {max min} {
    foreach path [lrange $boundary_paths($side) 0 4] {
        puts "  $side $path"
    }
}
puts "$label: [llength $instances] of 8 partition copies annotated, $clocks, reports in $out"

if {$unannotated > 0 || $partial > 0} {
    fail "$unannotated unannotated and $partial partially unannotated drivers"
}
if {$boundary_wns(max) eq "" || $boundary_wns(min) eq ""} {
    fail "no path across a partition boundary was reported"
}
# The loop's own verdict judges only the loop paths and their cells
if {[info exists ::env(PHYS_VERDICT)] && $::env(PHYS_VERDICT) eq "loop"} {
    if {$loop_wns eq ""} {
        fail "no loop pin given for the loop verdict"
    }
    if {$loop_wns < 0} {
        fail "negative slack on the loop"
    }
    if {$loop_slvt > 0} {
        fail "$loop_slvt SLVT cells on the loop"
    }
    puts "$label: loop PASS"
    exit 0
}
if {$setup_wns < 0 || $hold_wns < 0} {
    fail "negative slack"
}
puts "$label: PASS"
exit 0
