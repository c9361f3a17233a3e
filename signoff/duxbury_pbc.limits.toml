kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 instances

[timing]
max_slew_ns = 0.080
max_fanout = 24

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# north edge, culler streams
[[timing.port]]
name = ["vtx_*", "tri_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
load_ff = 4.0

# south edge, fabric write port
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 8.0

# west edge, register port and scan
[[timing.port]]
name = ["s_axil_*", "irq", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
load_ff = 8.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 40

# m8 and m9 carry the top's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# sram power for ir
[power.macro_mw]
fakeram7_128x64 = 3.0
fakeram7_256x32 = 2.0
fakeram7_256x34 = 2.0

# throughput, from the sustained workload
[[goal]]
figure = "bench_strip_cycles_per_triangle"
max = 1.0

[[goal]]
figure = "bench_restart_cycles_per_triangle"
max = 3.0

# extra cycles a restart inside a strip at the full rate: the worst of restarts at a fixed period,
# two restarts in one block followed by blocks without, and restarts at random
[[goal]]
figure = "bench_strip_restart_extra_cycles"
max = 2.0

# outline fixed at rtl freeze: 52% starting utilization, 5:1, die 418.824 x 85.860 um
[[goal]]
figure = "die_area_um2"
max = 35961
