// Tile store: four quad banks, their port arbiter, write buffers and the blend pipeline.
// A quad is granted its bank's read port at the grant stage and is blended over the word
// in blend 1 and 2; its result reaches the bank, or the bank's write buffer, exactly four
// cycles after the grant. Results still in flight are forwarded into blend 1, and the
// written and pending bits decide what an unwritten or still-evicting word reads as.
module tench_tile_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         g_valid,
  output logic         g_ready,
  input  logic [1:0]   g_kind,
  input  logic [1:0]   g_bank,
  input  logic [7:0]   g_index,
  input  logic [3:0]   g_mask,
  input  logic [127:0] g_color,
  input  logic [9:0]   g_bin,

  output logic         ev_cmd_valid,
  input  logic         ev_cmd_ready,
  output logic         ev_cmd_frame_end,
  output logic [9:0]   ev_cmd_bin,
  input  logic         ev_idle,

  input  logic         ev_rd_valid,
  input  logic [3:0]   ev_rd_en,
  input  logic [31:0]  ev_rd_addr,
  input  logic [3:0]   ev_rd_last,
  output logic         ev_rd_accept,
  output logic [511:0] ev_rd_data,
  input  logic         ev_done
);

  localparam logic [1:0] KIND_QUAD = 2'd0;
  localparam logic [1:0] KIND_BIN_END = 2'd1;
  localparam logic [1:0] KIND_FRAME_END = 2'd2;

  logic [9:0]    g_word;
  logic          is_quad;
  logic          is_bin_end;
  logic          is_frame_end;

  logic          r_valid;
  logic [9:0]    r_word;
  logic [127:0]  r_src;
  logic          r_take_stage;
  logic [3:0]    r_take_tail;
  logic [3:0]    r_take_head;
  logic [3:0]    r_take_bank;

  logic          b1_valid;
  logic [9:0]    b1_word;
  logic [127:0]  b1_src;
  logic [127:0]  b1_rest;
  logic [15:0]   b1_forward_write;
  logic [127:0]  b1_dst;

  logic          b2_valid;
  logic [9:0]    b2_word;

  logic          w_valid;
  logic [9:0]    w_word;
  logic [127:0]  w_data;

  logic [1023:0] written;
  logic [1023:0] pending;
  logic          pending_hit;
  logic          pending_wait;
  logic          evict_armed;
  logic          issue;
  logic          bin_end_ready;

  logic          same_word;
  logic [3:0]    buffer_room;
  logic          quad_ready;
  logic [3:0]    bank_select;
  logic [3:0]    frag_want;
  logic          grant;
  logic [3:0]    evict_go;
  logic [3:0]    evict_pending;
  logic [3:0]    evict_keep;
  logic          evict_read;

  logic [3:0]    bank_write_ready;
  logic [3:0]    bank_write_waiting;
  logic [3:0]    write_go;
  logic [3:0]    write_arrive;
  logic [7:0]    commit_index [4];
  logic [127:0]  commit_data [4];
  logic [1:0]    write_count [4];
  logic [3:0]    next_head_hit;
  logic [3:0]    next_tail_hit;
  logic [127:0]  head_data [4];
  logic [127:0]  tail_data [4];
  logic          stage_hit;
  logic [3:0]    tail_hit;
  logic [3:0]    head_hit;

  logic [3:0]    bank_ce;
  logic [3:0]    bank_we;
  logic [7:0]    bank_addr [4];
  logic [127:0]  bank_rdata [4];

  logic [127:0]  rest;
  logic          forward_write;
  logic          blend_clk;
  logic          blend_enable;
  logic          evict_clk;

  // Command decode
  assign g_word = {g_bank, g_index};
  assign is_quad = g_kind == KIND_QUAD;
  assign is_bin_end = g_kind == KIND_BIN_END;
  assign is_frame_end = g_kind == KIND_FRAME_END;

  // Eviction read port
  // A0 accepts every valid read. The buffer takes the valid, not a constant, so
  // that the paths that B0's refusal term will drive are timed in A0 too; B0
  // replaces its input with the refusal term.
  tench_keep_buffer u_accept (
    .in  (ev_rd_valid),
    .out (ev_rd_accept)
  );

  assign evict_go = ev_rd_en & {4{ev_rd_valid & ev_rd_accept}};

  // Grant
  assign same_word = r_valid && r_word == g_word;
  assign pending_hit = pending[g_word];
  assign quad_ready = g_valid & is_quad & !same_word;
  assign bank_select = 4'b0001 << g_bank;
  assign frag_want = bank_select & buffer_room & {4{quad_ready}};
  assign grant = |(frag_want & ~evict_go) & !pending_hit;

  // Bin end and frame end
  assign bin_end_ready = ev_idle && write_count[0] == 2'd0 && write_count[1] == 2'd0 && write_count[2] == 2'd0 && write_count[3] == 2'd0;
  assign ev_cmd_valid = g_valid & (is_frame_end | (is_bin_end & bin_end_ready));
  assign ev_cmd_frame_end = is_frame_end;
  assign ev_cmd_bin = g_bin;
  assign issue = g_valid & is_bin_end & bin_end_ready & ev_cmd_ready;
  assign g_ready = grant | (ev_cmd_valid & ev_cmd_ready);

  // Reads of an eviction may steal any bank from the bin end on, so from then until the
  // eviction's end a bank admits only as many quads as its write buffer holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_armed <= 1'b0;
    end else if (issue) begin
      evict_armed <= 1'b1;
    end else if (ev_done) begin
      evict_armed <= 1'b0;
    end
  end

  // Written and pending bits
  // A word is marked written from the bank-read stage, which keeps the grant off the 1024
  // enables. The quad behind it cannot be granted to that word in the same cycle, and a bin
  // end waits until nothing of its bin is past the grant, so no reader sees the difference.
  tench_tile_flags u_flags (
    .clk        (clk),
    .rst        (rst),
    .mark       (r_valid),
    .mark_word  (r_word),
    .issue      (issue),
    .evict_done (ev_done),
    .read_last  (evict_go & ev_rd_last),
    .read_addr  (ev_rd_addr),
    .written    (written),
    .pending    (pending)
  );

  // Bank ports
  // A write takes its bank only when neither an eviction read nor the quad at the grant
  // wants it. bank_write_waiting is what the B0 arbiter change reads: a ready write on a bank
  // that no quad at the grant addresses. It leaves out the grant's same-word compare and
  // buffer room, which settle late in the cycle, because the refusal built on it must still
  // reach the write buffers in the same cycle. It passes a kept buffer so that the net
  // survives synthesis. A0 reads it in the write's own term, which it leaves unchanged, so
  // that its paths are timed.
  for (genvar b = 0; b < 4; b++) begin : g_bank_port
    assign write_arrive[b] = w_valid && w_word[9:8] == b;

    tench_keep_buffer u_write_waiting (
      .in  (bank_write_ready[b] & !(g_valid & bank_select[b])),
      .out (bank_write_waiting[b])
    );

    assign write_go[b] = (bank_write_waiting[b] | (bank_write_ready[b] & g_valid & bank_select[b] & !frag_want[b])) & !evict_go[b];

    // Uncommitted writes granted to this bank, at most three
    // Two fit the buffer with every later cycle stolen by an eviction read; without
    // eviction reads the bank drains whenever no quad reads it, so three are safe.
    assign buffer_room[b] = write_count[b] == 2'd0 || write_count[b] == 2'd1 || (write_count[b] == 2'd2 && !evict_armed);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_count[b] <= 2'd0;
      end else begin
        // A granted quad holds the port, so a grant and a commit never meet at one bank, and the
        // late grant only picks between the counts formed from the register.
        if (grant && bank_select[b]) begin
          write_count[b] <= write_count[b] + 2'd1;
        end else if (write_go[b]) begin
          write_count[b] <= write_count[b] - 2'd1;
        end
      end
    end

    tench_tile_write_buffer u_buffer (
      .clk          (clk),
      .rst          (rst),
      .arrive       (write_arrive[b]),
      .arrive_index (w_word[7:0]),
      .arrive_data  (w_data),
      .commit       (write_go[b]),
      .write_ready  (bank_write_ready[b]),
      .commit_index (commit_index[b]),
      .commit_data  (commit_data[b]),
      .lookup_index  (g_index),
      .next_head_hit (next_head_hit[b]),
      .next_tail_hit (next_tail_hit[b]),
      .head_data     (head_data[b]),
      .tail_data     (tail_data[b])
    );

    assign bank_ce[b] = evict_go[b] | write_go[b] | (frag_want[b] & !pending_wait);
    assign bank_we[b] = write_go[b];
    assign bank_addr[b] = evict_go[b] ? ev_rd_addr[8*b +: 8] : (frag_want[b] ? g_index : commit_index[b]);

    tench_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (commit_data[b]),
      .rdata (bank_rdata[b])
    );

    // Eviction read data, zero where the word was not pending
    assign evict_pending[b] = pending[{b[1:0], ev_rd_addr[8*b +: 8]}];

    always_ff @(posedge clk) begin
      if (rst) begin
        evict_keep[b] <= 1'b0;
      end else begin
        evict_keep[b] <= evict_go[b] & evict_pending[b];
      end
    end

    always_ff @(posedge evict_clk) begin
      ev_rd_data[128*b +: 128] <= bank_rdata[b] & {128{evict_keep[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_read <= 1'b0;
    end else begin
      evict_read <= |evict_go;
    end
  end

  tench_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_read),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  // A quad held on a pending word keeps its address on the bank, and from its second cycle
  // there also no enable, to save power. The register leaves the 1024-word pending lookup off
  // the bank enables. It is cleared whenever a last read offered on the quad's bank or the
  // eviction's end may release the word, so a granted quad always has its read. The offer is
  // taken without its valid and accept, which come late from the upscaler and B0's arbiter.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_wait <= 1'b0;
    end else begin
      pending_wait <= g_valid && is_quad && pending_hit && !ev_done && !(|(ev_rd_en & ev_rd_last & bank_select));
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      r_valid <= grant;
      b1_valid <= r_valid;
      b2_valid <= b1_valid;
      w_valid <= b2_valid;
    end
  end

  // Blend datapath clock, running while a quad is granted or in bank read, blend 1 or blend 2
  assign blend_enable = grant | r_valid | b1_valid | b2_valid;

  tench_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_enable),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  // Forwarding choice for the bank-read stage
  // Every write to this word that the bank read misses is then in the bank-write stage or
  // the write buffer, and by blend 1 it is either still buffered or was committed in the
  // cycle before, so one youngest-first choice covers both. The choice is made here, from
  // the quad in blend 2 and the buffers as they will stand, and registered one-hot so that
  // the bank-read stage has only the wide select left.
  assign stage_hit = b2_valid && b2_word == g_word;
  assign tail_hit = bank_select & next_tail_hit;
  assign head_hit = bank_select & next_head_hit & ~next_tail_hit;

  // Grant to bank read
  // Uncovered samples get zero source and zero alpha, which blends to the destination unchanged.
  always_ff @(posedge blend_clk) begin
    r_word <= g_word;
    for (int k = 0; k < 4; k++) begin
      r_src[32*k +: 32] <= g_mask[k] ? g_color[32*k +: 32] : 32'd0;
    end
    r_take_stage <= stage_hit;
    r_take_tail <= tail_hit & {4{!stage_hit}};
    r_take_head <= head_hit & {4{!stage_hit}};
    r_take_bank <= bank_select & ~next_tail_hit & ~next_head_hit & {4{!stage_hit && written[g_word]}};
  end

  // Bank read: forwarding select
  // An unwritten word selects nothing and reads as zero. The quad two ahead is compared here
  // and forwarded from the bank-write stage in blend 1.
  always_comb begin
    rest = {128{r_take_stage}} & w_data;
    for (int b = 0; b < 4; b++) begin
      rest = rest | ({128{r_take_tail[b]}} & tail_data[b]) | ({128{r_take_head[b]}} & head_data[b]) | ({128{r_take_bank[b]}} & bank_rdata[b]);
    end
  end

  assign forward_write = b2_valid && b2_word == r_word;

  always_ff @(posedge blend_clk) begin
    b1_word <= r_word;
    b1_src <= r_src;
    b1_rest <= rest;
    b1_forward_write <= {16{forward_write}};
  end

  // Blend 1 and blend 2
  // One copy of the forwarding select per byte, because each byte drives its multiplier's
  // partial products and one register could not reach all 128 in time.
  for (genvar k = 0; k < 16; k++) begin : g_dst
    assign b1_dst[8*k +: 8] = b1_forward_write[k] ? w_data[8*k +: 8] : b1_rest[8*k +: 8];
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    tench_blend_lane u_lane (
      .clk        (blend_clk),
      .next_alpha (r_src[32*k + 24 +: 8]),
      .src        (b1_src[32*k +: 32]),
      .dst        (b1_dst[32*k +: 32]),
      .result     (w_data[32*k +: 32])
    );
  end

  always_ff @(posedge blend_clk) begin
    b2_word <= b1_word;
    w_word <= b2_word;
  end

  // Checks
  grant_to_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(grant && rst === 1'b0, 4) && $past(rst === 1'b0, 3) && $past(rst === 1'b0, 2) && $past(rst === 1'b0, 1) |-> w_valid && w_word == $past(g_word, 4));
  write_after_grant: assert property (@(posedge clk) disable iff (rst !== 1'b0) w_valid |-> $past(grant, 4));
  no_same_word_behind: assert property (@(posedge clk) disable iff (rst !== 1'b0) (r_valid && b1_valid) |-> r_word != b1_word);
  forward_one_hot: assert property (@(posedge clk) disable iff (rst !== 1'b0) r_valid |-> $onehot0({r_take_stage, r_take_tail, r_take_head, r_take_bank}));
  pending_wait_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0) pending_wait |-> pending_hit);
  no_mark_at_issue: assert property (@(posedge clk) disable iff (rst !== 1'b0) issue |-> !r_valid);
  no_reserved_kind: assert property (@(posedge clk) disable iff (rst !== 1'b0) g_valid |-> g_kind != 2'd3);
  evict_data_timing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(ev_rd_valid && ev_rd_accept, 2) |-> $stable(ev_rd_data));

  for (genvar b = 0; b < 4; b++) begin : g_check
    pending_never_written: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_go[b] |-> !pending[{b[1:0], commit_index[b]}]);
    grant_holds_port: assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant && bank_select[b]) |-> !write_go[b]);
  end

endmodule
