// W channel buffer: the W port register and one skid register form a two-beat
// bypass, and the staging SRAM takes beats only while both are full, that is
// while W stalls. Once the SRAM holds data it is drained in order, one read a
// cycle, and new beats wait until it is empty again.
module tench_output_staging (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic         m_axi_wlast
);

  localparam int DEPTH = 64;

  logic         skid_valid;
  logic         skid_held;
  logic [255:0] skid_data;
  logic         skid_last;

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic         read_pending;
  logic         pending_last;
  logic [DEPTH-1:0] last_flags;

  logic         wvalid_reg;
  logic         pop;
  logic         bypass_open;
  logic         sram_open;
  logic         to_bypass;
  logic         to_sram;
  logic         read_room;
  logic         read_issue;
  logic         arrive;
  logic [255:0] arrive_data;
  logic         arrive_last;
  logic [255:0] sram_rdata;

  // The port shows the register held low by the reset from its first cycle.
  assign m_axi_wvalid = wvalid_reg && !rst;
  assign pop = wvalid_reg && m_axi_wready;

  // Source of the next beat
  // The SRAM is written only once the skid has been full for a whole cycle.
  // A write blocks the read port for that cycle, and doing it after a single
  // cycle of W back-pressure would cost a bubble on W as the drain restarts.
  assign bypass_open = stored == 7'd0 && !read_pending && !skid_valid;
  assign sram_open = skid_valid && skid_held && stored != 7'(DEPTH);
  assign in_ready = bypass_open || sram_open;
  assign to_bypass = in_valid && bypass_open;
  assign to_sram = in_valid && sram_open;

  // SRAM read issue
  // A read is issued only when its data, arriving next cycle, is sure of a
  // place in the bypass. This looks at m_axi_wready in the same cycle, so the
  // drain keeps up with a W channel that takes a beat every cycle.
  always_comb begin
    if (skid_valid) begin
      read_room = pop && !read_pending;
    end else begin
      read_room = !wvalid_reg || pop || !read_pending;
    end
  end

  assign read_issue = stored != 7'd0 && !to_sram && read_room;

  tench_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (to_sram || read_issue),
    .we    (to_sram),
    .addr  (to_sram ? write_pointer : read_pointer),
    .wdata (in_data),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      read_pending <= 1'b0;
    end else begin
      if (to_sram) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (to_sram) begin
        stored <= stored + 7'd1;
      end else if (read_issue) begin
        stored <= stored - 7'd1;
      end
      read_pending <= read_issue;
    end
  end

  // WLAST of staged beats
  always_ff @(posedge clk) begin
    if (to_sram) begin
      last_flags[write_pointer] <= in_last;
    end
    if (read_issue) begin
      pending_last <= last_flags[read_pointer];
    end
  end

  // Bypass
  assign arrive = read_pending || to_bypass;
  assign arrive_data = read_pending ? sram_rdata : in_data;
  assign arrive_last = read_pending ? pending_last : in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid_reg <= 1'b0;
      skid_valid <= 1'b0;
      skid_held <= 1'b0;
    end else begin
      skid_held <= skid_valid && !pop;
      if (!wvalid_reg || pop) begin
        wvalid_reg <= skid_valid || arrive;
      end
      if (skid_valid) begin
        if (pop) begin
          skid_valid <= 1'b0;
        end
      end else if (arrive && wvalid_reg && !pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // WLAST has a reset, unlike the data beside it, so that no control output
  // is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wlast <= 1'b0;
    end else if (!wvalid_reg || pop) begin
      if (skid_valid) begin
        m_axi_wlast <= skid_last;
      end else if (arrive) begin
        m_axi_wlast <= arrive_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!wvalid_reg || pop) begin
      if (skid_valid) begin
        m_axi_wdata <= skid_data;
      end else if (arrive) begin
        m_axi_wdata <= arrive_data;
      end
    end
    // The skid register follows the arriving beat while it is empty, which
    // keeps m_axi_wready out of its load enable.
    if (!skid_valid) begin
      skid_data <= arrive_data;
      skid_last <= arrive_last;
    end
  end

  // AXI4 W rules and buffer bounds
  a_w_stable : assert property (@(posedge clk) disable iff (rst)
    m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wlast));

  a_bypass_room : assert property (@(posedge clk) disable iff (rst)
    !(skid_valid && arrive));

  a_skid_behind_port : assert property (@(posedge clk) disable iff (rst)
    skid_valid |-> m_axi_wvalid);

  a_stored_bound : assert property (@(posedge clk) disable iff (rst)
    stored <= 7'(DEPTH));

endmodule
