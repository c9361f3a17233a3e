include = "signoff/duxbury_pbc.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/duxbury_pbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/duxbury_pbc_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# the specification puts the resets on the west edge at 1,100 ps; in shift mode they have no
# synchronizer and no bound of their own, so that budget holds them
[[timing.port]]
name = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
input_ns = [0.0, 1.100]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before placement and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset pin, two-stage synchronizer u_sync_core on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asynchronous register port reset pin, two-stage synchronizer u_sync_reg on clk_reg"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode bypasses both synchronizers to their pins, so the tester drives the reset registers directly"
