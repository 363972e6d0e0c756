// Tench-ROP foveated render-target writer, top level (wiring only)
module tench_rop #(
  parameter int UPSCALE_LANES = 2
) (
  // clock, reset and test
  input  logic         clk,
  input  logic         lite_phase,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched after synthesis, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // fragment stream
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [1:0]   frag_cmd,
  input  logic [4:0]   frag_region_x,
  input  logic [4:0]   frag_region_y,
  input  logic [4:0]   frag_quad_x,
  input  logic [4:0]   frag_quad_y,
  input  logic [3:0]   frag_mask,
  input  logic [127:0] frag_color,

  // AXI4 write master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // clocks and resets
  logic clk_lite;
  logic rst;
  logic lite_rst;

  // queue to lookup
  logic         core_active;
  logic         q_valid;
  logic         q_ready;
  logic [1:0]   q_cmd;
  logic [4:0]   q_region_x;
  logic [4:0]   q_region_y;
  logic [4:0]   q_quad_x;
  logic [4:0]   q_quad_y;
  logic [3:0]   q_mask;
  logic [127:0] q_color;
  // Occupancy for the B0 arbiter change; it has no load in A0 and its
  // registers are kept by synthesis for the respin
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   queue_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup map port and frame set
  logic         lk_map_req;
  logic         lk_map_sel;
  logic [7:0]   lk_map_addr;
  logic         lk_map_gnt;
  logic [63:0]  lk_map_rdata;
  logic         lookup_map_sel;
  logic [4:0]   lookup_frame_w_m1;
  logic [4:0]   lookup_frame_h_m1;
  logic         frame_end_ready;
  logic         frame_end_pass;
  logic         count_drop;
  logic         count_error;

  // lookup to tile store
  logic         g_valid;
  logic         g_ready;
  logic [1:0]   g_kind;
  logic [1:0]   g_bank;
  logic [7:0]   g_index;
  logic [3:0]   g_mask;
  logic [127:0] g_color;
  logic [9:0]   g_bin;

  // eviction commands and reads
  logic         ev_cmd_valid;
  logic         ev_cmd_ready;
  logic         ev_cmd_frame_end;
  logic [9:0]   ev_cmd_bin;
  logic         ev_idle;
  logic         ev_busy;
  logic         ev_rd_valid;
  logic [3:0]   ev_rd_en;
  logic [31:0]  ev_rd_addr;
  logic [3:0]   ev_rd_last;
  logic         ev_rd_accept;
  logic [511:0] ev_rd_data;
  logic         ev_done;

  // eviction map port and eviction set
  logic         ev_map_req;
  logic         ev_map_sel;
  logic [7:0]   ev_map_addr;
  logic [63:0]  ev_map_rdata;
  logic         evict_map_sel;
  logic [4:0]   evict_frame_w_m1;
  logic [4:0]   evict_frame_h_m1;
  logic [39:0]  evict_out_base;
  logic [39:0]  evict_meta_base;
  logic         evict_frame_adopt;

  // map window
  logic         win_req;
  logic         win_sel;
  logic [7:0]   win_addr;
  logic [63:0]  win_wdata;

  // AXI4-Lite registers to frame control
  logic         swap_request;
  logic         swap_ack;
  logic [4:0]   setting_frame_w_m1;
  logic [4:0]   setting_frame_h_m1;
  logic [39:6]  setting_out_base;
  logic [39:5]  setting_meta_base;
  logic         window_toggle;
  logic [7:0]   window_addr;
  logic [63:0]  window_data;
  logic         window_open;
  logic [15:0]  drop_count;
  logic [15:0]  error_count;
  logic [15:0]  frame_count;
  logic [15:0]  bresp_count;

  // blocks, coded blocks and packed beats
  logic         blk_valid;
  logic         blk_ready;
  logic [511:0] blk_pixels;
  logic [39:0]  blk_addr;
  logic [7:0]   blk_index;
  logic         blk_region_last;
  logic [39:0]  blk_meta_addr;
  logic         cb_valid;
  logic         cb_ready;
  logic [31:0]  cb_base;
  logic [539:0] cb_delta;
  logic [15:0]  cb_width;
  logic [39:6]  cb_addr;
  logic [7:0]   cb_index;
  logic         cb_region_last;
  logic [39:5]  cb_meta_addr;
  logic         pk_valid;
  logic         pk_ready;
  logic [255:0] pk_beat0;
  logic [255:0] pk_beat1;
  logic         pk_coded;
  logic [39:6]  pk_addr;
  logic [7:0]   pk_index;
  logic         pk_region_last;
  logic [39:5]  pk_meta_addr;
  logic         count_bresp;

  assign scan_out = 8'd0;

  tench_clock_reset u_clock_reset (
    .clk            (clk),
    .lite_phase     (lite_phase),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_mode      (scan_mode),
    .clk_lite       (clk_lite),
    .rst            (rst),
    .lite_rst       (lite_rst)
  );

  tench_input_queue u_input_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .core_active   (core_active),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_cmd      (frag_cmd),
    .frag_region_x (frag_region_x),
    .frag_region_y (frag_region_y),
    .frag_quad_x   (frag_quad_x),
    .frag_quad_y   (frag_quad_y),
    .frag_mask     (frag_mask),
    .frag_color    (frag_color),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_cmd         (q_cmd),
    .q_region_x    (q_region_x),
    .q_region_y    (q_region_y),
    .q_quad_x      (q_quad_x),
    .q_quad_y      (q_quad_y),
    .q_mask        (q_mask),
    .q_color       (q_color),
    .queue_count   (queue_count)
  );

  tench_lookup u_lookup (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .q_valid           (q_valid),
    .q_ready           (q_ready),
    .q_cmd             (q_cmd),
    .q_region_x        (q_region_x),
    .q_region_y        (q_region_y),
    .q_quad_x          (q_quad_x),
    .q_quad_y          (q_quad_y),
    .q_mask            (q_mask),
    .q_color           (q_color),
    .lk_map_req        (lk_map_req),
    .lk_map_sel        (lk_map_sel),
    .lk_map_addr       (lk_map_addr),
    .lk_map_gnt        (lk_map_gnt),
    .lk_map_rdata      (lk_map_rdata),
    .lookup_map_sel    (lookup_map_sel),
    .lookup_frame_w_m1 (lookup_frame_w_m1),
    .lookup_frame_h_m1 (lookup_frame_h_m1),
    .frame_end_ready   (frame_end_ready),
    .frame_end_pass    (frame_end_pass),
    .count_drop        (count_drop),
    .count_error       (count_error),
    .g_valid           (g_valid),
    .g_ready           (g_ready),
    .g_kind            (g_kind),
    .g_bank            (g_bank),
    .g_index           (g_index),
    .g_mask            (g_mask),
    .g_color           (g_color),
    .g_bin             (g_bin)
  );

  tench_map_store u_map_store (
    .clk          (clk),
    .rst          (rst),
    .lk_map_req   (lk_map_req),
    .lk_map_sel   (lk_map_sel),
    .lk_map_addr  (lk_map_addr),
    .lk_map_gnt   (lk_map_gnt),
    .lk_map_rdata (lk_map_rdata),
    .ev_map_req   (ev_map_req),
    .ev_map_sel   (ev_map_sel),
    .ev_map_addr  (ev_map_addr),
    .ev_map_rdata (ev_map_rdata),
    .win_req      (win_req),
    .win_sel      (win_sel),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata)
  );

  tench_tile_store u_tile_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .g_valid          (g_valid),
    .g_ready          (g_ready),
    .g_kind           (g_kind),
    .g_bank           (g_bank),
    .g_index          (g_index),
    .g_mask           (g_mask),
    .g_color          (g_color),
    .g_bin            (g_bin),
    .ev_cmd_valid     (ev_cmd_valid),
    .ev_cmd_ready     (ev_cmd_ready),
    .ev_cmd_frame_end (ev_cmd_frame_end),
    .ev_cmd_bin       (ev_cmd_bin),
    .ev_idle          (ev_idle),
    .ev_rd_valid      (ev_rd_valid),
    .ev_rd_en         (ev_rd_en),
    .ev_rd_addr       (ev_rd_addr),
    .ev_rd_last       (ev_rd_last),
    .ev_rd_accept     (ev_rd_accept),
    .ev_rd_data       (ev_rd_data),
    .ev_done          (ev_done)
  );

  tench_upscaler #(
    .UPSCALE_LANES (UPSCALE_LANES)
  ) u_upscaler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ev_cmd_valid      (ev_cmd_valid),
    .ev_cmd_ready      (ev_cmd_ready),
    .ev_cmd_frame_end  (ev_cmd_frame_end),
    .ev_cmd_bin        (ev_cmd_bin),
    .ev_idle           (ev_idle),
    .ev_busy           (ev_busy),
    .ev_rd_valid       (ev_rd_valid),
    .ev_rd_en          (ev_rd_en),
    .ev_rd_addr        (ev_rd_addr),
    .ev_rd_last        (ev_rd_last),
    .ev_rd_accept      (ev_rd_accept),
    .ev_rd_data        (ev_rd_data),
    .ev_done           (ev_done),
    .ev_map_req        (ev_map_req),
    .ev_map_sel        (ev_map_sel),
    .ev_map_addr       (ev_map_addr),
    .ev_map_rdata      (ev_map_rdata),
    .evict_map_sel     (evict_map_sel),
    .evict_frame_w_m1  (evict_frame_w_m1),
    .evict_frame_h_m1  (evict_frame_h_m1),
    .evict_out_base    (evict_out_base),
    .evict_meta_base   (evict_meta_base),
    .evict_frame_adopt (evict_frame_adopt),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_pixels        (blk_pixels),
    .blk_addr          (blk_addr),
    .blk_index         (blk_index),
    .blk_region_last   (blk_region_last),
    .blk_meta_addr     (blk_meta_addr)
  );

  tench_compressor u_compressor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_pixels      (blk_pixels),
    .blk_addr        (blk_addr),
    .blk_index       (blk_index),
    .blk_region_last (blk_region_last),
    .blk_meta_addr   (blk_meta_addr),
    .cb_valid        (cb_valid),
    .cb_ready        (cb_ready),
    .pk_valid        (pk_valid),
    .cb_base         (cb_base),
    .cb_delta        (cb_delta),
    .cb_width        (cb_width),
    .cb_addr         (cb_addr),
    .cb_index        (cb_index),
    .cb_region_last  (cb_region_last),
    .cb_meta_addr    (cb_meta_addr)
  );

  tench_packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_base        (cb_base),
    .cb_delta       (cb_delta),
    .cb_width       (cb_width),
    .cb_addr        (cb_addr),
    .cb_index       (cb_index),
    .cb_region_last (cb_region_last),
    .cb_meta_addr   (cb_meta_addr),
    .pk_valid       (pk_valid),
    .pk_ready       (pk_ready),
    .pk_beat0       (pk_beat0),
    .pk_beat1       (pk_beat1),
    .pk_coded       (pk_coded),
    .pk_addr        (pk_addr),
    .pk_index       (pk_index),
    .pk_region_last (pk_region_last),
    .pk_meta_addr   (pk_meta_addr)
  );

  tench_axi_writer u_axi_writer (
    .clk            (clk),
    .rst            (rst),
    .pk_valid       (pk_valid),
    .pk_ready       (pk_ready),
    .pk_beat0       (pk_beat0),
    .pk_beat1       (pk_beat1),
    .pk_coded       (pk_coded),
    .pk_addr        (pk_addr),
    .pk_index       (pk_index),
    .pk_region_last (pk_region_last),
    .pk_meta_addr   (pk_meta_addr),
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
    .count_bresp    (count_bresp)
  );

  tench_frame_ctrl u_frame_ctrl (
    .clk                (clk),
    .rst                (rst),
    .lite_rst           (lite_rst),
    .swap_request       (swap_request),
    .swap_ack           (swap_ack),
    .setting_frame_w_m1 (setting_frame_w_m1),
    .setting_frame_h_m1 (setting_frame_h_m1),
    .setting_out_base   (setting_out_base),
    .setting_meta_base  (setting_meta_base),
    .window_toggle      (window_toggle),
    .window_addr        (window_addr),
    .window_data        (window_data),
    .window_open        (window_open),
    .win_req            (win_req),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_wdata          (win_wdata),
    .core_active        (core_active),
    .lookup_map_sel     (lookup_map_sel),
    .lookup_frame_w_m1  (lookup_frame_w_m1),
    .lookup_frame_h_m1  (lookup_frame_h_m1),
    .frame_end_ready    (frame_end_ready),
    .frame_end_pass     (frame_end_pass),
    .evict_map_sel      (evict_map_sel),
    .evict_frame_w_m1   (evict_frame_w_m1),
    .evict_frame_h_m1   (evict_frame_h_m1),
    .evict_out_base     (evict_out_base),
    .evict_meta_base    (evict_meta_base),
    .evict_frame_adopt  (evict_frame_adopt),
    .count_drop         (count_drop),
    .count_error        (count_error),
    .count_bresp        (count_bresp),
    .drop_count         (drop_count),
    .error_count        (error_count),
    .frame_count        (frame_count),
    .bresp_count        (bresp_count)
  );

  tench_axil_regs u_axil_regs (
    .clk_lite           (clk_lite),
    .lite_rst           (lite_rst),
    .core_rst           (rst),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .swap_request       (swap_request),
    .swap_ack           (swap_ack),
    .setting_frame_w_m1 (setting_frame_w_m1),
    .setting_frame_h_m1 (setting_frame_h_m1),
    .setting_out_base   (setting_out_base),
    .setting_meta_base  (setting_meta_base),
    .window_toggle      (window_toggle),
    .window_addr        (window_addr),
    .window_data        (window_data),
    .window_open        (window_open),
    .core_active        (core_active),
    .lookup_map_sel     (lookup_map_sel),
    .evict_map_sel      (evict_map_sel),
    .evict_busy         (ev_busy),
    .drop_count         (drop_count),
    .error_count        (error_count),
    .frame_count        (frame_count),
    .bresp_count        (bresp_count)
  );

  // Checks

  // Blend loop, front part. A quad taken at the fragment port into an empty
  // queue, and held neither at the queue head nor at the grant on its way,
  // stands at the grant stage four cycles after acceptance, unless the
  // lookup drops it and counts it. With the four cycles from grant to bank
  // write that the tile store checks, a quad is written eight cycles after
  // acceptance, inside the nine that the blend loop allows.
  accept_to_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(frag_valid && frag_ready && frag_cmd == 2'd0 && rst === 1'b0, 4)
    && $past(queue_count == {3'd0, q_valid} && (!q_valid || q_ready) && (!g_valid || g_ready) && rst === 1'b0, 3)
    && $past((!q_valid || q_ready) && (!g_valid || g_ready) && rst === 1'b0, 2)
    && $past((!q_valid || q_ready) && (!g_valid || g_ready) && rst === 1'b0, 1)
    |-> (g_valid ? (g_kind == 2'd0 && g_mask == $past(frag_mask, 4) && g_color == $past(frag_color, 4))
                 : (count_drop || count_error)));

endmodule
