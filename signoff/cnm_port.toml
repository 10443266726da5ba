# Port partition, hardened once and placed eight times in the top
include = "signoff/cnm_port.limits.toml"
design = "designs/cnm_port.json"
patience = 3

[files]
synth = "build/orfs/results/asap7/cnm_port/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/cnm_port/eco/6_final.odb"
gds = "build/orfs/results/asap7/cnm_port/eco/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/cnm_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnm_port.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"

# Partition budgets, the project's own: a share of the core period at the partition's pins

[[timing.port]]
name = "enq_*"
input_pct = [0, 45]

[[timing.port]]
name = "deq_*"
input_pct = [0, 45]

[[timing.port]]
name = "lookup_*"
input_pct = [0, 50]
output_pct = [0, 50]

# Grant loop: 85% and 80% of the period less the 35 ps setup uncertainty,
# which is 82.6% and 77.7% of the functional period and more in shift mode
[[timing.port]]
name = "req_pending"
output_pct = [0, 82.5]

[[timing.port]]
name = "req_info*"
output_pct = [0, 82.5]

[[timing.port]]
name = "req_suppressed"
output_pct = [0, 82.5]

[[timing.port]]
name = "req_grant"
input_pct = [0, 77.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
