# Stepping B0: the metal-only change on A0's signed-off layout
include = "signoff/tench_rop.common.toml"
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

# RTL-only check of the upscaler's clock gates, which reaches into the
# design's hierarchy and so cannot run on a netlist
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
  "build/b0/source/tb/tench_upscaler_clock_check.sv"
]
inc = ["build/b0/source/tb"]
plusargs = ["+test=errors +seed=14"]
