# Top level of the congestion notification manager, from its specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "enq*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "deq*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "lookup*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "notify_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_notify_latency_cycles"
max = 12

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_notify_rate_pct"
min = 100

# Die outline at RTL freeze: partitions at 56% utilization, 2:1
[[goal]]
figure = "die_area_um2"
max = 130921
