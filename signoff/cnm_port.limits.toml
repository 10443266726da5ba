# Port partition of the congestion notification manager, from its specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Partition outline at RTL freeze, 56% utilization
[[goal]]
figure = "die_area_um2"
max = 13026
