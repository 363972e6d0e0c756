include = ["signoff/tench_rop.limits.toml", "signoff/tench_rop.common.toml", "signoff/tench_rop.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/tench_rop.v"
def = "build/layout/final.def"
gds = "build/layout/tench_rop.gds"

# RTL-only checks of the clock gates, which reach into the design's
# hierarchy and so cannot run on a netlist
[[extra_bench]]
top = "tench_tb"
files = [
  "tb/macros/tench_sram_model.sv",
  "tb/macros/fakeram_256x128.sv",
  "tb/macros/fakeram_256x64.sv",
  "tb/macros/fakeram7_128x64.sv",
  "tb/macros/fakeram7_64x256.sv",
  "tb/macros/BUFx2_ASAP7_75t_R.sv",
  "tb/macros/ICGx1_ASAP7_75t_R.sv",
  "tb/macros/INVx1_ASAP7_75t_R.sv",
  "tb/macros/AO22x1_ASAP7_75t_R.sv",
  "model/tench_model_pkg.sv",
  "tb/tench_tb_pkg.sv",
  "tb/tench_scoreboard_pkg.sv",
  "tb/tench_frag_driver.sv",
  "tb/tench_axil_master.sv",
  "tb/tench_axi_slave.sv",
  "tb/tench_tb.sv",
  "tb/tench_upscaler_clock_check.sv",
  "tb/tench_clock_gate_check.sv"
]
plusargs = ["+test=errors +seed=14"]
