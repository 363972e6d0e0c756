// Tench-ROP top-level testbench
`timescale 1ns/1ps

module tench_tb;

  // The block is instantiated with its own default lane count, which this
  // constant must equal, since the eviction figure divides by it.
  localparam int UPSCALE_LANES = 2;

  import tench_model_pkg::*;
  import tench_tb_pkg::*;
  import tench_scoreboard_pkg::*;

  localparam realtime DRIVE = 0.2ns;

  // eviction time of one region, with some margin, for the time limits
  localparam int REGION_CYCLES = 4096 / UPSCALE_LANES + 100;

  // clocks and resets
  logic clk = 0;
  logic clk_lite = 0;
  logic lite_phase = 0;
  logic rst_n = 0;
  logic s_axil_aresetn = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // fragment stream
  wire          frag_valid;
  wire          frag_ready;
  wire  [1:0]   frag_cmd;
  wire  [4:0]   frag_region_x;
  wire  [4:0]   frag_region_y;
  wire  [4:0]   frag_quad_x;
  wire  [4:0]   frag_quad_y;
  wire  [3:0]   frag_mask;
  wire  [127:0] frag_color;

  // AXI4 write master
  wire          m_axi_awvalid;
  wire          m_axi_awready;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_wvalid;
  wire          m_axi_wready;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_bvalid;
  wire          m_axi_bready;
  wire  [1:0]   m_axi_bresp;

  // AXI4-Lite slave
  wire          s_axil_awvalid;
  wire          s_axil_awready;
  wire  [11:0]  s_axil_awaddr;
  wire          s_axil_wvalid;
  wire          s_axil_wready;
  wire  [31:0]  s_axil_wdata;
  wire  [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  wire          s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_arvalid;
  wire          s_axil_arready;
  wire  [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  wire          s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  tench_rop dut (
    .clk            (clk),
    .lite_phase     (lite_phase),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_cmd       (frag_cmd),
    .frag_region_x  (frag_region_x),
    .frag_region_y  (frag_region_y),
    .frag_quad_x    (frag_quad_x),
    .frag_quad_y    (frag_quad_y),
    .frag_mask      (frag_mask),
    .frag_color     (frag_color),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  tench_frag_driver u_frag (
    .clk           (clk),
    .rst_n         (rst_n),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_cmd      (frag_cmd),
    .frag_region_x (frag_region_x),
    .frag_region_y (frag_region_y),
    .frag_quad_x   (frag_quad_x),
    .frag_quad_y   (frag_quad_y),
    .frag_mask     (frag_mask),
    .frag_color    (frag_color)
  );

  tench_axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bresp   (m_axi_bresp)
  );

  tench_axil_master u_lite (
    .clk_lite (clk_lite),
    .aresetn  (s_axil_aresetn),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .awaddr   (s_axil_awaddr),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .bresp    (s_axil_bresp),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .araddr   (s_axil_araddr),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp)
  );

  // ---------------------------------------------------------------
  // Clock, clk_lite and lite_phase

  real    period_ns = 0.943;
  int     lite_start = 0;
  longint watchdog_cycles = 200 * REGION_CYCLES;

  // clk_lite rises with every other rising edge of clk, and lite_phase is
  // high in the clk cycle before each of those edges.
  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    lite_start = int'(seed % 2);
    void'($value$plusargs("lite_start=%d", lite_start));
    high_time = period_ns * 0.5ns;
    low_time = period_ns * 1ns - high_time;
    clk = 0;
    clk_lite = 1'(lite_start);
    lite_phase = ~clk_lite;
    forever begin
      #(low_time);
      cycle++;
      clk = 1;
      clk_lite = ~clk_lite;
      #(DRIVE);
      lite_phase = ~clk_lite;
      #(high_time - DRIVE);
      clk = 0;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------
  // Reset windows and ports under reset

  int core_low_run = 0;
  int core_high_run = 100;
  int lite_low_run = 0;
  int lite_high_run = 100;
  bit lite_edge;

  always @(posedge clk) begin
    lite_edge = clk_lite;
    if (!rst_n) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      core_high_run++;
      if (core_high_run > 2)
        core_low_run = 0;
    end
    core_in_reset = !rst_n || core_high_run <= 4;

    // The pin is low for at least four clk cycles, and the reset holds from
    // two cycles after it falls (sampled at a run of three) to two after it rises.
    if ((!rst_n && core_low_run >= 3) || (rst_n && core_low_run >= 4 && core_high_run <= 2)) begin
      if (frag_ready !== 1'b0)
        fail("frag_ready is not low while the core domain is in reset");
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        fail("an AXI4 valid is not low while the core domain is in reset");
      if (m_axi_bready !== 1'b0)
        fail("m_axi_bready is not low while the core domain is in reset");
      if (lite_edge && (core_low_run >= 5 || core_high_run == 2))
        check_lite_readies_low();
    end
  end

  // The divider is in phase two clk cycles after the first lite_phase pulse,
  // so clk_lite cycles of the block count from cycle 5.
  always @(posedge clk_lite) begin
    if (!s_axil_aresetn && cycle < 5) begin
      lite_low_run = 0;
    end else if (!s_axil_aresetn) begin
      lite_low_run++;
      lite_high_run = 0;
    end else begin
      lite_high_run++;
      if (lite_high_run > 2)
        lite_low_run = 0;
    end
    lite_in_reset = !s_axil_aresetn || lite_high_run <= 2;
    if ((!s_axil_aresetn && lite_low_run >= 3) || (s_axil_aresetn && lite_low_run >= 4 && lite_high_run <= 2))
      check_lite_quiet("the AXI4-Lite domain");
  end

  // A core reset holds the AXI4-Lite readies low but keeps an offered
  // response offered.
  function automatic void check_lite_readies_low();
    if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
      fail($sformatf("an AXI4-Lite ready is not low while the core domain is in reset (awready %b wready %b arready %b)",
                     s_axil_awready, s_axil_wready, s_axil_arready));
  endfunction

  function automatic void check_lite_quiet(string domain);
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
      fail($sformatf("an AXI4-Lite ready or valid is not low while %s is in reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                     domain, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  endfunction

  // AXI4-Lite outputs change only at rising edges of clk_lite as the
  // testbench derives it from lite_phase.
  logic [38:0] lite_outputs;
  logic [38:0] lite_outputs_before;
  bit          phase_check = 0;
  longint      phase_checks = 0;

  always @(posedge clk) begin
    lite_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                    s_axil_rvalid, s_axil_rdata, s_axil_rresp};
    if (phase_check && clk_lite && !core_in_reset && core_high_run > 6) begin
      phase_checks++;
      if (lite_outputs !== lite_outputs_before)
        fail($sformatf("AXI4-Lite outputs changed at a clk edge between clk_lite edges: %010h then %010h",
                       lite_outputs_before, lite_outputs));
    end
    lite_outputs_before = lite_outputs;
  end

  // Every output comes from a register, so none may move while the inputs
  // change DRIVE after the edge. Control outputs are never unknown once both
  // resets have acted.
  wire [8:0] control_outputs = {frag_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, s_axil_awready,
                                s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
  wire [394:0] all_outputs = {scan_out, frag_ready, m_axi_awvalid, m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                               m_axi_awburst, m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bready,
                               s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                               s_axil_rvalid, s_axil_rdata, s_axil_rresp};
  logic [394:0] outputs_after_edge;
  bit            started = 0;

  always @(posedge clk) begin
    if (started && $isunknown(control_outputs))
      fail($sformatf("a control output is unknown: frag_ready, AW, W valids, bready, AXI4-Lite readies and valids = %b",
                     control_outputs));
    #(DRIVE / 2);
    outputs_after_edge = all_outputs;
    #(period_ns * 1ns - DRIVE);
    if (started && all_outputs !== outputs_after_edge)
      fail("an output changed inside a clk cycle, after the inputs moved: a path from an input to an output has no register");
  end

  // model reports
  int model_protocol_seen = 0;
  int model_arithmetic_seen = 0;

  always @(posedge clk) begin
    if (model != null && model.protocol_errors != model_protocol_seen) begin
      model_protocol_seen = model.protocol_errors;
      fail($sformatf("the model saw a transfer that the block must not accept: %s (model: swap pending %0d, active %0d, lookup map %0d, eviction map %0d)",
                     last_event, model.swap_pending, model.active, model.lookup_set.map_select, model.evict_set.map_select));
    end
    if (model != null && model.arithmetic_errors != model_arithmetic_seen) begin
      model_arithmetic_seen = model.arithmetic_errors;
      fail("the model reports an arithmetic fault");
    end
  end

  // ---------------------------------------------------------------
  // Reset and register helpers

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_on(int core_cycles, int lite_cycles);
    rst_n = 0;
    s_axil_aresetn = 0;
    model.lite_reset();
    model.core_reset();
    board.flush();
    fork
      begin
        clk_cycles(core_cycles);
        #(DRIVE);
        rst_n = 1;
      end
      begin
        clk_cycles(2 * lite_cycles + 2);
        @(posedge clk_lite);
        #(DRIVE);
        s_axil_aresetn = 1;
      end
    join
    @(posedge clk_lite);
    phase_check = 1;
    started = 1;
    $asserton;
  endtask

  // rst_n low for exactly the given number of clk cycles
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(DRIVE);
    rst_n = 0;
    core_fall_cycle = cycle;
    if (trace)
      $display("TRACE %0d rst_n falls for %0d cycles", cycle, cycles);
    model.core_reset();
    board.flush();
    clk_cycles(cycles);
    #(DRIVE);
    rst_n = 1;
    core_rise_cycle = cycle;
  endtask

  // s_axil_aresetn low for the given number of clk_lite cycles
  task automatic lite_reset_pulse(int cycles);
    @(posedge clk_lite);
    #(DRIVE);
    s_axil_aresetn = 0;
    if (trace)
      $display("TRACE %0d s_axil_aresetn falls for %0d clk_lite cycles", cycle, cycles);
    model.lite_reset();
    clk_cycles(2 * cycles);
    #(DRIVE);
    s_axil_aresetn = 1;
  endtask

  task automatic both_reset_pulse(int core_cycles, int lite_cycles);
    @(posedge clk_lite);
    #(DRIVE);
    rst_n = 0;
    s_axil_aresetn = 0;
    core_fall_cycle = cycle;
    model.lite_reset();
    model.core_reset();
    board.flush();
    fork
      begin
        clk_cycles(core_cycles);
        #(DRIVE);
        rst_n = 1;
        core_rise_cycle = cycle;
      end
      begin
        clk_cycles(2 * lite_cycles);
        #(DRIVE);
        s_axil_aresetn = 1;
      end
    join
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    bit ok;
    u_lite.write(address, data, strobes, ok);
    if (!ok && s_axil_aresetn)
      fail($sformatf("AXI4-Lite write to %03h did not complete", address));
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data);
    bit ok;
    u_lite.read(address, data, ok);
    if (!ok && s_axil_aresetn)
      fail($sformatf("AXI4-Lite read of %03h did not complete", address));
  endtask

  task automatic check_read(logic [11:0] address, string what = "");
    logic [31:0] data;
    logic [31:0] want;
    lite_read(address, data);
    want = model.lite_read(address);
    checks++;
    if (data !== want)
      fail($sformatf("register %03h%s reads %08h, expected %08h", address, what, data, want));
  endtask

  // read a register with only some bits defined at this moment
  task automatic check_read_bits(logic [11:0] address, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] data;
    lite_read(address, data);
    checks++;
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, want, mask));
  endtask

  task automatic check_registers();
    logic [11:0] list[$] = '{REG_CTRL, REG_STATUS, REG_FRAME, REG_OUT_BASE_LO, REG_OUT_BASE_HI,
                             REG_META_BASE_LO, REG_META_BASE_HI, 12'h01C, REG_DROP_COUNT,
                             REG_ERROR_COUNT, REG_FRAME_COUNT, REG_BRESP_COUNT, 12'h030, 12'h7FC,
                             MAP_WINDOW, 12'hFFC};
    foreach (list[k])
      check_read(list[k], " at quiescence");
  endtask

  // the map words that the scene uses, then its settings
  task automatic program_scene(tench_scene scene, bit swap, bit write_map = 1);
    logic [63:0] word;
    for (int w = 0; w < 256; w++)
      if (write_map && scene.word_used(w)) begin
        word = scene.map_word(w);
        lite_write(MAP_WINDOW + 12'(8 * w), word[31:0]);
        lite_write(MAP_WINDOW + 12'(8 * w + 4), word[63:32]);
      end
    lite_write(REG_FRAME, {19'b0, 5'(scene.height - 1), 3'b0, 5'(scene.width - 1)});
    lite_write(REG_OUT_BASE_LO, scene.out_base[31:0]);
    lite_write(REG_OUT_BASE_HI, {24'b0, scene.out_base[39:32]});
    lite_write(REG_META_BASE_LO, scene.meta_base[31:0]);
    lite_write(REG_META_BASE_HI, {24'b0, scene.meta_base[39:32]});
    if (swap)
      request_swap();
  endtask

  // The request must reach the core before the frame end that is to take
  // it, so the caller queues that frame end only after this returns.
  task automatic request_swap();
    lite_write(REG_CTRL, 32'h1);
    clk_cycles(8);
  endtask

  // quads of every bin, each bin closed by a bin end
  task automatic send_scene(tench_scene scene, order_t order, int layers, int first_bin = 0, int last_bin = -1);
    frag_t items[$];
    if (last_bin < 0)
      last_bin = scene.bin_count - 1;
    for (int b = first_bin; b <= last_bin; b++) begin
      items.delete();
      for (int y = 0; y < scene.height; y++)
        for (int x = 0; x < scene.width; x++)
          if (scene.offset[y][x] >> 4 == b)
            scene.region_quads(x, y, order, layers, items);
      items.push_back(command(CMD_BIN_END));
      u_frag.push_all(items);
    end
  endtask

  task automatic frame_end();
    u_frag.push(command(CMD_FRAME_END));
  endtask

  // nothing left to send, to write or to answer
  task automatic wait_quiet(int limit = 40 * REGION_CYCLES);
    int waited;
    waited = 0;
    while (!(u_frag.idle() && board.left() == 0 && u_axi.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiescence after %0d cycles: %0d transfers to send, %0d writes expected, %0d AXI4 writes outstanding",
                       limit, u_frag.items.size(), board.left(), u_axi.outstanding));
        board.report_left(8);
        finish_run();
      end
    end
    clk_cycles(40);
  endtask

  task automatic finish_run();
    clk_cycles(4);
    if (board.left() != 0)
      board.report_left(8);
    $display("SUMMARY test=%s seed=%0d cycles=%0d quads=%0d transfers=%0d axi_writes=%0d beats=%0d max_outstanding=%0d bresp_errors=%0d lite_writes=%0d lite_reads=%0d checks=%0d phase_checks=%0d",
             test_name, seed, cycle, u_frag.quads_accepted, u_frag.accepted, u_axi.writes, u_axi.beats,
             u_axi.max_outstanding, u_axi.error_responses, u_lite.writes, u_lite.reads, checks, phase_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic end_checks(int limit = 40 * REGION_CYCLES);
    wait_quiet(limit);
    check_registers();
    if (u_frag.quads_accepted == 0 || u_axi.writes == 0)
      fail("the run sent no quad or saw no AXI4 write");
    if (u_axi.bvalid)
      fail("a B response is still waiting");
  endtask

  // ---------------------------------------------------------------
  // Stimulus helpers

  function automatic logic [31:0] random_color();
    logic [31:0] color;
    color = $urandom;
    case ($urandom % 4)
      0: color[31:24] = 8'hFF;
      1: color[31:24] = 8'h00;
      default: ;
    endcase
    return color;
  endfunction

  function automatic frag_t random_quad(int x, int y, int qx, int qy);
    frag_t item;
    item = command(CMD_QUAD);
    item.rx = 5'(x);
    item.ry = 5'(y);
    item.qx = 5'(qx);
    item.qy = 5'(qy);
    item.mask = chance(25) ? 4'hF : 4'($urandom);
    for (int c = 0; c < 4; c++)
      item.color[32*c +: 32] = random_color();
    return item;
  endfunction

  // quads of one region at quad positions that share a bank
  function automatic void same_bank_run(int x, int y, int half, int bank, int count, ref frag_t items[$]);
    int qx;
    int qy;
    for (int k = 0; k < count; k++) begin
      qy = random_range(0, half - 1);
      qx = (bank - 2 * qy) & 3;
      qx += 4 * random_range(0, half / 4 - 1);
      items.push_back(random_quad(x, y, qx, qy));
    end
  endfunction

  task automatic wait_frame_ends(longint count);
    while (u_frag.frame_ends < count)
      @(posedge clk);
  endtask

  task automatic wait_bin_ends(longint count);
    while (u_frag.bin_ends < count)
      @(posedge clk);
  endtask

  task automatic wait_quads(longint count);
    while (u_frag.quads_accepted < count && u_frag.items.size() > 0)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------
  // workload: throughput figures and the activity for power

  task automatic test_workload();
    tench_scene scene;
    frag_t items[$];
    frag_t second[$];
    real quads_per_cycle;
    real evict_lane_rate;
    longint span;

    scene = new(2, 2);
    scene.fill_rate(0);
    scene.rate[1][0] = 1;
    scene.rate[1][1] = 2;
    scene.content = CONTENT_SMOOTH;
    scene.content_seed = seed;
    scene.pack();
    power_on(6, 6);
    program_scene(scene, 1);

    // two raster passes over the full-rate region of bin 0, valid held high
    scene.region_quads(0, 0, ORDER_RASTER, 0, items);
    scene.content_seed = seed + 77;
    scene.region_quads(0, 0, ORDER_RASTER, 0, second);
    foreach (second[k]) begin
      for (int c = 0; c < 4; c++)
        second[k].color[32*c + 24 +: 8] = 8'($urandom);
      items.push_back(second[k]);
    end
    foreach (items[k])
      items[k].measure = 1;
    u_frag.start_measure();
    u_frag.push_all(items);
    u_frag.wait_idle();
    span = u_frag.measure_last - u_frag.measure_first + 1;
    quads_per_cycle = real'(u_frag.measured) / real'(span);
    $display("FIGURE quads_per_cycle %0.4f", quads_per_cycle);
    $display("NOTE %0d quads accepted in %0d cycles", u_frag.measured, span);
    if (u_frag.measured < 2000)
      fail("the throughput run has fewer than 2,000 quads");

    // whole bin evicted into a slave that never stalls
    clk_cycles(20);
    u_axi.start_measure();
    u_frag.push(command(CMD_BIN_END));
    wait_quiet();
    span = u_axi.last_beat_cycle - u_axi.first_beat_cycle + 1;
    evict_lane_rate = real'(4096 * scene.regions_in_bin(0)) / real'(UPSCALE_LANES * span);
    $display("FIGURE evict_lane_rate %0.4f", evict_lane_rate);
    $display("NOTE %0d W beats from cycle %0d to %0d", u_axi.measured_beats, u_axi.first_beat_cycle, u_axi.last_beat_cycle);

    // rest of the frame, blended in random order, then a second frame
    scene.content_seed = seed;
    send_scene(scene, ORDER_RANDOM, 1, 1);
    scene.content = CONTENT_NOISE;
    scene.out_base = 40'h31_0000_0000;
    program_scene(scene, 1);
    frame_end();
    u_frag.gap_percent = 10;
    send_scene(scene, ORDER_RASTER, 1);
    frame_end();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // same word and same pixel at every distance, bank patterns

  task automatic test_same_word();
    tench_scene scene;
    frag_t items[$];
    frag_t pool[$];
    int qx;
    int qy;
    real same_word_rate;

    scene = new(4, 1);
    scene.fill_rate(0);
    scene.content = CONTENT_NOISE;
    scene.content_seed = seed;
    scene.pack();
    power_on(5, 5);
    program_scene(scene, 1);

    // A run of quads to one word, with no eviction running, goes at one
    // quad every two cycles once the input queue has filled.
    qx = random_range(0, 31);
    qy = random_range(0, 31);
    for (int k = 0; k < 80; k++) begin
      items.push_back(random_quad(0, 0, qx, qy));
      items[$].measure = k >= 16;
    end
    u_frag.start_measure();
    u_frag.push_all(items);
    u_frag.wait_idle();
    same_word_rate = real'(u_frag.measured - 1) / real'(u_frag.measure_last - u_frag.measure_first);
    $display("FIGURE same_word_quads_per_cycle %0.3f", same_word_rate);
    if (same_word_rate < 0.49)
      fail($sformatf("a run of quads to one word went at %0.3f quads a cycle, expected one every two cycles", same_word_rate));
    items.delete();

    // bin 0: back-to-back runs, then every distance from 1 to 6
    scene.region_quads(0, 0, ORDER_RASTER, 0, items);
    for (int run = 0; run < 6; run++) begin
      qx = random_range(0, 31);
      qy = random_range(0, 31);
      repeat (random_range(2, 9))
        items.push_back(random_quad(0, 0, qx, qy));
    end
    for (int distance = 1; distance <= 6; distance++)
      for (int filler_bank = 0; filler_bank < 2; filler_bank++) begin
        qx = random_range(0, 31);
        qy = random_range(0, 31);
        for (int repeat_count = 0; repeat_count < 5; repeat_count++) begin
          items.push_back(random_quad(0, 0, qx, qy));
          if (filler_bank == 0)
            same_bank_run(0, 0, 32, (qx + 2 * qy) & 3, distance - 1, items);
          else
            for (int k = 1; k < distance; k++)
              items.push_back(random_quad(0, 0, (qx + k) & 31, qy));
        end
      end
    items.push_back(command(CMD_BIN_END));
    u_frag.push_all(items);

    // bin 1: interleaved words, one bank at a time, then column order
    items.delete();
    scene.region_quads(1, 0, ORDER_COLUMN, 0, items);
    for (int width = 2; width <= 4; width++) begin
      pool.delete();
      for (int k = 0; k < width; k++)
        pool.push_back(random_quad(1, 0, random_range(0, 31), random_range(0, 31)));
      for (int k = 0; k < 6 * width; k++) begin
        pool[k % width] = random_quad(1, 0, pool[k % width].qx, pool[k % width].qy);
        items.push_back(pool[k % width]);
      end
    end
    for (int bank = 0; bank < 4; bank++)
      same_bank_run(1, 0, 32, bank, 24, items);
    for (int k = 0; k < 64; k++)
      same_bank_run(1, 0, 32, k % 2 == 0 ? 0 : 2, 1, items);
    items.push_back(command(CMD_BIN_END));
    u_frag.push_all(items);

    // bin 2: a small pool of words at random distances, with gaps
    items.delete();
    scene.region_quads(2, 0, ORDER_RANDOM, 0, items);
    pool.delete();
    for (int k = 0; k < 6; k++)
      pool.push_back(random_quad(2, 0, random_range(0, 31), random_range(0, 31)));
    for (int k = 0; k < 500; k++) begin
      qx = random_range(0, 5);
      items.push_back(random_quad(2, 0, pool[qx].qx, pool[qx].qy));
      items[$].delay = chance(15) ? random_range(1, 4) : 0;
    end
    items.push_back(command(CMD_BIN_END));
    u_frag.push_all(items);

    // bin 3: the bin end right behind a run on the first word evicted
    items.delete();
    scene.region_quads(3, 0, ORDER_RANDOM, 1, items);
    repeat (4)
      items.push_back(random_quad(3, 0, 0, 0));
    items.push_back(command(CMD_BIN_END));
    items.push_back(command(CMD_FRAME_END));
    u_frag.push_all(items);
    write_buffer_fill();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // both write-buffer entries of one bank

  // The first bin after a frame end starts its reads only once the map
  // setup of its first region is read again, so quads of the next bin pass
  // the grant in between. Its first two reads take every bank in two
  // consecutive cycles. Each frame here puts two quads of the next bin on
  // bank 0 one lead quad later than the frame before, so that in one of
  // them both writes arrive during those reads and wait in the buffer.
  task automatic write_buffer_fill();
    tench_scene scene;
    frag_t items[$];

    scene = new(2, 1);
    scene.fill_rate(0);
    scene.content = CONTENT_NOISE;
    scene.content_seed = seed + 11;
    scene.out_base = 40'h0C_0000_0000;
    scene.meta_base = 40'h0D_0000_0000;
    scene.pack();
    program_scene(scene, 1);
    frame_end();
    for (int lead = 0; lead < 10; lead++) begin
      items.delete();
      items.push_back(random_quad(0, 0, 1, 31));
      items.push_back(random_quad(0, 0, 2, 30));
      items.push_back(command(CMD_BIN_END));
      for (int k = 0; k < lead; k++)
        items.push_back(random_quad(1, 0, 1 + k % 3 + 4 * (k / 3), 8));
      items.push_back(random_quad(1, 0, 0, 0));
      items.push_back(random_quad(1, 0, 4, 0));
      items.push_back(command(CMD_BIN_END));
      items.push_back(command(CMD_FRAME_END));
      u_frag.push_all(items);
    end
  endtask

  // ---------------------------------------------------------------
  // seams over every ordered pair of rates, and the mirrored image

  task automatic test_seams();
    tench_scene scene;
    int grid[4][4] = '{'{1, 1, 2, 2}, '{2, 0, 0, 1}, '{1, 0, 2, 1}, '{2, 1, 2, 2}};
    int frames;

    frames = 4;
    void'($value$plusargs("frames=%d", frames));
    power_on(5, 5);
    model.check_seams = 1;
    for (int frame = 0; frame < frames; frame++) begin
      scene = new(4, 4);
      foreach (grid[y, x])
        scene.rate[y][x] = grid[y][x];
      if (frame % 2 == 1)
        scene.mirror_rates();
      scene.mirror = frame % 2;
      scene.content = frame < 2 ? CONTENT_LINEAR : CONTENT_SMOOTH;
      scene.content_seed = seed + frame;
      scene.out_base = 40'h40_0000_0000 + 40'(frame) * 40'h100_0000;
      scene.meta_base = 40'h50_0000_0000 + 40'(frame) * 40'h100_0000;
      scene.pack();
      program_scene(scene, 1);
      if (frame > 0) begin
        frame_end();
        wait_quiet();
      end
      board.linear_check = scene.content == CONTENT_LINEAR;
      board.linear_mirror = scene.mirror;
      board.linear_width = scene.width;
      board.linear_out_base = scene.out_base;
      send_scene(scene, frame == 1 ? ORDER_COLUMN : ORDER_RANDOM, 0);
    end
    frame_end();
    end_checks();
    $display("NOTE linear image: %0d pixels checked directly; model seam checks %0d, mismatches %0d",
             board.linear_pixels, model.seam_checks, model.seam_mismatches);
    if (frames >= 2 && board.linear_pixels < 2 * 16 * 3900)
      fail("the linear image check saw too few pixels");
    if (model.seam_mismatches != 0)
      fail("the model's own seam comparison found mismatches");
  endtask

  // ---------------------------------------------------------------
  // frame and bin ends against a running eviction

  task automatic test_swap();
    tench_scene long_scene;
    tench_scene short_scene;
    tench_scene last_scene;
    frag_t items[$];
    logic [31:0] want;
    logic [31:0] data;
    int waited;

    // 16 quarter-rate regions in bin 0, then three bins of one region each
    long_scene = new(19, 1);
    long_scene.fill_rate(2);
    long_scene.content = CONTENT_SMOOTH;
    long_scene.content_seed = seed;
    long_scene.pack();
    long_scene.offset[0][17] = 32;
    long_scene.offset[0][18] = 48;
    long_scene.bin_count = 4;

    short_scene = new(2, 2);
    short_scene.rate[0][0] = 1;
    short_scene.rate[0][1] = 2;
    short_scene.rate[1][0] = 2;
    short_scene.rate[1][1] = 1;
    short_scene.content = CONTENT_NOISE;
    short_scene.content_seed = seed + 1;
    short_scene.out_base = 40'h12_3456_7800;
    short_scene.meta_base = 40'h12_0000_0020;
    short_scene.pack();

    last_scene = new(3, 1);
    last_scene.rate[0][0] = 0;
    last_scene.rate[0][1] = 1;
    last_scene.rate[0][2] = 2;
    last_scene.content = CONTENT_SMOOTH;
    last_scene.content_seed = seed + 2;
    last_scene.out_base = 40'hE0_0000_0000;
    last_scene.meta_base = 40'hE1_0000_0000;
    last_scene.pack();

    power_on(4, 4);
    program_scene(long_scene, 1);

    // short bins behind the long eviction, each closed right behind a
    // write to the first word that its eviction reads
    send_scene(long_scene, ORDER_RANDOM, 1, 0, 0);
    for (int b = 1; b < 4; b++) begin
      items.delete();
      long_scene.region_quads(16 + b - 1, 0, ORDER_RANDOM, 0, items);
      items.push_back(random_quad(16 + b - 1, 0, 0, 0));
      items.push_back(command(CMD_BIN_END));
      u_frag.push_all(items);
    end

    // frame end with a swap, and the next frame's quads right behind it
    program_scene(short_scene, 1);
    frame_end();
    send_scene(short_scene, ORDER_RASTER, 0);
    waited = 0;
    do begin
      lite_read(REG_STATUS, data);
      waited++;
    end while (data[0] && waited < 4 * REGION_CYCLES);
    want = model.lite_read(REG_STATUS);
    want[3] = ~want[2];
    want[4] = 1'b1;
    want[5] = 1'b0;
    check_read_bits(REG_STATUS, 32'hFF, want, "during the last eviction of a frame");

    // a second frame end right behind the first, then a last frame
    program_scene(last_scene, 1);
    frame_end();
    frame_end();
    send_scene(last_scene, ORDER_RANDOM, 1);
    frame_end();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // incompressible blocks under AW, W and B back-pressure

  task automatic test_backpressure();
    tench_scene scene;
    tench_scene quarter_scene;
    frag_t items[$];

    scene = new(2, 2);
    scene.fill_rate(0);
    scene.rate[1][1] = 1;
    scene.content = CONTENT_NOISE;
    scene.content_seed = seed;
    scene.out_base = 40'h7F_FFFF_0000;
    scene.meta_base = 40'h00_0000_1000;
    scene.pack();
    power_on(5, 5);
    program_scene(scene, 1);

    // slow B responses: the writer must stop at 16 outstanding
    u_axi.b_delay_max = 150;
    u_axi.b_valid_percent = 50;
    u_axi.error_percent = 5;
    send_scene(scene, ORDER_RANDOM, 0, 0, 0);
    wait_bin_ends(1);
    wait_quiet();
    $display("FIGURE axi_max_outstanding %0d", u_axi.max_outstanding);

    // random AW and W stalls with long W stalls
    u_axi.b_delay_max = 30;
    u_axi.b_valid_percent = 80;
    u_axi.aw_ready_percent = 60;
    u_axi.w_ready_percent = 55;
    u_axi.long_stall_percent = 1;
    u_axi.long_stall_min = 80;
    u_axi.long_stall_max = 200;
    u_frag.gap_percent = 20;
    send_scene(scene, ORDER_RANDOM, 0, 1);

    // Short frames under heavy W back-pressure, each with its own bases. At
    // each frame end the lanes drain while the frame's last block still
    // waits for the compressor. The frames have only a few quads, so the
    // next frame's first block enters the lanes while that block waits.
    quarter_scene = new(1, 1);
    quarter_scene.fill_rate(2);
    quarter_scene.out_base = 40'h05_0000_3F00;
    quarter_scene.meta_base = 40'h06_0000_0FE0;
    quarter_scene.pack();
    program_scene(quarter_scene, 1);
    frame_end();
    wait_quiet();
    u_axi.w_ready_percent = 3;
    u_axi.long_stall_percent = 0;
    u_frag.gap_percent = 0;
    for (int frame = 0; frame < 5; frame++) begin
      if (frame > 0) begin
        quarter_scene.out_base += 40'h1_0040;
        quarter_scene.meta_base += 40'h2_0020;
        program_scene(quarter_scene, 1);
        frame_end();
      end
      items.delete();
      for (int k = 0; k < 12; k++)
        items.push_back(random_quad(0, 0, random_range(0, 7), random_range(0, 7)));
      items.push_back(command(CMD_BIN_END));
      u_frag.push_all(items);
    end
    frame_end();
    wait_quiet();
    page_queue_fill();
    end_checks();
    if (u_axi.drain_cycles > 0)
      $display("FIGURE w_drain_beats_per_cycle %0.3f", real'(u_axi.drain_beats) / real'(u_axi.drain_cycles));
  endtask

  // ---------------------------------------------------------------
  // four address pages waiting for AW

  // The first frame's slots cross into a new 16 KiB page at the region's
  // last block, and the second frame's at its second block. With AW held
  // across the frame change, the writer's address queue holds the starts of
  // four pages (last block, metadata, first and second block of the next
  // frame) and stops taking blocks until AW moves again.
  task automatic page_queue_fill();
    tench_scene scene;
    longint first_write;

    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 100;
    u_axi.b_delay_max = 0;
    u_axi.b_valid_percent = 100;
    u_axi.error_percent = 0;
    u_axi.long_stall_percent = 0;
    scene = new(1, 1);
    scene.fill_rate(2);
    scene.content = CONTENT_NOISE;
    scene.content_seed = seed + 21;
    scene.out_base = 40'h0A_0000_4040;
    scene.meta_base = 40'h0B_0000_0000;
    scene.pack();
    program_scene(scene, 1);
    frame_end();
    first_write = u_axi.writes;
    send_scene(scene, ORDER_RANDOM, 0);

    scene.content_seed = seed + 22;
    scene.out_base = 40'h0C_0000_3FC0;
    scene.meta_base = 40'h0D_0000_0000;
    program_scene(scene, 1);
    frame_end();
    send_scene(scene, ORDER_RANDOM, 0);
    frame_end();

    while (u_axi.writes < first_write + 248)
      @(posedge clk);
    u_axi.aw_ready_percent = 0;
    clk_cycles(300);
    u_axi.aw_ready_percent = 100;
    wait_quiet();
  endtask

  // ---------------------------------------------------------------
  // register map and map window

  task automatic same_cycle_access(logic [11:0] address);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] want;
    bit write_ok;
    bit read_ok;
    int saved;
    saved = u_lite.delay_max;
    u_lite.delay_max = 0;
    old_value = model.lite_read(address);
    fork
      u_lite.write(address, $urandom, 4'hF, write_ok);
      u_lite.read(address, data, read_ok);
    join
    new_value = model.lite_read(address);
    want = u_lite.read_accept_cycle <= u_lite.write_accept_cycle ? old_value : new_value;
    checks++;
    if (data !== want)
      fail($sformatf("read of %03h accepted in lite cycle %0d, write in %0d: read %08h, expected %08h",
                     address, u_lite.read_accept_cycle, u_lite.write_accept_cycle, data, want));
    u_lite.delay_max = saved;
  endtask

  task automatic test_registers();
    tench_scene first_scene;
    tench_scene second_scene;
    tench_scene wrap_scene;
    logic [11:0] rw_list[$] = '{REG_FRAME, REG_OUT_BASE_LO, REG_OUT_BASE_HI, REG_META_BASE_LO, REG_META_BASE_HI};
    logic [11:0] ro_list[$] = '{REG_STATUS, REG_DROP_COUNT, REG_ERROR_COUNT, REG_FRAME_COUNT, REG_BRESP_COUNT,
                                12'h01C, 12'h030, 12'h400, 12'h7FC};
    logic [63:0] word;
    logic [31:0] want;
    bit window_done;

    power_on(4, 4);
    check_registers();

    // read-write fields and strobes, read-only and unlisted addresses
    foreach (rw_list[k])
      for (int n = 0; n < 4; n++) begin
        lite_write(rw_list[k], $urandom, n == 0 ? 4'hF : 4'($urandom));
        check_read(rw_list[k]);
      end
    foreach (ro_list[k])
      lite_write(ro_list[k], 32'hFFFF_FFFF);
    lite_write(REG_CTRL, 32'hFFFF_FFFE);
    check_registers();
    for (int n = 0; n < 6; n++)
      same_cycle_access(rw_list[n % rw_list.size()]);

    // map words assembled from a held low half
    first_scene = new(3, 2);
    first_scene.rate[0][0] = 0;
    first_scene.rate[0][1] = 1;
    first_scene.rate[0][2] = 2;
    first_scene.rate[1][0] = 2;
    first_scene.rate[1][1] = 1;
    first_scene.rate[1][2] = 1;
    first_scene.content = CONTENT_SMOOTH;
    first_scene.content_seed = seed;
    first_scene.out_base = 40'h01_0000_0000;
    first_scene.meta_base = 40'h02_0000_0000;
    first_scene.pack();
    word = first_scene.map_word(0);
    lite_write(MAP_WINDOW + 12'h0F8, word[31:0]);
    lite_write(REG_FRAME, 32'h0000_0102);
    lite_write(MAP_WINDOW + 12'h004, word[63:32]);
    word = first_scene.map_word(8);
    lite_write(MAP_WINDOW + 12'h040, word[31:0]);
    lite_write(MAP_WINDOW + 12'h044, word[63:32]);
    program_scene(first_scene, 1, 0);
    wait_quiet();
    check_registers();
    send_scene(first_scene, ORDER_RANDOM, 1);

    // A base written across a frame end takes effect at the next swap.
    lite_write(REG_OUT_BASE_LO, 32'h5555_0000);
    lite_write(REG_META_BASE_LO, 32'h6666_0000);
    frame_end();
    send_scene(first_scene, ORDER_RASTER, 0);
    wait_frame_ends(1);
    clk_cycles(40);
    second_scene = new(2, 1);
    second_scene.rate[0][0] = 1;
    second_scene.rate[0][1] = 0;
    second_scene.content = CONTENT_NOISE;
    second_scene.content_seed = seed + 5;
    second_scene.out_base = 40'h03_5555_0000;
    second_scene.meta_base = 40'h04_6666_0000;
    second_scene.pack();
    program_scene(second_scene, 1);
    lite_write(REG_CTRL, 32'h1);
    want = model.lite_read(REG_STATUS);
    check_read_bits(REG_STATUS, 32'hEF, want, "with a swap pending");
    check_read(REG_CTRL, " with a swap pending");

    // a map-window write waits while the swap is pending
    wrap_scene = new(1, 1);
    wrap_scene.rate[0][0] = 2;
    wrap_scene.content = CONTENT_SMOOTH;
    wrap_scene.content_seed = seed + 9;
    wrap_scene.out_base = 40'hFF_FFFF_C000 + 40'h40 * 40'(random_range(0, 255));
    wrap_scene.meta_base = 40'hFF_FFFF_FFE0;
    wrap_scene.pack();
    word = wrap_scene.map_word(0);
    window_done = 0;
    fork
      begin
        lite_write(MAP_WINDOW, word[31:0]);
        window_done = 1;
      end
    join_none
    clk_cycles(300);
    if (window_done)
      fail("a map-window write was accepted while a swap was pending");
    frame_end();
    send_scene(second_scene, ORDER_RANDOM, 1);
    while (!window_done)
      @(posedge clk);
    lite_write(MAP_WINDOW + 12'h004, word[63:32]);
    lite_write(REG_FRAME, 32'h0);
    lite_write(REG_OUT_BASE_LO, wrap_scene.out_base[31:0]);
    lite_write(REG_OUT_BASE_HI, {24'b0, wrap_scene.out_base[39:32]});
    lite_write(REG_META_BASE_LO, wrap_scene.meta_base[31:0]);
    lite_write(REG_META_BASE_HI, {24'b0, wrap_scene.meta_base[39:32]});
    request_swap();
    frame_end();
    send_scene(wrap_scene, ORDER_RANDOM, 2);
    frame_end();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // resets alone, together, at minimum length, inside transfers

  task automatic test_resets();
    tench_scene scene;
    logic [31:0] data;
    bit ok;
    bit write_ok;

    scene = new(3, 1);
    scene.rate[0][0] = 0;
    scene.rate[0][1] = 1;
    scene.rate[0][2] = 2;
    scene.content = CONTENT_SMOOTH;
    scene.content_seed = seed;
    scene.out_base = 40'h0A_0000_0000;
    scene.meta_base = 40'h0B_0000_0000;
    scene.pack();

    // both resets at minimum length from the start state
    power_on(4, 4);
    check_registers();

    // The same map goes into both banks, so the map after any reset is known.
    program_scene(scene, 1);
    program_scene(scene, 0);

    // core reset alone while quads stream in, with a read held across it
    u_frag.gap_percent = 10;
    send_scene(scene, ORDER_RANDOM, 0);
    wait_quads(random_range(100, 800));
    fork
      core_reset_pulse(4);
      begin
        @(posedge clk_lite);
        u_lite.read(REG_FRAME, data, ok);
        checks++;
        if (ok && data !== model.lite_read(REG_FRAME))
          fail($sformatf("FRAME read across a core reset returned %08h", data));
        if (!ok)
          fail("the FRAME read held across a core reset got no response");
      end
    join
    send_scene(scene, ORDER_RASTER, 0);
    clk_cycles(40);
    if (u_frag.items.size() == 0)
      fail("quads were taken before the swap that follows a core reset");
    check_registers();
    request_swap();
    frame_end();
    wait_quiet();

    // core reset alone during an eviction, with a swap pending through it
    u_axi.w_ready_percent = 70;
    send_scene(scene, ORDER_RASTER, 0, 0, 0);
    wait_bin_ends(u_frag.bin_ends + 1);
    clk_cycles(random_range(50, 600));
    lite_write(REG_OUT_BASE_LO, 32'h7700_0000);
    lite_write(REG_CTRL, 32'h1);
    core_reset_pulse(4);
    send_scene(scene, ORDER_RANDOM, 1);
    frame_end();
    wait_quiet();
    check_registers();

    // AXI4-Lite reset alone in mid-frame: the frame goes on
    lite_write(REG_FRAME, {19'b0, 5'(scene.height - 1), 3'b0, 5'(scene.width - 1)});
    send_scene(scene, ORDER_RANDOM, 0);
    wait_quads(u_frag.quads_accepted + random_range(100, 900));
    lite_reset_pulse(4);
    @(posedge clk_lite);
    u_lite.delay_max = 0;
    u_lite.read(REG_FRAME, data, ok);
    u_lite.delay_max = 2;
    checks++;
    if (!ok || data !== 32'h0000_1F1F)
      fail($sformatf("FRAME read in the first cycle after an AXI4-Lite reset returned %08h", data));
    frame_end();
    wait_quiet();
    check_registers();

    // both resets together in mid-frame
    program_scene(scene, 1);
    send_scene(scene, ORDER_RANDOM, 0);
    wait_quads(u_frag.quads_accepted + random_range(50, 600));
    both_reset_pulse(4, 4);
    repeat (2) @(posedge clk_lite);
    check_registers();
    program_scene(scene, 1);
    send_scene(scene, ORDER_RASTER, 0);
    frame_end();
    wait_quiet();

    // AXI4-Lite reset in each cycle of a write and of a read
    for (int k = 0; k < 8; k++) begin
      fork
        u_lite.write(REG_OUT_BASE_HI, $urandom, 4'hF, write_ok);
        begin
          repeat (k) @(posedge clk_lite);
          lite_reset_pulse(4);
        end
      join
      repeat (2) @(posedge clk_lite);
      check_read(REG_OUT_BASE_HI, $sformatf(" after a reset in cycle %0d of a write", k));
      check_read(REG_CTRL);
    end
    for (int k = 0; k < 6; k++) begin
      lite_write(REG_META_BASE_HI, $urandom);
      fork
        u_lite.read(REG_META_BASE_HI, data, ok);
        begin
          repeat (k) @(posedge clk_lite);
          lite_reset_pulse(4);
        end
      join
      repeat (2) @(posedge clk_lite);
      check_read(REG_META_BASE_HI, $sformatf(" after a reset in cycle %0d of a read", k));
    end

    // core reset in each clk cycle of an AXI4-Lite write and read
    for (int k = 0; k < 12; k++) begin
      fork
        u_lite.write(REG_FRAME, 32'($urandom) & 32'h1F1F, 4'hF, write_ok);
        begin
          repeat (k) @(posedge clk);
          core_reset_pulse(4);
        end
      join
      clk_cycles(6);
      lite_read(REG_FRAME, data);
      checks++;
      // A request taken before a core reset is completed after it, with its
      // response.
      if (data !== model.lite_read(REG_FRAME))
        fail($sformatf("FRAME reads %08h after a core reset in cycle %0d of its write (accepted in cycle %0d, reset in %0d), expected %08h",
                       data, k, u_lite.write_accept_clk, core_fall_cycle, model.lite_read(REG_FRAME)));
      if (!write_ok)
        fail($sformatf("the FRAME write with a core reset in its cycle %0d did not complete", k));
      fork
        u_lite.read(REG_OUT_BASE_LO, data, ok);
        begin
          repeat (k) @(posedge clk);
          core_reset_pulse(4);
        end
      join
      checks++;
      if (ok && data !== model.lite_read(REG_OUT_BASE_LO))
        fail($sformatf("OUT_BASE_LO reads %08h with a core reset in cycle %0d of the read", data, k));
      if (!ok)
        fail($sformatf("the OUT_BASE_LO read with a core reset in its cycle %0d got no response", k));
    end

    // the block goes on
    wait_quiet();
    check_registers();
    program_scene(scene, 1);
    send_scene(scene, ORDER_RANDOM, 1);
    frame_end();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // bad quads, reserved codes and commands

  task automatic test_errors();
    tench_scene scene;
    tench_scene clean;
    frag_t items[$];
    frag_t item;
    logic [63:0] outside_words[int];
    logic [15:0] outside_entries[int];
    int region_x;
    int region_y;
    int rate;
    int offset;
    int region;

    scene = new(3, 2);
    scene.rate[0][0] = 0;
    scene.rate[0][1] = 1;
    scene.rate[0][2] = 3;
    scene.rate[1][0] = 1;
    scene.rate[1][1] = 2;
    scene.rate[1][2] = 1;
    scene.content = CONTENT_SMOOTH;
    scene.content_seed = seed;
    scene.pack();
    // a half-rate region at an offset that is not a multiple of 4
    scene.offset[1][0] = 34;
    scene.offset[1][1] = 38;
    scene.offset[1][2] = 40;
    power_on(5, 5);
    program_scene(scene, 0);

    // Regions outside the frame, right of it and below it, get entries that
    // are good in every other respect and lie in one of the frame's bins.
    // Their quads fail the first check only.
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0) begin
        region_x = random_range(scene.width, 31);
        region_y = random_range(0, scene.height - 1);
      end else begin
        region_x = random_range(0, 31);
        region_y = random_range(scene.height, 31);
      end
      rate = random_range(0, 2);
      case (rate)
        0: offset = 16 * (k % scene.bin_count);
        1: offset = 16 * (k % scene.bin_count) + 4 * random_range(0, 3);
        default: offset = 16 * (k % scene.bin_count) + random_range(0, 15);
      endcase
      region = 32 * region_y + region_x;
      if (!outside_words.exists(region >> 2))
        outside_words[region >> 2] = scene.map_word(region >> 2);
      outside_words[region >> 2][16 * (region % 4) +: 16] = {14'(offset), 2'(rate)};
      outside_entries[region] = {14'(offset), 2'(rate)};
    end
    foreach (outside_words[w]) begin
      lite_write(MAP_WINDOW + 12'(8 * w), outside_words[w][31:0]);
      lite_write(MAP_WINDOW + 12'(8 * w + 4), outside_words[w][63:32]);
    end
    request_swap();

    for (int b = 0; b < scene.bin_count; b++) begin
      items.delete();
      for (int y = 0; y < scene.height; y++)
        for (int x = 0; x < scene.width; x++)
          if (scene.offset[y][x] >> 4 == b)
            scene.region_quads(x, y, ORDER_RANDOM, 0, items);
      foreach (outside_entries[outside])
        if (outside_entries[outside][15:6] == 10'(b))
          for (int n = 0; n < 3; n++) begin
            rate = int'(outside_entries[outside][1:0]);
            item = random_quad(outside % 32, outside / 32, random_range(0, (32 >> rate) - 1),
                               random_range(0, (32 >> rate) - 1));
            items.insert(random_range(0, items.size()), item);
          end
      for (int n = 0; n < 40; n++) begin
        case (n % 8)
          0: item = random_quad(random_range(3, 31), random_range(0, 1), random_range(0, 31), random_range(0, 31));
          1: item = random_quad(random_range(0, 2), random_range(2, 31), random_range(0, 31), random_range(0, 31));
          2: item = random_quad(2, 0, random_range(0, 7), random_range(0, 7));
          3: item = random_quad(0, 1, random_range(0, 15), random_range(0, 15));
          4: item = random_quad(1, 1, random_range(8, 31), random_range(0, 31));
          5: item = random_quad(2, 1, random_range(0, 15), random_range(16, 31));
          6: item = command(CMD_RESERVED);
          default: begin
            // a good quad of another bin
            if (b == 0)
              item = random_quad(1, 0, random_range(0, 15), random_range(0, 15));
            else
              item = random_quad(0, 0, random_range(0, 31), random_range(0, 31));
          end
        endcase
        items.insert(random_range(0, items.size()), item);
      end
      items.push_back(command(CMD_BIN_END));
      items.push_back(command(CMD_RESERVED));
      u_frag.push_all(items);
    end

    // two half-rate regions in bins 0 and 1
    clean = new(2, 1);
    clean.rate[0][0] = 1;
    clean.rate[0][1] = 1;
    clean.content = CONTENT_NOISE;
    clean.content_seed = seed + 3;
    clean.out_base = 40'h20_0000_0000;
    clean.meta_base = 40'h21_0000_0000;
    clean.pack();
    clean.offset[0][1] = 16;
    clean.bin_count = 2;
    program_scene(clean, 1);
    frame_end();
    u_frag.push(command(CMD_RESERVED));

    // Quads between the last bin end and the frame end stay in the tile
    // store for bin 0 of the next frame.
    send_scene(clean, ORDER_RANDOM, 0, 0, 0);
    items.delete();
    clean.region_quads(1, 0, ORDER_RANDOM, 0, items);
    items = items[0:99];
    u_frag.push_all(items);
    frame_end();
    clean.content_seed = seed + 4;
    send_scene(clean, ORDER_RANDOM, 1);
    frame_end();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // random scenes, traffic and back-pressure

  task automatic test_random();
    tench_scene scene;
    logic [31:0] want;
    int frames;
    int width;
    int height;

    frames = 3;
    power_on(random_range(4, 9), random_range(4, 6));
    u_axi.aw_ready_percent = random_range(50, 100);
    u_axi.w_ready_percent = random_range(50, 100);
    u_axi.b_delay_max = random_range(0, 40);
    u_axi.error_percent = random_range(0, 3);
    u_lite.delay_max = random_range(0, 3);
    for (int frame = 0; frame < frames; frame++) begin
      width = random_range(1, 4);
      height = random_range(1, 3);
      scene = new(width, height);
      for (int y = 0; y < scene.height; y++)
        for (int x = 0; x < scene.width; x++)
          scene.rate[y][x] = random_range(0, 9) < 2 ? 0 : random_range(1, 2);
      scene.content = content_t'(random_range(0, 2) == 0 ? CONTENT_NOISE : CONTENT_SMOOTH);
      scene.content_seed = seed + frame;
      scene.out_base = {8'($urandom), 26'($urandom), 6'b0};
      scene.meta_base = {8'($urandom), 27'($urandom), 5'b0} ^ 40'h80_0000_0000;
      scene.pack();
      program_scene(scene, 1);
      if (frame > 0)
        frame_end();
      u_frag.gap_percent = random_range(0, 30);
      send_scene(scene, order_t'(random_range(0, 2)), random_range(0, 2));
      clk_cycles(random_range(100, 2000));
      want = model.lite_read(REG_STATUS);
      check_read_bits(REG_STATUS, 32'hC2, want, "during traffic");
    end
    frame_end();
    end_checks();
  endtask

  // ---------------------------------------------------------------
  // the widest and the tallest frame, every border row slot

  task automatic test_wide();
    tench_scene scene;

    power_on(5, 5);
    u_frag.gap_percent = 5;
    for (int frame = 0; frame < 2; frame++) begin
      if (frame == 0)
        scene = new(32, 2);
      else
        scene = new(1, 32);
      scene.fill_rate(2);
      for (int y = 0; y < scene.height; y++)
        for (int x = 0; x < scene.width; x++)
          if (chance(20))
            scene.rate[y][x] = 1;
      scene.content = CONTENT_SMOOTH;
      scene.content_seed = seed + frame;
      scene.out_base = 40'h60_0000_0000 + 40'(frame) * 40'h400_0000;
      scene.meta_base = 40'h70_0000_0000 + 40'(frame) * 40'h400_0000;
      scene.pack();
      program_scene(scene, 1);
      if (frame > 0)
        frame_end();
      send_scene(scene, ORDER_RANDOM, 0);
    end
    frame_end();
    end_checks(120 * REGION_CYCLES);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "same_word": test_same_word();
      "seams": test_seams();
      "swap": test_swap();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "errors": test_errors();
      "random": test_random();
      "wide": begin
        watchdog_cycles = 300 * REGION_CYCLES;
        test_wide();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // The block's own assertions judge nothing before its first reset has
  // acted, since a random start leaves its state arbitrary until then.
  initial begin
    $assertoff;
    model = new();
    model.strict = 0;
    u_lite.timeout = 30 * REGION_CYCLES;
    void'($value$plusargs("model_strict=%d", model.strict));
    board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("RUN test=%s seed=%0d lite_start=%0d UPSCALE_LANES=%0d", test_name, seed, lite_start, UPSCALE_LANES);
    run_test();
    finish_run();
  end

endmodule
