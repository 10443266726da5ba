# Congestion notification manager, top level (times in ps, loads in fF)

# Sign-off names the mode. Without one, the flow times the functional clocks with scan_en free, so
# that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cnm.sdc: unknown mode $mode"
}

# Clocks
set core_period 1219.5
if {$mode eq "shift"} {
    set core_period 10000
}
set register_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
if {$mode eq "func"} {
    # Functional mode holds the scan enable low on every scan flop and clock gate
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high, so every flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# The hand-off timing views are written without input drivers, because write_timing_model would count the clock
# driver into every arc and the chip adds its own drivers.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Slew limit
# The kit's 320 ps, set on the whole design so that it also holds at the partition pins, whose views carry no
# limit. Without it the repair leaves a spine net that ends on partition pins unbuffered (2.2 ns at a cfg_addr pin).
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Early clock-to-output of the partitions in the flow
# A partition view holds one clock-to-output value per arc, from the partition's late timing, and the top takes it
# for early timing too. The partition's own early timing, with its pins' smaller capacitance, is 4.3% shorter at SS
# (403.6 ps against 421.7 ps to cfg_rdata[9] of p17s) and 3.6% at FF (231.9 against 240.7), which left flat hold at
# the answer registers 3.5 ps short at SS while the views read +18.5 ps (t21). The ECO's patch step and the B0
# rounds therefore time the partitions' arcs early at CNM_VIEW_EARLY_DERATE (0.91, that is 0.95 x 0.957), so that
# their hold repair counts that share. The layout stages and the in-place step, whose databases t21 was built with,
# leave it out, and sign-off reads the views as they are.
if {$mode eq "flow" && [info exists ::env(CNM_VIEW_EARLY_DERATE)] && $::env(CNM_VIEW_EARLY_DERATE) ne ""} {
    set_timing_derate -early -cell_delay $::env(CNM_VIEW_EARLY_DERATE) [get_cells -filter "ref_name == cnm_port" *]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
# In a flat session with the partitions' netlists, the mean counts only the top's own registers, as it does where
# the partitions are views: the session names the partition instances in ::cnm_flat_partitions. With the partitions'
# registers in the mean, flat timing hung the budgets on a register of u_port7 and read hold 3.8 ps short at FF on
# notify_rx_data[44] (t21).
if {[info exists ::cnm_flat_partitions] && [info commands ::clock_arrival::latencies_all] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [latencies_all $skip] {
            dict for {pin corners} $pins {
                if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::cnm_flat_partitions} {
                    dict set found $clock $pin $corners
                }
            }
        }
        return $found
    }
}
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Flow budgets at every corner
# With several corners loaded, at_mean_arrival names the one register nearest the mean at every corner, and each
# budget hangs on that register's arrival, which can sit some picoseconds off one corner's mean. Sign-off loads one
# corner at a time and takes that corner's mean. In the flow, which loads both corners, each budget is moved by the
# reference's offsets from the means, so that it is nowhere looser than sign-off's: inputs arrive later for setup
# and earlier for hold, and outputs are required earlier for setup and later for hold. The offsets are {early late}
# in ps: the reference's most negative offset (or 0) and its most positive one (or 0).
set core_offsets {0 0}
set register_offsets {0 0}
proc reference_offsets {words} {
    if {[llength $words] < 4} {
        return {0 0}
    }
    set clock [lindex $words 1]
    set pin [lindex $words 3]
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set early 0.0
    set late 0.0
    dict for {corner time} [dict get $rising $name] {
        set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
    }
    puts [format "cnm.sdc: %s budgets against %s, offsets from the corners' means %.1f and %.1f ps" \
        $clock [sta::get_full_name $pin] $early $late]
    return [list $early $late]
}
if {$mode eq "flow"} {
    set core_offsets [reference_offsets $core_clock]
    set register_offsets [reference_offsets $register_clock]
}
# A budget moved by the offsets of its clock: budget input|output max|min VALUE OFFSETS
proc budget {direction side value offsets} {
    lassign $offsets early late
    switch $direction,$side {
        input,max { return [expr {$value - $early}] }
        input,min { return [expr {$value - $late}] }
        output,max { return [expr {$value + $late}] }
        output,min { return [expr {$value + $early}] }
    }
    error "cnm.sdc: no budget side $direction,$side"
}

# Shared-buffer events
set event_inputs [get_ports {enq*_valid enq*_event[*] deq*_valid deq*_event[*]}]
set_input_delay {*}$core_clock -max [budget input max [expr {0.40 * $core_period}] $core_offsets] $event_inputs
set_input_delay {*}$core_clock -min [budget input min 0 $core_offsets] $event_inputs

# Injection lookups
set lookup_inputs [get_ports {lookup?_valid lookup?_head[*]}]
set lookup_outputs [get_ports {lookup?_ready lookup?_resp_valid lookup?_admit}]
set_input_delay {*}$core_clock -max [budget input max [expr {0.45 * $core_period}] $core_offsets] $lookup_inputs
set_input_delay {*}$core_clock -min [budget input min 0 $core_offsets] $lookup_inputs
set_output_delay {*}$core_clock -max [budget output max [expr {0.45 * $core_period}] $core_offsets] $lookup_outputs
set_output_delay {*}$core_clock -min [budget output min 0 $core_offsets] $lookup_outputs

# Notification links
set link_inputs [get_ports {notify_tx_ready notify_rx_valid notify_rx_data[*]}]
set link_outputs [get_ports {notify_tx_valid notify_tx_data[*] notify_rx_ready}]
set_input_delay {*}$core_clock -max [budget input max [expr {0.55 * $core_period}] $core_offsets] $link_inputs
set_input_delay {*}$core_clock -min [budget input min 0 $core_offsets] $link_inputs
set_output_delay {*}$core_clock -max [budget output max [expr {0.55 * $core_period}] $core_offsets] $link_outputs
set_output_delay {*}$core_clock -min [budget output min 0 $core_offsets] $link_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max [budget input max 4000 $register_offsets] $register_inputs
set_input_delay {*}$register_clock -min [budget input min 0 $register_offsets] $register_inputs
set_output_delay {*}$register_clock -max [budget output max 4000 $register_offsets] $register_outputs
set_output_delay {*}$register_clock -min [budget output min 0 $register_offsets] $register_outputs

# Configuration bus
# The partition takes the bus at 50% of the period by its own input delay, but its view times the bus against the
# registers behind the pins, which leaves the repair at the top nothing to do on a bus that arrives at 70% (t9-place).
# The bus is bounded at the partition pins to the partition's share, so that the repair buffers it to that budget.
# The bound also counts the view's setup time at each pin, which is positive on a placed view and negative on one
# with the partition's tree. It takes the place of the clocked setup check at these pins wherever the views are read,
# sign-off included, and is the tighter of the two (t10 at global routing, SS: +64.1 ps bounded, +307.6 ps clocked),
# because the views show only the slack that the partition has today and its own ECO may spend it. In a flat session
# the partitions are netlists and their own paths are timed instead.
if {[llength [get_lib_cells -quiet */cnm_port]] > 0} {
    set config_pins [get_pins -filter "direction == input" {u_port*/cfg_*}]
    set_max_delay -ignore_clock_latency [expr {0.50 * $core_period}] -to $config_pins
}

# Scan ports
# The last scan bit carries the register port's own chain, so it is timed against reg_clk.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set register_scan_in [get_ports "scan_in\[$register_chain\]"]
set register_scan_out [get_ports "scan_out\[$register_chain\]"]
set core_scan_inputs [get_ports -filter "name != scan_in\[$register_chain\]" {scan_en scan_in[*]}]
set core_scan_outputs [get_ports -filter "name != scan_out\[$register_chain\]" {scan_out[*]}]
set_input_delay {*}$core_clock -max [budget input max [expr {0.40 * $core_period}] $core_offsets] $core_scan_inputs
set_input_delay {*}$core_clock -min [budget input min 0 $core_offsets] $core_scan_inputs
set_output_delay {*}$core_clock -max [budget output max [expr {0.40 * $core_period}] $core_offsets] $core_scan_outputs
set_output_delay {*}$core_clock -min [budget output min 0 $core_offsets] $core_scan_outputs
set_input_delay {*}$register_clock -max [budget input max [expr {0.40 * $register_period}] $register_offsets] $register_scan_in
set_input_delay {*}$register_clock -min [budget input min 0 $register_offsets] $register_scan_in
set_output_delay {*}$register_clock -max [budget output max [expr {0.40 * $register_period}] $register_offsets] $register_scan_out
set_output_delay {*}$register_clock -min [budget output min 0 $register_offsets] $register_scan_out

# Scan inputs in functional mode and in the flow
if {$mode in {func flow}} {
    # Functional mode holds scan_en at 0, so no flop takes scan data: the scan inputs' setup at the functional clock
    # checks nothing that the block does. Their setup is timed at the shift clock in shift mode, and their hold check
    # stays in every mode. Every testbench run drives the scan inputs at random with scan_en low and checks every
    # result against the reference model. The flow takes the same exception, since at the functional period the
    # repeated wire from the die edge to a far partition cannot meet it (t23: scan_in[44] into u_port7, -19.8 ps
    # after the patch and -46.7 ps at 850 MHz), and the ECOs then spent their passes there.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Scan enable in the flow
if {$mode eq "flow"} {
    # scan_en is left free in the flow only for hold repair on shift paths. It switches with the 10 ns shift
    # clock, so its setup gets eight core periods instead of one.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    # The hold check of scan_en stays at the launch edge
    set_multicycle_path -hold 7 -from [get_ports scan_en]
    # Its paths into the register port's clock gates would otherwise fall under the one-period bound of the
    # core-to-register crossing below, which takes precedence over a multicycle path: they get the same eight
    # core periods.
    set_max_delay -from [get_ports scan_en] -to [get_clocks reg_clk] [expr {8 * $core_period}]
}

# Asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n only reaches the first stage of its synchronizer, so it is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n only reaches the first stage of its synchronizer, so it is bounded to one register-port period.
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous to reg_clk, so it has no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# The request enters a synchronizer, and the address and data it qualifies are held while it is high. One core
# period keeps the held data ahead of the request's two synchronizer stages.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
# reg_clk and clk are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge enters a synchronizer, and the read data is held while it is high. One core period keeps the
# data ahead of the acknowledge's two synchronizer stages and is the shorter of the two periods.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
# clk and reg_clk are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
