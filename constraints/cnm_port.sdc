# Port partition of the congestion notification manager (times in ps, loads in fF)

# Sign-off names the mode. Without one, the flow times the functional clock with scan_en free, so
# that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "cnm_port.sdc: unknown mode $mode"
}

# Clock
set core_period 1219.5
if {$mode eq "shift"} {
    set core_period 10000
}

set setup_uncertainty 35
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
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
# The timing views for the top are written without input drivers, because write_timing_model would
# count the clock driver into every arc and the top adds its own drivers.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Shared-buffer events
set event_inputs [get_ports {enq_valid enq_event[*] deq_valid deq_event[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $event_inputs
set_input_delay {*}$core_clock -min 0 $event_inputs

# Injection lookups
set lookup_inputs [get_ports {lookup_valid lookup_head[*]}]
set lookup_outputs [get_ports {lookup_ready lookup_resp_valid lookup_admit}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $lookup_inputs
set_input_delay {*}$core_clock -min 0 $lookup_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $lookup_outputs
set_output_delay {*}$core_clock -min 0 $lookup_outputs

# Grant loop
# The loop's shares are of the period less the setup uncertainty, which the analysis subtracts again. The request
# and its suppressed bit leave 15% of that inside the partition, and the grant 20%.
set loop_time [expr {$core_period - $setup_uncertainty}]
set request_outputs [get_ports {req_pending req_info[*] req_suppressed}]
set_output_delay {*}$core_clock -max [expr {0.85 * $loop_time}] $request_outputs
set_output_delay {*}$core_clock -min 0 $request_outputs
set_input_delay {*}$core_clock -max [expr {0.80 * $loop_time}] [get_ports req_grant]
set_input_delay {*}$core_clock -min 0 [get_ports req_grant]

# Spine interface
set spine_inputs [get_ports {rst_n expire_valid expire_group[*] sent_valid sent_group[*] cut_valid cut_info[*] cfg_sel cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set spine_outputs [get_ports {cut_ready cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Scan enable in the flow
if {$mode eq "flow"} {
    # scan_en is left free in the flow only for hold repair on shift paths. It switches with the 10 ns shift
    # clock, so its setup gets eight core periods instead of one.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    # The hold check of scan_en stays at the launch edge
    set_multicycle_path -hold 7 -from [get_ports scan_en]
}
