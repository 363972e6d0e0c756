{
  "top": "tench_rop",
  "files": [
    "rtl/tench_clock_gate.sv",
    "rtl/tench_keep_buffer.sv",
    "rtl/tench_reset_sync.sv",
    "rtl/tench_clock_bypass.sv",
    "rtl/tench_clock_reset.sv",
    "rtl/tench_sram_256x128.sv",
    "rtl/tench_sram_256x64.sv",
    "rtl/tench_sram_128x64.sv",
    "rtl/tench_sram_64x256.sv",
    "rtl/tench_input_queue.sv",
    "rtl/tench_lookup.sv",
    "rtl/tench_map_store.sv",
    "rtl/tench_frame_ctrl.sv",
    "rtl/tench_axil_regs.sv",
    "rtl/tench_tile_flags.sv",
    "rtl/tench_tile_write_buffer.sv",
    "rtl/tench_blend_lane.sv",
    "rtl/tench_tile_store.sv",
    "rtl/tench_border_store.sv",
    "rtl/tench_upscale_window.sv",
    "rtl/tench_upscale_lane.sv",
    "rtl/tench_upscaler.sv",
    "rtl/tench_compressor.sv",
    "rtl/tench_packer.sv",
    "rtl/tench_output_staging.sv",
    "rtl/tench_axi_writer.sv",
    "rtl/tench_rop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tench_tb",
    "files": [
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
      "tb/tench_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_word +seed=2",
      "+test=seams +seed=3",
      "+test=swap +seed=4",
      "+test=backpressure +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=40 +verilator+rand+reset+2 +verilator+seed+40",
      "+test=errors +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=wide +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tench_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
