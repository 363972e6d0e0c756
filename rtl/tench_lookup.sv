// Region lookup. The command at the queue head reads its map word, unless
// it is the word read last, and moves into the packed-address stage, which
// checks the region's entry and forms the bank and bank address. Regions are
// aligned to their size, so the packed address is the offset with the quad
// position in its low bits and needs no adder. An output register with a
// skid entry keeps q_ready off the tile store's grant.
module tench_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [1:0]   q_cmd,
  input  logic [4:0]   q_region_x,
  input  logic [4:0]   q_region_y,
  input  logic [4:0]   q_quad_x,
  input  logic [4:0]   q_quad_y,
  input  logic [3:0]   q_mask,
  input  logic [127:0] q_color,

  output logic         lk_map_req,
  output logic         lk_map_sel,
  output logic [7:0]   lk_map_addr,
  input  logic         lk_map_gnt,
  input  logic [63:0]  lk_map_rdata,

  input  logic         lookup_map_sel,
  input  logic [4:0]   lookup_frame_w_m1,
  input  logic [4:0]   lookup_frame_h_m1,
  input  logic         frame_end_ready,
  output logic         frame_end_pass,

  output logic         count_drop,
  output logic         count_error,

  output logic         g_valid,
  input  logic         g_ready,
  output logic [1:0]   g_kind,
  output logic [1:0]   g_bank,
  output logic [7:0]   g_index,
  output logic [3:0]   g_mask,
  output logic [127:0] g_color,
  output logic [9:0]   g_bin
);

  localparam logic [1:0] CmdQuad = 2'd0;
  localparam logic [1:0] CmdBinEnd = 2'd1;
  localparam logic [1:0] CmdFrameEnd = 2'd2;
  localparam logic [1:0] CmdReserved = 2'd3;

  localparam logic [1:0] KindQuad = 2'd0;
  localparam logic [1:0] KindBinEnd = 2'd1;
  localparam logic [1:0] KindFrameEnd = 2'd2;

  localparam int OutWidth = 2 + 2 + 8 + 4 + 128 + 10;

  // map-read stage
  logic       head_is_quad;
  logic       head_is_frame_end;
  logic [7:0] head_word;
  logic       cache_valid;
  logic [7:0] cache_tag;
  logic       cache_hit;
  logic       need_read;
  logic       stage_free;
  logic       move;

  // packed-address stage
  logic         addr_valid;
  logic [1:0]   addr_cmd;
  logic [1:0]   addr_entry_select;
  logic         addr_outside;
  logic         addr_is_quad;
  logic         addr_is_reserved;
  logic         addr_passes;
  logic         addr_half_fits;
  logic         addr_quarter_fits;
  logic [4:2]   addr_quad_x;
  logic [4:0]   addr_quad_y;
  logic [1:0]   addr_bank;
  logic [3:0]   addr_mask;
  logic [127:0] addr_color;
  logic         addr_from_map;
  logic         cache_load;
  logic [63:0]  cache_data;
  logic [9:0]   open_bin;

  logic [15:0]  map_entry;
  logic [15:0]  cache_entry;
  logic [15:0]  entry;
  logic [1:0]   rate;
  logic [13:0]  offset;
  logic         rate_fits;
  logic         region_good;
  logic         bin_match;
  logic         is_error;
  logic         is_drop;
  logic [7:0]   local_index;
  logic [7:0]   word_index;
  logic         leave;
  logic         forward;
  logic [1:0]   kind;
  logic [OutWidth-1:0] result;

  // output register and skid entry
  logic                skid_valid;
  logic [OutWidth-1:0] skid;
  logic                output_load;
  logic                hold;
  logic                output_clk;

  // map-read stage
  assign head_is_quad = q_cmd == CmdQuad;
  assign head_is_frame_end = q_cmd == CmdFrameEnd;
  assign head_word = {q_region_y, q_region_x[4:2]};
  assign cache_hit = cache_valid && cache_tag == head_word;
  assign need_read = head_is_quad && !cache_hit;
  assign stage_free = !addr_valid || !skid_valid;

  assign lk_map_req = q_valid && need_read && stage_free;
  assign lk_map_sel = lookup_map_sel;
  assign lk_map_addr = head_word;

  assign q_ready = stage_free && (!need_read || lk_map_gnt) && (!head_is_frame_end || frame_end_ready);
  assign move = q_valid && q_ready;
  assign frame_end_pass = move && head_is_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= 1'b0;
    end else if (frame_end_pass) begin
      cache_valid <= 1'b0;
    end else if (move && need_read) begin
      cache_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (move && need_read) begin
      cache_tag <= head_word;
    end
  end

  // packed-address stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
      addr_from_map <= 1'b0;
      cache_load <= 1'b0;
    end else begin
      if (move) begin
        addr_valid <= 1'b1;
      end else if (leave) begin
        addr_valid <= 1'b0;
      end
      addr_from_map <= move && need_read;
      cache_load <= move && need_read;
    end
  end

  // Loaded whenever the stage is free rather than on a move, which keeps
  // the map grant off these enables. Without a move addr_valid stays low.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      addr_cmd <= q_cmd;
      addr_entry_select <= q_region_x[1:0];
      addr_outside <= (q_region_x > lookup_frame_w_m1) || (q_region_y > lookup_frame_h_m1);
      addr_is_quad <= q_cmd == CmdQuad;
      addr_is_reserved <= q_cmd == CmdReserved;
      addr_passes <= q_cmd == CmdBinEnd || q_cmd == CmdFrameEnd;
      addr_half_fits <= !q_quad_x[4] && !q_quad_y[4];
      addr_quarter_fits <= q_quad_x[4:3] == 2'd0 && q_quad_y[4:3] == 2'd0;
      addr_quad_x <= q_quad_x[4:2];
      addr_quad_y <= q_quad_y;
      addr_bank <= {q_quad_x[1] ^ q_quad_y[0], q_quad_x[0]};
      addr_mask <= q_mask;
      addr_color <= q_color;
    end
  end

  // The map word is valid only in the cycle after the read, so keep it.
  // cache_load is a copy of addr_from_map that takes the 64 enables off the
  // map data select.
  always_ff @(posedge clk) begin
    if (cache_load) begin
      cache_data <= lk_map_rdata;
    end
  end

  // packed address and checks
  // Pick the region's entry from each source first, so the late map data
  // meets one narrow select
  assign map_entry = lk_map_rdata[16 * addr_entry_select +: 16];
  assign cache_entry = cache_data[16 * addr_entry_select +: 16];
  assign entry = addr_from_map ? map_entry : cache_entry;
  assign rate = entry[1:0];
  assign offset = entry[15:2];

  // Position checks are decoded a stage early, so only the rate selects here
  always_comb begin
    case (rate)
      2'd0: begin
        rate_fits = offset[3:0] == 4'd0;
        local_index = {addr_quad_y, addr_quad_x[4:2]};
      end
      2'd1: begin
        rate_fits = offset[1:0] == 2'd0 && addr_half_fits;
        local_index = {2'b00, addr_quad_y[3:0], addr_quad_x[3:2]};
      end
      2'd2: begin
        rate_fits = addr_quarter_fits;
        local_index = {4'd0, addr_quad_y[2:0], addr_quad_x[2]};
      end
      default: begin
        rate_fits = 1'b0;
        local_index = {4'd0, addr_quad_y[2:0], addr_quad_x[2]};
      end
    endcase
  end

  assign region_good = rate_fits && !addr_outside;
  assign bin_match = offset[13:4] == open_bin;
  assign is_error = addr_is_reserved || (addr_is_quad && !region_good);
  assign is_drop = addr_is_quad && region_good && !bin_match;
  assign word_index = {offset[3:0], 4'd0} | local_index;

  assign leave = addr_valid && !skid_valid;
  assign forward = addr_passes || (addr_is_quad && region_good && bin_match);
  assign kind = (addr_cmd == CmdFrameEnd) ? KindFrameEnd : (addr_cmd == CmdBinEnd) ? KindBinEnd : KindQuad;
  assign result = {kind, addr_bank, word_index, addr_mask, addr_color, open_bin};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_drop <= 1'b0;
      count_error <= 1'b0;
    end else begin
      count_drop <= leave && is_drop;
      count_error <= leave && is_error;
    end
  end

  // open bin, cleared when a frame end passes the map-read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      open_bin <= 10'd0;
    end else if (frame_end_pass) begin
      open_bin <= 10'd0;
    end else if (leave && addr_cmd == CmdBinEnd) begin
      open_bin <= open_bin + 10'd1;
    end
  end

  // output register with skid entry
  // Written as sums of products so that the map data (through forward)
  // and the grant (through hold) each meet the last gates only.
  assign hold = g_valid && !g_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      g_valid <= hold || skid_valid || (leave && forward);
      skid_valid <= hold && (skid_valid || (leave && forward));
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      skid <= result;
    end
  end

  // The output register is the tile store's grant stage, and its hold
  // comes from the grant late in the cycle. A clock gate takes that late
  // enable on one pin instead of a buffer tree over 154 enables.
  assign output_load = !hold && (skid_valid || leave);

  tench_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      {g_kind, g_bank, g_index, g_mask, g_color, g_bin} <= skid;
    end else begin
      {g_kind, g_bank, g_index, g_mask, g_color, g_bin} <= result;
    end
  end

  // checks
  map_read_only_when_granted: assert property (@(posedge clk) disable iff (rst !== 1'b0) (lk_map_req && !lk_map_gnt) |-> !q_ready);
  frame_end_waits: assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_end_pass |-> frame_end_ready);

endmodule
