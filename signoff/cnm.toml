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

# Clock-domain crossings of the register port and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_core_side.ack", "u_register_port.u_core_side.idle", "u_register_port.u_reg_side.request_out"]
reason = "request, acknowledge and idle of the register port handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_pipeline.u_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and released through the core clock's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1"]
reason = "register port reset, asserted asynchronously and released through the register clock's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_core_side.u_read_data.data"]
to = ["u_register_port.u_reg_side.u_read_data.data"]
reason = "read data, held by the core side from before its acknowledge rises until the request falls, loaded on the synchronized acknowledge; a core reset does not change it, since the register has no reset and a core reset of the specified minimum length (30 ns) ends only after that request has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_reg_side.u_request_data.data"]
to = ["u_register_port.u_core_side.u_access.data"]
reason = "address and write data, frozen by the register side during a transfer, captured on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan inputs into the partitions' scan pins in functional mode, which holds scan_en low so that no flop takes scan data; the constraints make their setup a false path in that mode, so they count as asynchronous here (the testbench drives them at random in every run with scan_en low)"

# Scan ports in the functional mode, the project's own: the share that shift mode locks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
