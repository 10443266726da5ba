# Port partition, hardened once and placed eight times in the top
include = "signoff/cnm_port.limits.toml"
design = "designs/cnm_port.json"
patience = 3

[files]
synth = "build/cnm_port/base/results/asap7/cnm_port/base/1_2_yosys.v"
odb = "build/cnm_port/base/results/asap7/cnm_port/base/6_final.odb"
gds = "build/cnm_port/base/results/asap7/cnm_port/base/6_final.gds"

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
