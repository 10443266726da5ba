# Top level: the spine and its eight port partitions
include = ["signoff/cnm.limits.toml", "signoff/cnm_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/cnm/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/cnm/eco/6_final.odb"
gds = "build/orfs/results/asap7/cnm/eco/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cnm_port"
lef = "build/cnm_port/views/cnm_port.lef"
gds = "build/orfs/results/asap7/cnm_port/eco/6_final.gds"
lib = { slow = "build/cnm_port/views/cnm_port_slow.lib", fast = "build/cnm_port/views/cnm_port_fast.lib", typical = "build/cnm_port/views/cnm_port_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cnm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cnm.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"

# Scan ports in the functional mode, the project's own: the share that shift mode locks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
