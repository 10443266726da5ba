name,figure,value
cnm,bench_cycles,11770
cnm,bench_lookup_latency_cycles,6
cnm,bench_lookup_rate_pct,100
cnm,bench_notify_latency_cycles,12
cnm,bench_notify_rate_pct,100
cnm,cell_area_um2,3661.66
cnm,core_area_um2,130368
cnm,die_area_um2,130920
cnm,excepted_endpoints,1069
cnm,exceptions,12
cnm,hold_slack_ns,0.006663
cnm,max_delays_ns,16.8293
cnm,period_ns,1.2195
cnm,power_mw,108.908
cnm,setup_slack_ns,0.01508
cnm,synth_cells,11738
cnm,timed_endpoints,16217
cnm,wire_length_um,447467
cnm_port,bench_cycles,11770
cnm_port,bench_lookup_latency_cycles,6
cnm_port,bench_lookup_rate_pct,100
cnm_port,bench_notify_latency_cycles,12
cnm_port,bench_notify_rate_pct,100
cnm_port,cell_area_um2,7718.21
cnm_port,core_area_um2,12802.4
cnm_port,die_area_um2,13025.4
cnm_port,excepted_endpoints,0
cnm_port,exceptions,2
cnm_port,hold_slack_ns,0.008175
cnm_port,period_ns,1.2195
cnm_port,power_mw,12.9765
cnm_port,setup_slack_ns,0.019749
cnm_port,synth_cells,54298
cnm_port,timed_endpoints,23282
cnm_port,wire_length_um,353774
cnm_port_b0,bench_cycles,11770
cnm_port_b0,bench_lookup_latency_cycles,6
cnm_port_b0,bench_lookup_rate_pct,100
cnm_port_b0,bench_notify_latency_cycles,12
cnm_port_b0,bench_notify_rate_pct,100
cnm_port_b0,cell_area_um2,7718.21
cnm_port_b0,core_area_um2,12802.4
cnm_port_b0,die_area_um2,13025.4
cnm_port_b0,excepted_endpoints,0
cnm_port_b0,exceptions,2
cnm_port_b0,hold_slack_ns,0.008175
cnm_port_b0,period_ns,1.1765
cnm_port_b0,power_mw,13.2978
cnm_port_b0,setup_slack_ns,0.010751
cnm_port_b0,synth_cells,54298
cnm_port_b0,timed_endpoints,23282
cnm_port_b0,wire_length_um,353774
