include = "signoff/duxbury_pbc.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_reg"]]
# a flat block of 110,000 instances: every tool's time-out three times the default
patience = 3

# the flow's build folder; make signoff passes its own with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# the committed hand-off views against those that make views has just built
[[rebuilt]]
committed = "views/duxbury_pbc.lef"
built = "$flow/views/duxbury_pbc.lef"

[[rebuilt]]
committed = "views/duxbury_pbc_*.lib"
built = "$flow/views/duxbury_pbc_*.lib"

[[rebuilt]]
committed = "views/duxbury_pbc_*.sdc"
built = "$flow/views/duxbury_pbc_*.sdc"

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

[[allow]]
what = "constant_output"
names = ["m_axi_awid*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_awcache*", "m_axi_awprot*", "m_axi_awqos*",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "s_axil_bresp*", "s_axil_rresp*",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "fixed by the interface manual (Ports): one write ID 0, 32-byte INCR beats, cache 0b0011, protection and QoS 0, bursts of at most 16 beats, register responses always OKAY, and every burst starts on a 16-byte boundary"

[[allow]]
what = "unread_input"
names = ["m_axi_bid*", "m_axi_bresp[0]", "s_axil_awprot*", "s_axil_arprot*",
         "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "interface manual (Ports, Register port): the write ID is not checked; SLVERR and DECERR both stop the frame, so only bit 1 of the response is read; protection is not used; only word accesses are defined, so the low two address bits are not decoded"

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

# feed points for the IR analysis, where the top's M8 straps, assumed at y = 13, 33, 53 and 73 um, cross the
# block's M7 supply straps; written by scripts/power_sources.py from the floorplan database
[power]
sources.VDD = [
  ["M7", 3.104, 13.0],
  ["M7", 3.104, 33.0],
  ["M7", 3.104, 53.0],
  ["M7", 3.104, 73.0],
  ["M7", 13.904, 13.0],
  ["M7", 13.904, 33.0],
  ["M7", 13.904, 53.0],
  ["M7", 13.904, 73.0],
  ["M7", 24.704, 13.0],
  ["M7", 24.704, 33.0],
  ["M7", 24.704, 53.0],
  ["M7", 24.704, 73.0],
  ["M7", 35.504, 13.0],
  ["M7", 35.504, 33.0],
  ["M7", 35.504, 53.0],
  ["M7", 35.504, 73.0],
  ["M7", 46.304, 13.0],
  ["M7", 46.304, 33.0],
  ["M7", 46.304, 53.0],
  ["M7", 46.304, 73.0],
  ["M7", 57.104, 13.0],
  ["M7", 57.104, 33.0],
  ["M7", 57.104, 53.0],
  ["M7", 57.104, 73.0],
  ["M7", 67.904, 13.0],
  ["M7", 67.904, 33.0],
  ["M7", 67.904, 53.0],
  ["M7", 67.904, 73.0],
  ["M7", 78.704, 13.0],
  ["M7", 78.704, 33.0],
  ["M7", 78.704, 53.0],
  ["M7", 78.704, 73.0],
  ["M7", 89.504, 13.0],
  ["M7", 89.504, 33.0],
  ["M7", 89.504, 53.0],
  ["M7", 89.504, 73.0],
  ["M7", 100.304, 13.0],
  ["M7", 100.304, 33.0],
  ["M7", 100.304, 53.0],
  ["M7", 100.304, 73.0],
  ["M7", 111.104, 13.0],
  ["M7", 111.104, 33.0],
  ["M7", 111.104, 53.0],
  ["M7", 111.104, 73.0],
  ["M7", 121.904, 13.0],
  ["M7", 121.904, 33.0],
  ["M7", 121.904, 53.0],
  ["M7", 121.904, 73.0],
  ["M7", 132.704, 13.0],
  ["M7", 132.704, 33.0],
  ["M7", 132.704, 53.0],
  ["M7", 132.704, 73.0],
  ["M7", 143.504, 13.0],
  ["M7", 143.504, 33.0],
  ["M7", 143.504, 53.0],
  ["M7", 143.504, 73.0],
  ["M7", 154.304, 13.0],
  ["M7", 154.304, 33.0],
  ["M7", 154.304, 53.0],
  ["M7", 154.304, 73.0],
  ["M7", 165.104, 13.0],
  ["M7", 165.104, 33.0],
  ["M7", 165.104, 53.0],
  ["M7", 165.104, 73.0],
  ["M7", 175.904, 13.0],
  ["M7", 175.904, 33.0],
  ["M7", 175.904, 53.0],
  ["M7", 175.904, 73.0],
  ["M7", 186.704, 13.0],
  ["M7", 186.704, 33.0],
  ["M7", 186.704, 53.0],
  ["M7", 186.704, 73.0],
  ["M7", 197.504, 13.0],
  ["M7", 197.504, 33.0],
  ["M7", 197.504, 53.0],
  ["M7", 197.504, 73.0],
  ["M7", 208.304, 13.0],
  ["M7", 208.304, 33.0],
  ["M7", 208.304, 53.0],
  ["M7", 208.304, 73.0],
  ["M7", 219.104, 13.0],
  ["M7", 219.104, 33.0],
  ["M7", 219.104, 53.0],
  ["M7", 219.104, 73.0],
  ["M7", 229.904, 13.0],
  ["M7", 229.904, 33.0],
  ["M7", 229.904, 53.0],
  ["M7", 229.904, 73.0],
  ["M7", 240.704, 13.0],
  ["M7", 240.704, 33.0],
  ["M7", 240.704, 53.0],
  ["M7", 240.704, 73.0],
  ["M7", 251.504, 13.0],
  ["M7", 251.504, 33.0],
  ["M7", 251.504, 53.0],
  ["M7", 251.504, 73.0],
  ["M7", 262.304, 13.0],
  ["M7", 262.304, 33.0],
  ["M7", 262.304, 53.0],
  ["M7", 262.304, 73.0],
  ["M7", 273.104, 13.0],
  ["M7", 273.104, 33.0],
  ["M7", 273.104, 53.0],
  ["M7", 273.104, 73.0],
  ["M7", 283.904, 13.0],
  ["M7", 283.904, 33.0],
  ["M7", 283.904, 53.0],
  ["M7", 283.904, 73.0],
  ["M7", 294.704, 13.0],
  ["M7", 294.704, 33.0],
  ["M7", 294.704, 53.0],
  ["M7", 294.704, 73.0],
  ["M7", 305.504, 13.0],
  ["M7", 305.504, 33.0],
  ["M7", 305.504, 53.0],
  ["M7", 305.504, 73.0],
  ["M7", 316.304, 13.0],
  ["M7", 316.304, 33.0],
  ["M7", 316.304, 53.0],
  ["M7", 316.304, 73.0],
  ["M7", 327.104, 13.0],
  ["M7", 327.104, 33.0],
  ["M7", 327.104, 53.0],
  ["M7", 327.104, 73.0],
  ["M7", 337.904, 13.0],
  ["M7", 337.904, 33.0],
  ["M7", 337.904, 53.0],
  ["M7", 337.904, 73.0],
  ["M7", 348.704, 13.0],
  ["M7", 348.704, 33.0],
  ["M7", 348.704, 53.0],
  ["M7", 348.704, 73.0],
  ["M7", 359.504, 13.0],
  ["M7", 359.504, 33.0],
  ["M7", 359.504, 53.0],
  ["M7", 359.504, 73.0],
  ["M7", 370.304, 13.0],
  ["M7", 370.304, 33.0],
  ["M7", 370.304, 53.0],
  ["M7", 370.304, 73.0],
  ["M7", 381.104, 13.0],
  ["M7", 381.104, 33.0],
  ["M7", 381.104, 53.0],
  ["M7", 381.104, 73.0],
  ["M7", 391.904, 13.0],
  ["M7", 391.904, 33.0],
  ["M7", 391.904, 53.0],
  ["M7", 391.904, 73.0],
  ["M7", 402.704, 13.0],
  ["M7", 402.704, 33.0],
  ["M7", 402.704, 53.0],
  ["M7", 402.704, 73.0],
  ["M7", 413.504, 13.0],
  ["M7", 413.504, 33.0],
  ["M7", 413.504, 53.0],
  ["M7", 413.504, 73.0],
]
sources.VSS = [
  ["M7", 2.080, 13.0],
  ["M7", 2.080, 33.0],
  ["M7", 2.080, 53.0],
  ["M7", 2.080, 73.0],
  ["M7", 12.880, 13.0],
  ["M7", 12.880, 33.0],
  ["M7", 12.880, 53.0],
  ["M7", 12.880, 73.0],
  ["M7", 23.680, 13.0],
  ["M7", 23.680, 33.0],
  ["M7", 23.680, 53.0],
  ["M7", 23.680, 73.0],
  ["M7", 34.480, 13.0],
  ["M7", 34.480, 33.0],
  ["M7", 34.480, 53.0],
  ["M7", 34.480, 73.0],
  ["M7", 45.280, 13.0],
  ["M7", 45.280, 33.0],
  ["M7", 45.280, 53.0],
  ["M7", 45.280, 73.0],
  ["M7", 56.080, 13.0],
  ["M7", 56.080, 33.0],
  ["M7", 56.080, 53.0],
  ["M7", 56.080, 73.0],
  ["M7", 66.880, 13.0],
  ["M7", 66.880, 33.0],
  ["M7", 66.880, 53.0],
  ["M7", 66.880, 73.0],
  ["M7", 77.680, 13.0],
  ["M7", 77.680, 33.0],
  ["M7", 77.680, 53.0],
  ["M7", 77.680, 73.0],
  ["M7", 88.480, 13.0],
  ["M7", 88.480, 33.0],
  ["M7", 88.480, 53.0],
  ["M7", 88.480, 73.0],
  ["M7", 99.280, 13.0],
  ["M7", 99.280, 33.0],
  ["M7", 99.280, 53.0],
  ["M7", 99.280, 73.0],
  ["M7", 110.080, 13.0],
  ["M7", 110.080, 33.0],
  ["M7", 110.080, 53.0],
  ["M7", 110.080, 73.0],
  ["M7", 120.880, 13.0],
  ["M7", 120.880, 33.0],
  ["M7", 120.880, 53.0],
  ["M7", 120.880, 73.0],
  ["M7", 131.680, 13.0],
  ["M7", 131.680, 33.0],
  ["M7", 131.680, 53.0],
  ["M7", 131.680, 73.0],
  ["M7", 142.480, 13.0],
  ["M7", 142.480, 33.0],
  ["M7", 142.480, 53.0],
  ["M7", 142.480, 73.0],
  ["M7", 153.280, 13.0],
  ["M7", 153.280, 33.0],
  ["M7", 153.280, 53.0],
  ["M7", 153.280, 73.0],
  ["M7", 164.080, 13.0],
  ["M7", 164.080, 33.0],
  ["M7", 164.080, 53.0],
  ["M7", 164.080, 73.0],
  ["M7", 174.880, 13.0],
  ["M7", 174.880, 33.0],
  ["M7", 174.880, 53.0],
  ["M7", 174.880, 73.0],
  ["M7", 185.680, 13.0],
  ["M7", 185.680, 33.0],
  ["M7", 185.680, 53.0],
  ["M7", 185.680, 73.0],
  ["M7", 196.480, 13.0],
  ["M7", 196.480, 33.0],
  ["M7", 196.480, 53.0],
  ["M7", 196.480, 73.0],
  ["M7", 207.280, 13.0],
  ["M7", 207.280, 33.0],
  ["M7", 207.280, 53.0],
  ["M7", 207.280, 73.0],
  ["M7", 218.080, 13.0],
  ["M7", 218.080, 33.0],
  ["M7", 218.080, 53.0],
  ["M7", 218.080, 73.0],
  ["M7", 228.880, 13.0],
  ["M7", 228.880, 33.0],
  ["M7", 228.880, 53.0],
  ["M7", 228.880, 73.0],
  ["M7", 239.680, 13.0],
  ["M7", 239.680, 33.0],
  ["M7", 239.680, 53.0],
  ["M7", 239.680, 73.0],
  ["M7", 250.480, 13.0],
  ["M7", 250.480, 33.0],
  ["M7", 250.480, 53.0],
  ["M7", 250.480, 73.0],
  ["M7", 261.280, 13.0],
  ["M7", 261.280, 33.0],
  ["M7", 261.280, 53.0],
  ["M7", 261.280, 73.0],
  ["M7", 272.080, 13.0],
  ["M7", 272.080, 33.0],
  ["M7", 272.080, 53.0],
  ["M7", 272.080, 73.0],
  ["M7", 282.880, 13.0],
  ["M7", 282.880, 33.0],
  ["M7", 282.880, 53.0],
  ["M7", 282.880, 73.0],
  ["M7", 293.680, 13.0],
  ["M7", 293.680, 33.0],
  ["M7", 293.680, 53.0],
  ["M7", 293.680, 73.0],
  ["M7", 304.480, 13.0],
  ["M7", 304.480, 33.0],
  ["M7", 304.480, 53.0],
  ["M7", 304.480, 73.0],
  ["M7", 315.280, 13.0],
  ["M7", 315.280, 33.0],
  ["M7", 315.280, 53.0],
  ["M7", 315.280, 73.0],
  ["M7", 326.080, 13.0],
  ["M7", 326.080, 33.0],
  ["M7", 326.080, 53.0],
  ["M7", 326.080, 73.0],
  ["M7", 336.880, 13.0],
  ["M7", 336.880, 33.0],
  ["M7", 336.880, 53.0],
  ["M7", 336.880, 73.0],
  ["M7", 347.680, 13.0],
  ["M7", 347.680, 33.0],
  ["M7", 347.680, 53.0],
  ["M7", 347.680, 73.0],
  ["M7", 358.480, 13.0],
  ["M7", 358.480, 33.0],
  ["M7", 358.480, 53.0],
  ["M7", 358.480, 73.0],
  ["M7", 369.280, 13.0],
  ["M7", 369.280, 33.0],
  ["M7", 369.280, 53.0],
  ["M7", 369.280, 73.0],
  ["M7", 380.080, 13.0],
  ["M7", 380.080, 33.0],
  ["M7", 380.080, 53.0],
  ["M7", 380.080, 73.0],
  ["M7", 390.880, 13.0],
  ["M7", 390.880, 33.0],
  ["M7", 390.880, 53.0],
  ["M7", 390.880, 73.0],
  ["M7", 401.680, 13.0],
  ["M7", 401.680, 33.0],
  ["M7", 401.680, 53.0],
  ["M7", 401.680, 73.0],
  ["M7", 412.480, 13.0],
  ["M7", 412.480, 33.0],
  ["M7", 412.480, 53.0],
  ["M7", 412.480, 73.0],
]
