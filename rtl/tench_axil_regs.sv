// AXI4-Lite slave with the control and status registers and the map window.
// W is taken only behind a held address, and for a map-window address only
// while the window is open, so a window write that must wait is not
// accepted. Read data is registered from the values of the cycle after the
// address, so a read beside a write of the same register sees the old value.
// Core-domain state is read directly, because clk_lite is divided from clk.
module tench_axil_regs (
  input  logic        clk_lite,
  input  logic        lite_rst,
  input  logic        core_rst,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Address bits [1:0] select a byte within the word and are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // settings and swap request
  output logic        swap_request,
  input  logic        swap_ack,
  output logic [4:0]  setting_frame_w_m1,
  output logic [4:0]  setting_frame_h_m1,
  output logic [39:6] setting_out_base,
  output logic [39:5] setting_meta_base,

  // map window
  output logic        window_toggle,
  output logic [7:0]  window_addr,
  output logic [63:0] window_data,
  input  logic        window_open,

  // status and counters from the core domain
  input  logic        core_active,
  input  logic        lookup_map_sel,
  input  logic        evict_map_sel,
  input  logic        evict_busy,
  input  logic [15:0] drop_count,
  input  logic [15:0] error_count,
  input  logic [15:0] frame_count,
  input  logic [15:0] bresp_count
);

  localparam logic [8:0] AddrCtrl = 9'h000;
  localparam logic [8:0] AddrStatus = 9'h001;
  localparam logic [8:0] AddrFrame = 9'h002;
  localparam logic [8:0] AddrOutBaseLow = 9'h003;
  localparam logic [8:0] AddrOutBaseHigh = 9'h004;
  localparam logic [8:0] AddrMetaBaseLow = 9'h005;
  localparam logic [8:0] AddrMetaBaseHigh = 9'h006;
  localparam logic [8:0] AddrDropCount = 9'h008;
  localparam logic [8:0] AddrErrorCount = 9'h009;
  localparam logic [8:0] AddrFrameCount = 9'h00A;
  localparam logic [8:0] AddrBrespCount = 9'h00B;

  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;
  logic        arready_reg;
  logic        rvalid_reg;

  logic        link_reset;

  logic        write_addr_full;
  logic [11:2] write_addr;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_to_window;
  logic        write_high_half;
  logic [8:0]  write_register;
  logic        perform;
  logic        write_addr_full_next;
  logic        write_data_full_next;

  logic        read_addr_full;
  logic [11:2] read_addr;
  logic        read_addr_full_next;
  logic        read_issue;
  logic        read_valid_next;
  logic [31:0] read_value;
  logic [31:0] status;

  logic [31:0] window_low;
  logic        seam_flag;

  // Both domains' resets hold the readies low. A core reset keeps a
  // half-received transfer and an offered response, because the master goes
  // on with them, and the transfer completes once the reset is over.
  assign link_reset = lite_rst || core_rst;

  // The ports show their registers held low by the AXI4-Lite reset from its
  // first cycle; a core reset clears the readies' registers at the next
  // clk_lite edge.
  assign s_axil_awready = awready_reg && !lite_rst;
  assign s_axil_wready = wready_reg && !lite_rst;
  assign s_axil_bvalid = bvalid_reg && !lite_rst;
  assign s_axil_arready = arready_reg && !lite_rst;
  assign s_axil_rvalid = rvalid_reg && !lite_rst;

  // write address and data
  assign write_to_window = write_addr[11];
  assign write_high_half = write_addr[2];
  assign write_register = write_addr[10:2];
  assign perform = !link_reset && write_addr_full && write_data_full && !bvalid_reg && (!write_to_window || window_open);

  assign write_addr_full_next = perform ? 1'b0 : (write_addr_full || (s_axil_awvalid && awready_reg));
  assign write_data_full_next = perform ? 1'b0 : (write_data_full || (s_axil_wvalid && wready_reg));

  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      write_addr_full <= 1'b0;
      write_data_full <= 1'b0;
    end else begin
      write_addr_full <= write_addr_full_next;
      write_data_full <= write_data_full_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (link_reset) begin
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
    end else begin
      awready_reg <= !write_addr_full_next;
      wready_reg <= write_addr_full && !perform && !write_data_full_next && (!write_to_window || window_open);
    end
  end

  // An offered response stays offered through a core reset, as AXI4-Lite
  // requires of a slave whose own reset is not asserted.
  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      bvalid_reg <= 1'b0;
    end else if (perform) begin
      bvalid_reg <= 1'b1;
    end else if (s_axil_bready) begin
      bvalid_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (s_axil_awvalid && awready_reg) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && wready_reg) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // control and settings
  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      swap_request <= 1'b0;
    end else if (swap_request) begin
      if (swap_ack) begin
        swap_request <= 1'b0;
      end
    end else if (perform && !write_to_window && write_register == AddrCtrl && write_strobe[0] && write_data[0]) begin
      swap_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      setting_frame_w_m1 <= 5'h1F;
      setting_frame_h_m1 <= 5'h1F;
      setting_out_base <= '0;
      setting_meta_base <= '0;
    end else if (perform && !write_to_window) begin
      case (write_register)
        AddrFrame: begin
          if (write_strobe[0]) begin
            setting_frame_w_m1 <= write_data[4:0];
          end
          if (write_strobe[1]) begin
            setting_frame_h_m1 <= write_data[12:8];
          end
        end
        AddrOutBaseLow: begin
          if (write_strobe[0]) begin
            setting_out_base[7:6] <= write_data[7:6];
          end
          if (write_strobe[1]) begin
            setting_out_base[15:8] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            setting_out_base[23:16] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            setting_out_base[31:24] <= write_data[31:24];
          end
        end
        AddrOutBaseHigh: begin
          if (write_strobe[0]) begin
            setting_out_base[39:32] <= write_data[7:0];
          end
        end
        AddrMetaBaseLow: begin
          if (write_strobe[0]) begin
            setting_meta_base[7:5] <= write_data[7:5];
          end
          if (write_strobe[1]) begin
            setting_meta_base[15:8] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            setting_meta_base[23:16] <= write_data[23:16];
          end
          if (write_strobe[3]) begin
            setting_meta_base[31:24] <= write_data[31:24];
          end
        end
        AddrMetaBaseHigh: begin
          if (write_strobe[0]) begin
            setting_meta_base[39:32] <= write_data[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // map window assembly
  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      window_low <= 32'd0;
      window_toggle <= 1'b0;
    end else if (perform && write_to_window) begin
      if (write_high_half) begin
        window_toggle <= !window_toggle;
      end else begin
        window_low <= write_data;
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (perform && write_to_window && write_high_half) begin
      window_addr <= write_addr[10:3];
      window_data <= {write_data, window_low};
    end
  end

  // read address
  assign read_issue = read_addr_full && !link_reset;
  assign read_addr_full_next = read_issue ? 1'b0 : (read_addr_full || (s_axil_arvalid && arready_reg));
  assign read_valid_next = read_issue || (rvalid_reg && !s_axil_rready);

  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      read_addr_full <= 1'b0;
    end else begin
      read_addr_full <= read_addr_full_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (link_reset) begin
      arready_reg <= 1'b0;
    end else begin
      arready_reg <= !read_addr_full_next && !read_valid_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (lite_rst) begin
      rvalid_reg <= 1'b0;
    end else begin
      rvalid_reg <= read_valid_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (s_axil_arvalid && arready_reg) begin
      read_addr <= s_axil_araddr[11:2];
    end
  end

  // The seam flag of stepping B0 reads 0 here, through a kept buffer that
  // holds the read path and its register bit in place for the respin
  tench_keep_buffer u_seam_flag (
    .in  (1'b0),
    .out (seam_flag)
  );

  assign status = {25'd0, seam_flag, window_open, evict_busy, evict_map_sel, lookup_map_sel, core_active, swap_request};

  // read data
  always_comb begin
    read_value = 32'd0;
    if (!read_addr[11]) begin
      case (read_addr[10:2])
        AddrCtrl: read_value = {31'd0, swap_request};
        AddrStatus: read_value = status;
        AddrFrame: read_value = {19'd0, setting_frame_h_m1, 3'd0, setting_frame_w_m1};
        AddrOutBaseLow: read_value = {setting_out_base[31:6], 6'd0};
        AddrOutBaseHigh: read_value = {24'd0, setting_out_base[39:32]};
        AddrMetaBaseLow: read_value = {setting_meta_base[31:5], 5'd0};
        AddrMetaBaseHigh: read_value = {24'd0, setting_meta_base[39:32]};
        AddrDropCount: read_value = {16'd0, drop_count};
        AddrErrorCount: read_value = {16'd0, error_count};
        AddrFrameCount: read_value = {16'd0, frame_count};
        AddrBrespCount: read_value = {16'd0, bresp_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk_lite) begin
    if (read_issue) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

  // checks
  ack_only_for_request: assert property (@(posedge clk_lite) disable iff (lite_rst !== 1'b0) !swap_request |-> !swap_ack);

endmodule
