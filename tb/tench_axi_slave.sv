// AXI4 write slave: records every write, checks the protocol, answers B
`timescale 1ns/1ps

module tench_axi_slave
  import tench_tb_pkg::*;
  import tench_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam realtime DRIVE = 0.2ns;
  localparam int MAX_OUTSTANDING = 16;

  typedef struct {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } address_t;

  typedef struct {
    int           beats;
    logic [255:0] data[2];
    logic [31:0]  strb[2];
    bit           extra_beats;
  } burst_t;

  // back-pressure settings
  int     aw_ready_percent = 100;
  int     w_ready_percent = 100;
  int     b_delay_max = 0;
  int     b_valid_percent = 100;
  int     error_percent = 0;
  int     long_stall_percent = 0;
  int     long_stall_min = 64;
  int     long_stall_max = 160;

  address_t addresses[$];
  burst_t   bursts[$];
  burst_t   filling;
  longint   responses[$];
  int       outstanding = 0;
  int       max_outstanding = 0;
  int       stall_left = 0;
  longint   writes = 0;
  longint   beats = 0;
  longint   error_responses = 0;

  // W beat timing for the eviction figures
  longint   first_beat_cycle = -1;
  longint   last_beat_cycle = -1;
  longint   measured_beats = 0;
  longint   stall_release_cycle = -1;
  longint   drain_beats = 0;
  longint   drain_cycles = 0;
  bit       drain_open = 0;
  int       drain_window = 0;

  // payload of the previous cycle for the stability checks
  logic         aw_waiting = 0;
  logic [52:0]  aw_held;
  logic         w_waiting = 0;
  logic [288:0] w_held;
  bit           check_bready = 1;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = '0;
    filling.beats = 0;
    filling.extra_beats = 0;
  end

  function automatic bit idle();
    return addresses.size() == 0 && bursts.size() == 0 && filling.beats == 0
           && responses.size() == 0 && !bvalid && outstanding == 0;
  endfunction

  function automatic void start_measure();
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    measured_beats = 0;
  endfunction

  function automatic void pair();
    seen_write_t seen;
    address_t a;
    burst_t b;
    while (addresses.size() > 0 && bursts.size() > 0) begin
      a = addresses.pop_front();
      b = bursts.pop_front();
      seen.addr = a.addr;
      seen.len = a.len;
      seen.size = a.size;
      seen.burst = a.burst;
      seen.beats = b.beats;
      seen.data = b.data;
      seen.strb = b.strb;
      seen.extra_beats = b.extra_beats;
      writes++;
      if (trace)
        $display("TRACE %0d AXI4 write %010h len %0d", cycle, seen.addr, seen.len);
      board.check(seen);
      responses.push_back(cycle + longint'(random_range(0, b_delay_max)));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      addresses.delete();
      bursts.delete();
      responses.delete();
      filling.beats = 0;
      filling.extra_beats = 0;
      outstanding = 0;
      stall_left = 0;
      aw_waiting = 0;
      w_waiting = 0;
      drain_open = 0;
      awready <= #DRIVE 1'b0;
      wready <= #DRIVE 1'b0;
      bvalid <= #DRIVE 1'b0;
    end else begin
      // stable payload while valid and not ready
      if (aw_waiting && !awvalid)
        fail("m_axi_awvalid fell before AWREADY");
      if (aw_waiting && awvalid && {awaddr, awlen, awsize, awburst} !== aw_held)
        fail("AW payload changed while AWVALID waited for AWREADY");
      if (w_waiting && !wvalid)
        fail("m_axi_wvalid fell before WREADY");
      if (w_waiting && wvalid && {wdata, wstrb, wlast} !== w_held)
        fail("W payload changed while WVALID waited for WREADY");
      if (check_bready && !core_in_reset && !bready)
        fail("m_axi_bready is low while the core is out of reset");
      if (^{awvalid, wvalid} === 1'bx)
        fail("m_axi_awvalid or m_axi_wvalid is unknown");
      aw_waiting = awvalid && !awready;
      aw_held = {awaddr, awlen, awsize, awburst};
      w_waiting = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};

      // AW
      if (awvalid && awready) begin
        addresses.push_back('{addr: awaddr, len: awlen, size: awsize, burst: awburst});
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if (outstanding > MAX_OUTSTANDING)
          fail($sformatf("%0d AXI4 writes outstanding, at most %0d allowed", outstanding, MAX_OUTSTANDING));
        if (awlen > 8'd1)
          fail($sformatf("AWLEN %0d at address %010h", awlen, awaddr));
      end

      // W
      if (wvalid && wready) begin
        beats++;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        measured_beats++;
        if (drain_open)
          drain_beats++;
        if (filling.beats < 2) begin
          filling.data[filling.beats] = wdata;
          filling.strb[filling.beats] = wstrb;
        end else begin
          filling.extra_beats = 1;
        end
        filling.beats++;
        // WLAST placement, where the burst's AW is already known
        if (addresses.size() > bursts.size()) begin
          if (wlast != (filling.beats == int'(addresses[bursts.size()].len) + 1))
            fail($sformatf("WLAST %0d on beat %0d of a burst with AWLEN %0d at %010h", wlast,
                           filling.beats - 1, addresses[bursts.size()].len, addresses[bursts.size()].addr));
        end
        if (wlast || filling.beats > 2) begin
          if (!wlast)
            fail("a W burst runs past two beats without WLAST");
          bursts.push_back(filling);
          filling.beats = 0;
          filling.extra_beats = 0;
        end
      end
      if (drain_open) begin
        drain_cycles++;
        drain_window++;
        if (!wvalid || drain_window >= 64)
          drain_open = 0;
      end

      pair();

      // B
      if (bvalid && bready) begin
        outstanding--;
        if (bresp != 2'b00) begin
          error_responses++;
          model.bresp_error();
        end
      end
      if (!(bvalid && !bready)) begin
        if (responses.size() > 0 && responses[0] <= cycle && chance(b_valid_percent)) begin
          void'(responses.pop_front());
          bvalid <= #DRIVE 1'b1;
          bresp <= #DRIVE chance(error_percent) ? 2'b10 : 2'b00;
        end else begin
          bvalid <= #DRIVE 1'b0;
          bresp <= #DRIVE 2'($urandom);
        end
      end

      // readies
      awready <= #DRIVE chance(aw_ready_percent);
      if (stall_left > 0) begin
        stall_left--;
        wready <= #DRIVE 1'b0;
        // W beats in the 64 cycles after a stall that held a beat back
        if (stall_left == 0 && wvalid) begin
          stall_release_cycle = cycle;
          drain_open = 1;
          drain_window = 0;
        end
      end else if (drain_open) begin
        wready <= #DRIVE 1'b1;
      end else if (long_stall_percent > 0 && chance(long_stall_percent)) begin
        stall_left = random_range(long_stall_min, long_stall_max);
        wready <= #DRIVE 1'b0;
      end else begin
        wready <= #DRIVE chance(w_ready_percent);
      end
    end
  end

endmodule
