# The derivative for a square slot: the 1.06 GHz grade with C0's function,
# on a new floorplan in a square of the row slot's area
include = ["signoff/tench_rop_square.limits.toml", "signoff/tench_rop.common.toml", "signoff/tench_rop.modes.toml"]
name = "tench_rop_square"
design = "build/square/c0/source/design_signoff.json"

# Its RTL and bench are the copies that B0's and C0's patches make.
[files]
synth = "build/square/synth/tench_rop.v"
def = "build/square/layout/final.def"
gds = "build/square/layout/tench_rop.gds"

# RTL-only runs: the clock-gate checks, which reach into the design's
# hierarchy, and the counter test's long form (FRAME_COUNT across its wrap,
# BRESP_COUNT past 0xFFFF, about a million cycles), too long for netlists
[[extra_bench]]
top = "tench_tb"
files = [
  "build/square/c0/source/tb/macros/tench_sram_model.sv",
  "build/square/c0/source/tb/macros/fakeram_256x128.sv",
  "build/square/c0/source/tb/macros/fakeram_256x64.sv",
  "build/square/c0/source/tb/macros/fakeram7_128x64.sv",
  "build/square/c0/source/tb/macros/fakeram7_64x256.sv",
  "build/square/c0/source/tb/macros/BUFx2_ASAP7_75t_R.sv",
  "build/square/c0/source/tb/macros/ICGx1_ASAP7_75t_R.sv",
  "build/square/c0/source/tb/macros/INVx1_ASAP7_75t_R.sv",
  "build/square/c0/source/tb/macros/AO22x1_ASAP7_75t_R.sv",
  "build/square/c0/source/model/tench_model_pkg.sv",
  "build/square/c0/source/tb/tench_tb_pkg.sv",
  "build/square/c0/source/tb/tench_scoreboard_pkg.sv",
  "build/square/c0/source/tb/tench_frag_driver.sv",
  "build/square/c0/source/tb/tench_axil_master.sv",
  "build/square/c0/source/tb/tench_axi_slave.sv",
  "build/square/c0/source/tb/tench_tb.sv",
  "build/square/c0/source/tb/tench_upscaler_clock_check.sv",
  "build/square/c0/source/tb/tench_clock_gate_check.sv"
]
inc = ["build/square/c0/source/tb"]
plusargs = ["+test=errors +seed=14", "+test=c0_counters +seed=13 +counters=long"]
