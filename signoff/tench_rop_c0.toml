# Stepping C0: the metal-only change on B0's signed-off layout
include = ["signoff/tench_rop.limits.toml", "signoff/tench_rop.common.toml", "signoff/tench_rop.modes.toml"]
name = "tench_rop-c0"
design = "build/c0/source/design_signoff.json"

# The synthesized netlist is that of the RTL patched by B0 and C0; the
# layout is B0's with more spare cells rewired.
[files]
synth = "build/c0/synth/tench_rop.v"
def = "build/c0/layout/final.def"
gds = "build/c0/layout/tench_rop.gds"

# Placement, every cell, the pins, the outline and the clock tree stay as
# in A0, and so do the base layers and M1.
[frozen]
start = "build/layout/final.def"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["M1"]
# The nets that hold M1 shapes or V1 cuts found in only one of the A0 and
# C0 DEFs, as scripts/m1_changes.py lists them: the connections that B0 and
# C0 rewired, and nets that the router moved a cut of beside them. Each new
# connection to a spare's pin or to a rewired load needs a V1 cut, whose M1
# enclosure lies inside the cell's M1 pin. The M1 mask itself is unchanged,
# which the XOR of every layer through M1 shows (make c0-xor).
except = [
  "_000130_",
  "_000131_",
  "_000132_",
  "_000134_",
  "_000135_",
  "_000136_",
  "_000140_",
  "_000141_",
  "_000142_",
  "_000143_",
  "_000144_",
  "_000145_",
  "_000146_",
  "_000148_",
  "_000149_",
  "_000150_",
  "_000151_",
  "_000153_",
  "_000154_",
  "_000155_",
  "_000156_",
  "_000157_",
  "_000158_",
  "_000161_",
  "_000170_",
  "_000173_",
  "_000174_",
  "_000175_",
  "_000176_",
  "_000177_",
  "_000178_",
  "_000179_",
  "_000181_",
  "_000182_",
  "_000183_",
  "_000184_",
  "_000185_",
  "_009061_",
  "_009064_",
  "_011977_",
  "_011978_",
  "_011979_",
  "_012172_",
  "_012173_",
  "_021383_",
  "_021384_",
  "_021392_",
  "_021393_",
  "_021395_",
  "_021611_",
  "_021612_",
  "_021613_",
  "_022942_",
  "_022948_",
  "_023302_",
  "_023886_",
  "_024149_",
  "_063065_",
  "b0_accept",
  "b0_enable_0",
  "b0_enable_1",
  "b0_enable_2",
  "b0_enable_3",
  "b0_queue_high",
  "b0_seam_flag",
  "b0_seam_flag_next",
  "b0_seam_full_rate",
  "b0_seam_left_up",
  "b0_seam_no_side",
  "b0_seam_none",
  "b0_seam_right_down",
  "b0_seam_side_active",
  "b0_write_conflict_01",
  "b0_write_conflict_23",
  "c0_bresp_and_12_10",
  "c0_bresp_and_13_11",
  "c0_bresp_and_15_14",
  "c0_bresp_and_3_2",
  "c0_bresp_and_5_4",
  "c0_bresp_and_7_6",
  "c0_bresp_and_9_8",
  "c0_bresp_enable_low",
  "c0_bresp_enable_value",
  "c0_bresp_half_1",
  "c0_bresp_half_2",
  "c0_bresp_high",
  "c0_bresp_quarter_1",
  "c0_bresp_quarter_2",
  "c0_bresp_quarter_3",
  "c0_bresp_quarter_4",
  "c0_bresp_upper_1",
  "c0_drop_and_11_10",
  "c0_drop_and_14_12",
  "c0_drop_and_15_13",
  "c0_drop_and_2_1",
  "c0_drop_and_4_3",
  "c0_drop_and_6_5",
  "c0_drop_and_9_7",
  "c0_drop_enable_low",
  "c0_drop_enable_value",
  "c0_drop_half_1",
  "c0_drop_half_2",
  "c0_drop_high",
  "c0_drop_quarter_1",
  "c0_drop_quarter_2",
  "c0_drop_quarter_3",
  "c0_drop_quarter_4",
  "c0_drop_upper_1",
  "c0_error_and_10_9",
  "c0_error_and_12_11",
  "c0_error_and_15_13",
  "c0_error_and_2_1",
  "c0_error_and_4_3",
  "c0_error_and_6_5",
  "c0_error_and_8_7",
  "c0_error_enable_low",
  "c0_error_enable_value",
  "c0_error_half_1",
  "c0_error_half_2",
  "c0_error_high",
  "c0_error_quarter_1",
  "c0_error_quarter_2",
  "c0_error_quarter_3",
  "c0_error_quarter_4",
  "c0_error_upper_1",
  "net1185",
  "net1767",
  "net3478",
  "net4464",
  "net5910",
  "net8689",
  "spare_107_low",
  "spare_108_low",
  "spare_109_low",
  "spare_110_low",
  "spare_125_low",
  "spare_126_low",
  "spare_131_low",
  "spare_131_sdfhx1_scan",
  "spare_132_low",
  "spare_133_low",
  "spare_137_low",
  "spare_137_sdfhx1_scan",
  "spare_138_low",
  "spare_139_low",
  "spare_141_low",
  "spare_142_low",
  "spare_143_low",
  "spare_146_low",
  "spare_146_sdfhx1_scan",
  "spare_165_low",
  "spare_166_low",
  "spare_169_low",
  "spare_170_low",
  "spare_180_low",
  "spare_180_sdfhx1_scan",
  "spare_187_low",
  "spare_188_low",
  "spare_189_low",
  "u_tile_store.g_bank_port\\[0\\].u_write_waiting.out",
  "u_tile_store.g_bank_port\\[1\\].u_write_waiting.out",
  "u_tile_store.g_bank_port\\[2\\].u_write_waiting.out"
]
reason = "V1 cuts added or removed on the connections that B0 and C0 rewired and beside them, whose M1 enclosures lie inside the cells' M1 pins; the XOR of the A0 and C0 layouts is empty on every layer through M1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# RTL-only runs: the clock-gate checks, which reach into the design's
# hierarchy, and the counter test's long form (FRAME_COUNT across its wrap,
# BRESP_COUNT past 0xFFFF, about a million cycles), too long for netlists
[[extra_bench]]
top = "tench_tb"
files = [
  "build/c0/source/tb/macros/tench_sram_model.sv",
  "build/c0/source/tb/macros/fakeram_256x128.sv",
  "build/c0/source/tb/macros/fakeram_256x64.sv",
  "build/c0/source/tb/macros/fakeram7_128x64.sv",
  "build/c0/source/tb/macros/fakeram7_64x256.sv",
  "build/c0/source/tb/macros/BUFx2_ASAP7_75t_R.sv",
  "build/c0/source/tb/macros/ICGx1_ASAP7_75t_R.sv",
  "build/c0/source/tb/macros/INVx1_ASAP7_75t_R.sv",
  "build/c0/source/tb/macros/AO22x1_ASAP7_75t_R.sv",
  "build/c0/source/model/tench_model_pkg.sv",
  "build/c0/source/tb/tench_tb_pkg.sv",
  "build/c0/source/tb/tench_scoreboard_pkg.sv",
  "build/c0/source/tb/tench_frag_driver.sv",
  "build/c0/source/tb/tench_axil_master.sv",
  "build/c0/source/tb/tench_axi_slave.sv",
  "build/c0/source/tb/tench_tb.sv",
  "build/c0/source/tb/tench_upscaler_clock_check.sv",
  "build/c0/source/tb/tench_clock_gate_check.sv"
]
inc = ["build/c0/source/tb"]
plusargs = ["+test=errors +seed=14", "+test=c0_counters +seed=13 +counters=long"]
