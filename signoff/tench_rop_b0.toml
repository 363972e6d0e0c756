# Stepping B0: the metal-only change on A0's signed-off layout
include = ["signoff/tench_rop.limits.toml", "signoff/tench_rop.common.toml", "signoff/tench_rop.modes.toml"]
name = "tench_rop-b0"
design = "build/b0/source/design_signoff.json"

# The synthesized netlist is that of the patched RTL; the layout is A0's
# with spare cells rewired.
[files]
synth = "build/b0/synth/tench_rop.v"
def = "build/b0/layout/final.def"
gds = "build/b0/layout/tench_rop.gds"

# Placement, every cell, the pins, the outline and the clock tree stay as
# in A0, and so do the base layers and M1.
[frozen]
start = "build/layout/final.def"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["M1"]
# The nets that hold M1 shapes or V1 cuts found in only one of the A0 and
# B0 DEFs, as scripts/m1_changes.py lists them: 47 of the 49 nets that
# eco/b0.tcl routes again (its nets_rerouted.txt); the others kept their
# cuts. Each new connection to a spare's or a kept buffer's pin needs a V1
# cut, whose M1 enclosure lies inside the cell's M1 pin. The M1 mask itself
# is unchanged, which the XOR of every layer through M1 shows (make b0-xor).
except = [
  "_009061_",
  "_009064_",
  "_011977_",
  "_011978_",
  "_011979_",
  "_021383_",
  "_021384_",
  "_021392_",
  "_021393_",
  "_021395_",
  "_021611_",
  "_021612_",
  "_021613_",
  "_023302_",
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
  "net1767",
  "net3478",
  "net4464",
  "net5910",
  "net8689",
  "spare_133_low",
  "spare_139_low",
  "spare_146_low",
  "spare_146_sdfhx1_scan",
  "spare_165_low",
  "spare_187_low",
  "spare_188_low",
  "spare_189_low",
  "u_tile_store.g_bank_port\\[0\\].u_write_waiting.out",
  "u_tile_store.g_bank_port\\[1\\].u_write_waiting.out",
  "u_tile_store.g_bank_port\\[2\\].u_write_waiting.out"
]
reason = "V1 cuts added or removed on the rewired connections, whose M1 enclosures lie inside the cells' M1 pins; the XOR of the A0 and B0 layouts is empty on every layer through M1"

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

# RTL-only checks of the clock gates, which reach into the design's
# hierarchy and so cannot run on a netlist
[[extra_bench]]
top = "tench_tb"
files = [
  "build/b0/source/tb/macros/tench_sram_model.sv",
  "build/b0/source/tb/macros/fakeram_256x128.sv",
  "build/b0/source/tb/macros/fakeram_256x64.sv",
  "build/b0/source/tb/macros/fakeram7_128x64.sv",
  "build/b0/source/tb/macros/fakeram7_64x256.sv",
  "build/b0/source/tb/macros/BUFx2_ASAP7_75t_R.sv",
  "build/b0/source/tb/macros/ICGx1_ASAP7_75t_R.sv",
  "build/b0/source/tb/macros/INVx1_ASAP7_75t_R.sv",
  "build/b0/source/tb/macros/AO22x1_ASAP7_75t_R.sv",
  "build/b0/source/model/tench_model_pkg.sv",
  "build/b0/source/tb/tench_tb_pkg.sv",
  "build/b0/source/tb/tench_scoreboard_pkg.sv",
  "build/b0/source/tb/tench_frag_driver.sv",
  "build/b0/source/tb/tench_axil_master.sv",
  "build/b0/source/tb/tench_axi_slave.sv",
  "build/b0/source/tb/tench_tb.sv",
  "build/b0/source/tb/tench_upscaler_clock_check.sv",
  "build/b0/source/tb/tench_clock_gate_check.sv"
]
inc = ["build/b0/source/tb"]
plusargs = ["+test=errors +seed=14"]
