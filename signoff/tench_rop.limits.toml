# Tench-ROP limits, from the specification

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
# the block's share of the 3% from the bumps; the chip's grid takes the rest
ir_drop_pct = 2.3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[timing]
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = ["clk_lite"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, fragment stream
[[timing.port]]
name = ["frag_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# southwest corner, divider phase from the backend clock controller
[[timing.port]]
name = ["lite_phase"]
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

# east edge, AXI4 write master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# north edge, AXI4-Lite on the divided clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# south edge, scan ports outside test
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# clock and resets
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_quads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_evict_lane_rate"
min = 1.0

# outline frozen at RTL freeze: 52% starting utilization in a 1.6:1 rectangle,
# die 262.656 x 164.160 um
[[goal]]
figure = "die_area_um2"
max = 43118
