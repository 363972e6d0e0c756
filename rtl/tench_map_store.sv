// Two foveation map banks with lookup, eviction and window ports
module tench_map_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        lk_map_req,
  input  logic        lk_map_sel,
  input  logic [7:0]  lk_map_addr,
  output logic        lk_map_gnt,
  output logic [63:0] lk_map_rdata,

  input  logic        ev_map_req,
  input  logic        ev_map_sel,
  input  logic [7:0]  ev_map_addr,
  output logic [63:0] ev_map_rdata,

  input  logic        win_req,
  input  logic        win_sel,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata
);

  logic        lookup_read;
  logic [3:0]  lookup_sel_read;
  logic [3:0]  evict_sel_read;
  logic [63:0] rdata [2];

  // The eviction has the port first
  assign lk_map_gnt = !(ev_map_req && ev_map_sel == lk_map_sel);
  assign lookup_read = lk_map_req && lk_map_gnt;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       evict_here;
    logic       lookup_here;
    logic       window_here;
    logic       ce;
    logic [7:0] addr;

    assign evict_here = ev_map_req && ev_map_sel == 1'(b);
    assign lookup_here = lookup_read && lk_map_sel == 1'(b);
    assign window_here = win_req && win_sel == 1'(b);
    assign ce = evict_here || lookup_here || window_here;
    assign addr = window_here ? win_addr : evict_here ? ev_map_addr : lk_map_addr;

    tench_sram_256x64 u_map (
      .clk   (clk),
      .ce    (ce),
      .we    (window_here),
      .addr  (addr),
      .wdata (win_wdata),
      .rdata (rdata[b])
    );
  end

  // read data select
  // The select is kept once per 16-bit entry, because a single register
  // would drive 64 mux pairs right where the late map data arrives.
  always_ff @(posedge clk) begin
    if (lookup_read) begin
      lookup_sel_read <= {4{lk_map_sel}};
    end
    if (ev_map_req) begin
      evict_sel_read <= {4{ev_map_sel}};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign lk_map_rdata[16 * e +: 16] = lookup_sel_read[e] ? rdata[1][16 * e +: 16] : rdata[0][16 * e +: 16];
    assign ev_map_rdata[16 * e +: 16] = evict_sel_read[e] ? rdata[1][16 * e +: 16] : rdata[0][16 * e +: 16];
  end

  // checks
  window_bank_unused: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    win_req |-> !(lookup_read && lk_map_sel == win_sel) && !(ev_map_req && ev_map_sel == win_sel));

endmodule
