// The block's netlist with its functional inputs quiet, for the netlist
// benches (scan shift, four-state reset). The bench drives the clock, the
// resets, lite_phase, the scan inputs and the AXI ready inputs, and reads
// the scan outputs and the ten control outputs.
`timescale 1ps/1ps
module tench_netlist_dut (
  input  logic       clk,
  input  logic       lite_phase,
  input  logic       rst_n,
  input  logic       s_axil_aresetn,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [7:0] scan_in,
  input  logic       axi_ready,
  output logic [7:0] scan_out,
  // s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
  // s_axil_awready, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid,
  // frag_ready, from bit 9 down
  output logic [9:0] controls
);

  logic           frag_ready;
  logic           m_axi_awvalid;
  logic [39:0]    m_axi_awaddr;
  logic [7:0]     m_axi_awlen;
  logic [2:0]     m_axi_awsize;
  logic [1:0]     m_axi_awburst;
  logic           m_axi_wvalid;
  logic [255:0]   m_axi_wdata;
  logic [31:0]    m_axi_wstrb;
  logic           m_axi_wlast;
  logic           m_axi_bready;
  logic           s_axil_awready;
  logic           s_axil_wready;
  logic           s_axil_bvalid;
  logic [1:0]     s_axil_bresp;
  logic           s_axil_arready;
  logic           s_axil_rvalid;
  logic [31:0]    s_axil_rdata;
  logic [1:0]     s_axil_rresp;

  assign controls = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                     m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid, frag_ready};

  tench_rop dut (
    .clk            (clk),
    .lite_phase     (lite_phase),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frag_valid     (1'b0),
    .frag_ready     (frag_ready),
    .frag_cmd       (2'd0),
    .frag_region_x  (5'd0),
    .frag_region_y  (5'd0),
    .frag_quad_x    (5'd0),
    .frag_quad_y    (5'd0),
    .frag_mask      (4'd0),
    .frag_color     (128'd0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (axi_ready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (axi_ready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

endmodule
