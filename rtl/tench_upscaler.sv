// Eviction and upscaling. For each bin we walk the frame's regions in raster
// order, issue one tile read per 4x4 output block (a 2x2 quad group, one word
// a bank) together with any border read, build the block's sample window and
// queue it. UPSCALE_LANES bilinear lanes then take pixels from the queued
// windows in raster order, a cycle's pixels possibly spanning two blocks, and
// the blocks leave on the block stream. Region setups come from the map one
// region ahead, so blocks follow each other across regions without a gap.
module tench_upscaler #(
  parameter int UPSCALE_LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ev_cmd_valid,
  output logic         ev_cmd_ready,
  input  logic         ev_cmd_frame_end,
  input  logic [9:0]   ev_cmd_bin,
  output logic         ev_idle,
  output logic         ev_busy,

  output logic         ev_rd_valid,
  output logic [3:0]   ev_rd_en,
  output logic [31:0]  ev_rd_addr,
  output logic [3:0]   ev_rd_last,
  input  logic         ev_rd_accept,
  input  logic [511:0] ev_rd_data,
  output logic         ev_done,

  output logic         ev_map_req,
  output logic         ev_map_sel,
  output logic [7:0]   ev_map_addr,
  input  logic [63:0]  ev_map_rdata,

  input  logic         evict_map_sel,
  input  logic [4:0]   evict_frame_w_m1,
  input  logic [4:0]   evict_frame_h_m1,
  input  logic [39:0]  evict_out_base,
  input  logic [39:0]  evict_meta_base,
  output logic         evict_frame_adopt,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [511:0] blk_pixels,
  output logic [39:0]  blk_addr,
  output logic [7:0]   blk_index,
  output logic         blk_region_last,
  output logic [39:0]  blk_meta_addr
);

  localparam int LANES = UPSCALE_LANES;
  // Pixel offsets at which a cycle can start inside a block are multiples of STEP
  localparam int STEP = (LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 2 : 1);
  localparam int POSITIONS = 16 / STEP;
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int ROW_OFFSET_MAX = (STEP >= 4) ? 0 : 4 - STEP;
  localparam int SLOTS = (ROW_OFFSET_MAX + LANES - 1) / 4 + 1;
  localparam int CARRY = LANES - 1;
  // Windows queued or reserved; covers the read-to-window latency at the lane rate
  localparam int DEPTH = (LANES >= 5) ? 4 : ((LANES >= 3) ? 3 : 2);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------
  // Clock gates

  logic front_enable;
  logic front_clk;
  logic lane_enable;
  logic lane_clk;

  tench_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  tench_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------------
  // Command handling

  logic       idle_q;
  logic       walking_q;
  logic       walk_done_q;
  logic       frame_end_q;
  logic       set_valid_q;
  logic       done_q;
  logic       adopt_q;
  logic [9:0] bin_q;

  logic       command_take;
  logic       drained;
  logic       load;
  logic       take;
  logic       bin_finished;

  assign ev_idle = idle_q;
  assign ev_cmd_ready = idle_q && !rst;
  assign ev_done = done_q;
  assign evict_frame_adopt = adopt_q;
  assign command_take = ev_cmd_valid && idle_q;

  // Region pointer and the setup of the region it points at
  logic [4:0]  pointer_x_q;
  logic [4:0]  pointer_y_q;
  logic        pointer_end_q;
  logic        next_valid_q;
  logic [1:0]  next_rate_q;
  logic        next_reserved_q;
  logic [13:0] next_offset_q;
  logic [1:0]  next_rate_left_q;
  logic [1:0]  next_rate_up_q;
  logic [1:0]  next_rate_right_q;
  logic [1:0]  next_rate_down_q;

  logic        next_in_bin;
  assign next_in_bin = next_offset_q[13:4] <= bin_q;

  // Region being issued
  logic        region_active_q;
  logic [4:0]  region_x_q;
  logic [4:0]  region_y_q;
  logic [1:0]  rate_q;
  logic [3:0]  offset_low_q;
  logic        readable_q;
  logic [1:0]  rate_left_q;
  logic [1:0]  rate_up_q;
  logic [1:0]  rate_right_q;
  logic [1:0]  rate_down_q;
  logic        has_left_q;
  logic        has_up_q;
  logic        has_right_q;
  logic        has_down_q;
  logic        column_slot_q;
  logic [3:0]  block_x_q;
  logic [3:0]  block_y_q;

  logic        region_last_block;
  logic        region_free;
  assign region_last_block = block_x_q == 4'd15 && block_y_q == 4'd15;
  assign region_free = !region_active_q || (load && region_last_block);
  assign take = walking_q && !walk_done_q && region_free && !pointer_end_q && next_valid_q && next_in_bin;
  assign bin_finished = walking_q && !walk_done_q && region_free && (pointer_end_q || (next_valid_q && !next_in_bin));

  logic req_valid_q;
  logic req_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
      walking_q <= 1'b0;
      walk_done_q <= 1'b0;
      frame_end_q <= 1'b0;
      set_valid_q <= 1'b0;
      done_q <= 1'b0;
      adopt_q <= 1'b0;
      bin_q <= 10'd0;
    end else begin
      done_q <= 1'b0;
      adopt_q <= 1'b0;

      if (command_take) begin
        idle_q <= 1'b0;
        if (ev_cmd_frame_end) begin
          frame_end_q <= 1'b1;
        end else begin
          walking_q <= 1'b1;
          walk_done_q <= 1'b0;
          set_valid_q <= 1'b1;
          bin_q <= ev_cmd_bin;
        end
      end

      if (bin_finished) begin
        walk_done_q <= 1'b1;
      end

      // The bin's reads are all performed once its last request is accepted.
      // The idle flag rises a cycle after ev_done so that a new bin's pending
      // words never meet the clear.
      if (walking_q && walk_done_q && (!req_valid_q || req_accept)) begin
        walking_q <= 1'b0;
        walk_done_q <= 1'b0;
        done_q <= 1'b1;
      end
      if (done_q) begin
        idle_q <= 1'b1;
      end

      // A frame end adopts the next set once every earlier block is past the lanes
      if (frame_end_q && drained && !adopt_q) begin
        adopt_q <= 1'b1;
        frame_end_q <= 1'b0;
        set_valid_q <= 1'b0;
      end
      if (adopt_q) begin
        idle_q <= 1'b1;
        set_valid_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Map reads for the region at the pointer: own entry, then the right,
  // lower, left and upper neighbors. Data comes back the next cycle.

  logic       fetch_started_q;
  logic       fetch_busy_q;
  logic [2:0] fetch_step_q;
  logic       capture_q;
  logic [2:0] capture_step_q;

  logic [4:0] pointer_right;
  logic [4:0] pointer_left;
  logic [4:0] pointer_down;
  logic [4:0] pointer_up;
  logic [1:0] capture_entry;
  logic [15:0] captured;
  logic [1:0] captured_rate;

  assign pointer_right = pointer_x_q + 5'd1;
  assign pointer_left = pointer_x_q - 5'd1;
  assign pointer_down = pointer_y_q + 5'd1;
  assign pointer_up = pointer_y_q - 5'd1;

  assign ev_map_req = fetch_busy_q;
  assign ev_map_sel = evict_map_sel;

  always_comb begin
    case (fetch_step_q)
      3'd0:    ev_map_addr = {pointer_y_q, pointer_x_q[4:2]};
      3'd1:    ev_map_addr = {pointer_y_q, pointer_right[4:2]};
      3'd2:    ev_map_addr = {pointer_down, pointer_x_q[4:2]};
      3'd3:    ev_map_addr = {pointer_y_q, pointer_left[4:2]};
      default: ev_map_addr = {pointer_up, pointer_x_q[4:2]};
    endcase
    case (capture_step_q)
      3'd1:    capture_entry = pointer_right[1:0];
      3'd3:    capture_entry = pointer_left[1:0];
      default: capture_entry = pointer_x_q[1:0];
    endcase
    captured = ev_map_rdata[16*capture_entry +: 16];
    // Rate code 3 is taken as quarter rate by the eviction
    captured_rate = (captured[1:0] == 2'd3) ? 2'd2 : captured[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_started_q <= 1'b0;
      fetch_busy_q <= 1'b0;
      fetch_step_q <= 3'd0;
      capture_q <= 1'b0;
      capture_step_q <= 3'd0;
      next_valid_q <= 1'b0;
      pointer_x_q <= 5'd0;
      pointer_y_q <= 5'd0;
      pointer_end_q <= 1'b0;
    end else begin
      capture_q <= fetch_busy_q;
      capture_step_q <= fetch_step_q;

      if (fetch_busy_q) begin
        fetch_step_q <= fetch_step_q + 3'd1;
        if (fetch_step_q == 3'd4) begin
          fetch_busy_q <= 1'b0;
        end
      end else if (!fetch_started_q && set_valid_q && !pointer_end_q && !frame_end_q) begin
        fetch_started_q <= 1'b1;
        fetch_busy_q <= 1'b1;
        fetch_step_q <= 3'd0;
      end

      if (capture_q && capture_step_q == 3'd4) begin
        next_valid_q <= 1'b1;
      end

      if (take) begin
        next_valid_q <= 1'b0;
        fetch_started_q <= 1'b0;
        fetch_busy_q <= 1'b0;
        capture_q <= 1'b0;
        if (pointer_x_q == evict_frame_w_m1) begin
          pointer_x_q <= 5'd0;
          if (pointer_y_q == evict_frame_h_m1) begin
            pointer_end_q <= 1'b1;
          end else begin
            pointer_y_q <= pointer_down;
          end
        end else begin
          pointer_x_q <= pointer_right;
        end
      end

      if (adopt_q) begin
        next_valid_q <= 1'b0;
        fetch_started_q <= 1'b0;
        fetch_busy_q <= 1'b0;
        capture_q <= 1'b0;
        pointer_x_q <= 5'd0;
        pointer_y_q <= 5'd0;
        pointer_end_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      case (capture_step_q)
        3'd0: begin
          next_rate_q <= captured_rate;
          next_reserved_q <= captured[1:0] == 2'd3;
          next_offset_q <= captured[15:2];
        end
        3'd1:    next_rate_right_q <= captured_rate;
        3'd2:    next_rate_down_q <= captured_rate;
        3'd3:    next_rate_left_q <= captured_rate;
        default: next_rate_up_q <= captured_rate;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Region and block sequencing

  logic next_aligned;
  always_comb begin
    case (next_rate_q)
      2'd0:    next_aligned = next_offset_q[3:0] == 4'd0;
      2'd1:    next_aligned = next_offset_q[1:0] == 2'd0;
      default: next_aligned = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_active_q <= 1'b0;
      column_slot_q <= 1'b0;
      block_x_q <= 4'd0;
      block_y_q <= 4'd0;
    end else begin
      if (load) begin
        block_x_q <= block_x_q + 4'd1;
        if (block_x_q == 4'd15) begin
          block_y_q <= block_y_q + 4'd1;
        end
        if (region_last_block) begin
          region_active_q <= 1'b0;
        end
      end
      if (take) begin
        region_active_q <= 1'b1;
        column_slot_q <= !column_slot_q;
        block_x_q <= 4'd0;
        block_y_q <= 4'd0;
      end
    end
  end

  // Setup of the region being issued, named for the rate compare of the seams
  always_ff @(posedge clk) begin
    if (take) begin
      region_x_q <= pointer_x_q;
      region_y_q <= pointer_y_q;
      rate_q <= next_rate_q;
      offset_low_q <= next_offset_q[3:0];
      // A reserved rate or a misaligned offset never had a quad accepted, so
      // its samples read as transparent black without touching the banks.
      readable_q <= !next_reserved_q && next_aligned;
      rate_left_q <= next_rate_left_q;
      rate_up_q <= next_rate_up_q;
      rate_right_q <= next_rate_right_q;
      rate_down_q <= next_rate_down_q;
      has_left_q <= pointer_x_q != 5'd0;
      has_up_q <= pointer_y_q != 5'd0;
      has_right_q <= pointer_x_q != evict_frame_w_m1;
      has_down_q <= pointer_y_q != evict_frame_h_m1;
    end
  end

  // ---------------------------------------------------------------------
  // Block read request

  logic [COUNT_BITS-1:0] credit_q;
  logic                  pop;

  // Quad group origin and which of its quads the block's window uses
  logic [5:0]  group_x;
  logic [5:0]  group_y;
  logic [1:0]  used_x;
  logic [1:0]  used_y;
  logic [1:0]  last_x;
  logic [1:0]  last_y;
  logic [1:0]  tile_base;
  logic [3:0]  new_en;
  logic [31:0] new_addr;
  logic [3:0]  new_last;
  logic        new_row_read;
  logic [6:0]  row_origin;
  logic [1:0]  row_base;
  logic [31:0] new_row_addr;
  logic        new_column_read;
  logic [5:0]  column_word;

  always_comb begin
    case (rate_q)
      2'd0: begin
        group_x = {1'b0, block_x_q, 1'b0};
        group_y = {1'b0, block_y_q, 1'b0};
        used_x = 2'b11;
        used_y = 2'b11;
        last_x = 2'b11;
        last_y = 2'b11;
      end
      2'd1: begin
        group_x = {2'b00, block_x_q} - 6'd1;
        group_y = {2'b00, block_y_q} - 6'd1;
        used_x = {1'b1, block_x_q != 4'd0};
        used_y = {1'b1, block_y_q != 4'd0};
        last_x = {block_x_q == 4'd15, 1'b1};
        last_y = {block_y_q == 4'd15, 1'b1};
      end
      default: begin
        group_x = $signed({2'b00, block_x_q} - 6'd1) >>> 1;
        group_y = $signed({2'b00, block_y_q} - 6'd1) >>> 1;
        used_x = {!block_x_q[0], block_x_q != 4'd0};
        used_y = {!block_y_q[0], block_y_q != 4'd0};
        last_x = {1'b0, !block_x_q[0] || block_x_q == 4'd15};
        last_y = {1'b0, !block_y_q[0] || block_y_q == 4'd15};
      end
    endcase
    tile_base = group_x[1:0] + {group_y[0], 1'b0};
  end

  // Bank b holds quad (dx, dy) with dx + 2 dy = b - base (mod 4)
  for (genvar b = 0; b < 4; b++) begin : g_bank_request
    logic [1:0] quad_index;
    logic [2:0] quad_word_x;
    logic [4:0] quad_y;
    logic [7:0] row_part;
    assign quad_index = 2'(b) - tile_base;
    assign quad_word_x = 3'((group_x + {5'd0, quad_index[0]}) >> 2);
    assign quad_y = 5'(group_y + {5'd0, quad_index[1]});
    always_comb begin
      case (rate_q)
        2'd0:    row_part = {quad_y[4:0], 3'b000};
        2'd1:    row_part = {2'b00, quad_y[3:0], 2'b00};
        default: row_part = {4'b0000, quad_y[2:0], 1'b0};
      endcase
    end
    assign new_en[b] = readable_q && used_x[quad_index[0]] && used_y[quad_index[1]];
    assign new_last[b] = last_x[quad_index[0]] && last_y[quad_index[1]];
    assign new_addr[8*b +: 8] = {offset_low_q, 4'b0000} + row_part + {5'd0, quad_word_x};
  end

  // Upper edge: the four words from row_origin on, one in each bank
  always_comb begin
    new_row_read = has_up_q && block_y_q == 4'd0;
    case (rate_up_q)
      2'd0:    row_origin = {2'b00, block_x_q, 1'b0} - 7'd1;
      2'd1:    row_origin = {3'b000, block_x_q} - 7'd1;
      default: row_origin = $signed({3'b000, block_x_q} - 7'd1) >>> 1;
    endcase
    row_base = row_origin[1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_row_request
    logic [1:0] word_index;
    assign word_index = 2'(b) - row_base;
    assign new_row_addr[8*b +: 8] = 8'(({region_x_q, 5'd0} + {{3{row_origin[6]}}, row_origin} + {8'd0, word_index}) >> 2);
  end

  // Left edge: one word of the column slot that the previous region wrote
  always_comb begin
    new_column_read = has_left_q && block_x_q == 4'd0 && rate_q != 2'd0;
    case (rate_left_q)
      2'd0:    column_word = {1'b0, block_y_q, 1'b0};
      2'd1:    column_word = {2'b00, block_y_q};
      default: column_word = {3'b000, block_y_q[3:1]};
    endcase
  end

  // Request register, with the block's own setup for the window stages
  logic [3:0]  req_en_q;
  logic [31:0] req_addr_q;
  logic [3:0]  req_last_q;
  logic        req_row_read_q;
  logic [31:0] req_row_addr_q;
  logic        req_column_read_q;
  logic [6:0]  req_column_addr_q;

  localparam int SIDE_BITS = 1 + 2 + 8 + 4 + 10 + 8 + 2 + 2 + 1 + 1;
  logic [SIDE_BITS-1:0] req_side_q;
  logic [SIDE_BITS-1:0] new_side;
  assign new_side = {readable_q, rate_q, rate_left_q, rate_up_q, rate_right_q, rate_down_q,
                     has_left_q, has_up_q, has_right_q, has_down_q,
                     region_y_q, region_x_q, block_y_q, block_x_q,
                     tile_base, row_base, column_slot_q, region_last_block};

  assign req_accept = ev_rd_valid && ev_rd_accept;
  assign load = region_active_q && credit_q != '0 && (!req_valid_q || req_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else if (load) begin
      req_valid_q <= 1'b1;
    end else if (req_accept) begin
      req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge front_clk) begin
    if (load) begin
      req_en_q <= new_en;
      req_addr_q <= new_addr;
      req_last_q <= new_last;
      req_row_read_q <= new_row_read;
      req_row_addr_q <= new_row_addr;
      req_column_read_q <= new_column_read;
      req_column_addr_q <= {!column_slot_q, column_word};
      req_side_q <= new_side;
    end
  end

  // Border writes have their memory first. A block that needs a border
  // word that is being written in this cycle is offered a cycle later.
  logic        row_write_busy;
  logic        column_write_busy;
  logic [3:0]  row_write;
  logic [31:0] row_write_addr;
  logic [255:0] row_write_data;
  logic        column_write;
  logic [6:0]  column_write_addr;
  logic [63:0] column_write_data;

  assign ev_rd_valid = req_valid_q
                       && !(req_row_read_q && row_write_busy)
                       && !(req_column_read_q && column_write_busy);
  assign ev_rd_en = req_en_q;
  assign ev_rd_addr = req_addr_q;
  assign ev_rd_last = req_last_q;

  // ---------------------------------------------------------------------
  // Border memories

  logic [255:0] row_data;
  logic [63:0]  column_data;

  tench_border_store u_border (
    .clk               (clk),
    .rst               (rst),
    .data_clk          (front_clk),
    .row_read          (ev_rd_valid && req_row_read_q),
    .row_read_addr     (req_row_addr_q),
    .row_write         (row_write),
    .row_write_addr    (row_write_addr),
    .row_write_data    (row_write_data),
    .row_data          (row_data),
    .column_read       (ev_rd_valid && req_column_read_q),
    .column_write      (column_write),
    .column_addr       (column_write ? column_write_addr : req_column_addr_q),
    .column_write_data (column_write_data),
    .column_data       (column_data)
  );

  // ---------------------------------------------------------------------
  // Window stages: stage 1 waits for the border data, stage 2 has the tile
  // data, stage 3 writes the window queue and the border memories.

  logic                 stage1_q;
  logic                 stage2_q;
  logic                 stage3_q;
  logic                 stage4_q;
  logic [SIDE_BITS-1:0] side1_q;
  logic [SIDE_BITS-1:0] side2_q;
  logic [18:0]          tag3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      stage4_q <= 1'b0;
    end else begin
      stage1_q <= req_accept;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
      stage4_q <= stage3_q;
    end
  end

  // The request register holds its block until the read is accepted, so the
  // stages copy it in every cycle and their valid bits tell what counts.
  always_ff @(posedge front_clk) begin
    side1_q <= req_side_q;
    side2_q <= side1_q;
    tag3_q <= {side2_q[23:6], side2_q[0]};
  end

  logic       side2_readable;
  logic [1:0] side2_rate;
  logic [1:0] side2_rate_left;
  logic [1:0] side2_rate_up;
  logic [1:0] side2_rate_right;
  logic [1:0] side2_rate_down;
  logic       side2_has_left;
  logic       side2_has_up;
  logic       side2_has_right;
  logic       side2_has_down;
  logic [4:0] side2_region_x;
  logic [3:0] side2_block_x;
  logic [3:0] side2_block_y;
  logic [1:0] side2_tile_base;
  logic [1:0] side2_row_base;
  logic       side2_column_slot;

  assign {side2_readable, side2_rate, side2_rate_left, side2_rate_up, side2_rate_right, side2_rate_down} = side2_q[38:28];
  assign {side2_has_left, side2_has_up, side2_has_right, side2_has_down} = side2_q[27:24];
  assign side2_region_x = side2_q[18:14];
  assign side2_block_y = side2_q[13:10];
  assign side2_block_x = side2_q[9:6];
  assign side2_tile_base = side2_q[5:4];
  assign side2_row_base = side2_q[3:2];
  assign side2_column_slot = side2_q[1];

  logic [639:0] window;
  logic [1:0]   window_rate;

  tench_upscale_window u_window (
    .data_clk          (front_clk),
    .stage2_valid      (stage2_q),
    .readable          (side2_readable),
    .rate              (side2_rate),
    .rate_left         (side2_rate_left),
    .rate_up           (side2_rate_up),
    .rate_right        (side2_rate_right),
    .rate_down         (side2_rate_down),
    .has_left          (side2_has_left),
    .has_up            (side2_has_up),
    .has_right         (side2_has_right),
    .has_down          (side2_has_down),
    .region_x          (side2_region_x),
    .block_x           (side2_block_x),
    .block_y           (side2_block_y),
    .tile_base         (side2_tile_base),
    .row_base          (side2_row_base),
    .column_slot       (side2_column_slot),
    .tile_data         (ev_rd_data),
    .row_data          (row_data),
    .column_data       (column_data),
    .stage3_valid      (stage3_q),
    .stage4_valid      (stage4_q),
    .window            (window),
    .window_rate       (window_rate),
    .row_write_busy    (row_write_busy),
    .row_write         (row_write),
    .row_write_addr    (row_write_addr),
    .row_write_data    (row_write_data),
    .column_write_busy (column_write_busy),
    .column_write      (column_write),
    .column_write_addr (column_write_addr),
    .column_write_data (column_write_data)
  );

  // ---------------------------------------------------------------------
  // Window queue. Entry 0 is the block the lanes work on, entry 1 the next.

  logic [DEPTH-1:0][639:0] queue_q;
  logic [DEPTH-1:0][1:0]   queue_rate_q;
  logic [DEPTH-1:0][18:0]  queue_tag_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    push;

  assign push = stage3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      credit_q <= COUNT_BITS'(DEPTH);
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      credit_q <= credit_q - COUNT_BITS'(load) + COUNT_BITS'(pop);
    end
  end

  // Each entry has a clock gate of its own, so an entry loads only when it
  // is written or shifted and needs no hold path
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic write_here;
    logic entry_enable;
    logic entry_clk;
    assign write_here = push && (pop ? (count_q == COUNT_BITS'(i + 1)) : (count_q == COUNT_BITS'(i)));
    assign entry_enable = write_here || (pop && i + 1 < DEPTH);

    tench_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_here) begin
        queue_q[i] <= window;
        queue_rate_q[i] <= window_rate;
        queue_tag_q[i] <= tag3_q;
      end else begin
        queue_q[i] <= queue_q[(i + 1 < DEPTH) ? i + 1 : i];
        queue_rate_q[i] <= queue_rate_q[(i + 1 < DEPTH) ? i + 1 : i];
        queue_tag_q[i] <= queue_tag_q[(i + 1 < DEPTH) ? i + 1 : i];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Lane feed. A cycle covers pixels first_pixel .. first_pixel + LANES - 1
  // of the block in entry 0; pixels past 15 belong to entry 1.

  logic [POSITION_BITS-1:0] position_q;
  logic [4:0]               first_pixel;
  logic [5:0]               end_pixel;
  logic                     spans;
  logic                     completes;
  logic                     spill;
  logic                     step;
  logic                     freeze;

  assign first_pixel = 5'(position_q) * 5'(STEP);
  assign end_pixel = {1'b0, first_pixel} + 6'(LANES);
  assign spans = end_pixel > 6'd16;
  assign completes = end_pixel >= 6'd16;
  // Without a second window the lanes past pixel 15 idle for a cycle and the
  // next block starts at pixel 0; this only happens when the queue has run dry.
  assign spill = spans && count_q >= COUNT_BITS'(2);
  assign step = count_q != '0 && !freeze;
  assign pop = step && completes;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
    end else if (step) begin
      if (!completes) begin
        position_q <= POSITION_BITS'(end_pixel / 6'(STEP));
      end else if (spill) begin
        position_q <= POSITION_BITS'((end_pixel - 6'd16) / 6'(STEP));
      end else begin
        position_q <= '0;
      end
    end
  end

  function automatic logic [1:0] grid_index(input logic [1:0] pixel, input logic [1:0] rate);
    case (rate)
      2'd0:    grid_index = pixel;
      2'd1:    grid_index = 2'(({1'b0, pixel} + 3'd1) >> 1);
      default: grid_index = 2'(({1'b0, pixel} + 3'd1) >> 2);
    endcase
  endfunction

  function automatic logic [1:0] grid_fraction(input logic [1:0] pixel, input logic [1:0] rate);
    logic [1:0] next;
    next = pixel + 2'd1;
    case (rate)
      2'd0:    grid_fraction = 2'd0;
      2'd1:    grid_fraction = {1'b0, next[0]};
      default: grid_fraction = next;
    endcase
  endfunction

  // Row slots: a slot is one pixel row of a block, with the two window rows
  // that its pixels weigh. Lanes then pick their columns from a slot.
  logic [SLOTS-1:0][3:0][39:0] slot_top;
  logic [SLOTS-1:0][3:0][39:0] slot_bottom;
  logic [SLOTS-1:0][1:0]       slot_rate;
  logic [SLOTS-1:0][1:0]       slot_fraction;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0]   block_row;
    logic         next_block;
    logic [639:0] source;
    logic [1:0]   row;
    logic [1:0]   row_below;
    assign block_row = {1'b0, first_pixel[3:2]} + 3'(s);
    assign next_block = block_row[2] || first_pixel[4];
    assign source = next_block ? queue_q[1] : queue_q[0];
    assign slot_rate[s] = next_block ? queue_rate_q[1] : queue_rate_q[0];
    assign row = grid_index(block_row[1:0], slot_rate[s]);
    assign row_below = (row == 2'd3) ? 2'd3 : row + 2'd1;
    assign slot_fraction[s] = grid_fraction(block_row[1:0], slot_rate[s]);
    for (genvar u = 0; u < 4; u++) begin : g_column
      assign slot_top[s][u] = source[40 * (4 * row + u) +: 40];
      assign slot_bottom[s][u] = source[40 * (4 * row_below + u) +: 40];
    end
  end

  logic                          l1_valid_q;
  logic                          l2_valid_q;
  logic [POSITION_BITS-1:0]      l1_position_q;
  logic [POSITION_BITS-1:0]      l2_position_q;
  logic [18:0]                   l1_tag_q;
  logic [18:0]                   l2_tag_q;
  logic                          l1_spill_q;
  logic                          l2_spill_q;
  logic [LANES-1:0][31:0]        lane_pixel;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0]  offset;
    logic        slot;
    logic [1:0]  pixel_x;
    logic [1:0]  rate;
    logic [1:0]  column;
    logic [1:0]  column_right;
    logic [1:0]  lane_rate_q;
    logic [1:0]  frac_x_q;
    logic [1:0]  frac_y_q;
    logic [39:0] value_00_q;
    logic [39:0] value_10_q;
    logic [39:0] value_01_q;
    logic [39:0] value_11_q;

    assign offset = {1'b0, first_pixel[1:0]} + 3'(k);
    assign slot = (SLOTS > 1) ? offset[2] : 1'b0;
    assign pixel_x = offset[1:0];
    assign rate = slot_rate[slot];
    assign column = grid_index(pixel_x, rate);
    assign column_right = (column == 2'd3) ? 2'd3 : column + 2'd1;

    always_ff @(posedge lane_clk) begin
      lane_rate_q <= rate;
      frac_x_q <= grid_fraction(pixel_x, rate);
      frac_y_q <= slot_fraction[slot];
      value_00_q <= slot_top[slot][column];
      value_10_q <= slot_top[slot][column_right];
      value_01_q <= slot_bottom[slot][column];
      value_11_q <= slot_bottom[slot][column_right];
    end

    tench_upscale_lane u_lane (
      .clk      (lane_clk),
      .rate     (lane_rate_q),
      .frac_x   (frac_x_q),
      .frac_y   (frac_y_q),
      .value_00 (value_00_q),
      .value_10 (value_10_q),
      .value_01 (value_01_q),
      .value_11 (value_11_q),
      .pixel    (lane_pixel[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
    end else if (!freeze) begin
      l1_valid_q <= step;
      l2_valid_q <= l1_valid_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    l1_position_q <= position_q;
    l1_tag_q <= queue_tag_q[0];
    l1_spill_q <= spill;
    l2_position_q <= l1_position_q;
    l2_tag_q <= l1_tag_q;
    l2_spill_q <= l1_spill_q;
  end

  // ---------------------------------------------------------------------
  // Block assembly. The output register collects a block in place; pixels of
  // the following block that finish in the same cycle wait in the carry.

  logic                   out_valid_q;
  logic [15:0][31:0]      out_pixels_q;
  logic [39:0]            out_addr_q;
  logic [39:0]            out_meta_addr_q;
  logic [7:0]             out_index_q;
  logic                   out_region_last_q;
  logic                   carry_valid_q;
  logic [CARRY-1:0]       carry_mask_q;
  logic [CARRY-1:0][31:0] carry_pixels_q;

  logic [4:0]             l2_first_pixel;
  logic                   l2_completes;
  logic                   out_open;
  logic                   out_write;
  logic                   block_done;
  logic [15:0][31:0]      merged;
  logic [CARRY-1:0]       carry_mask;
  logic [CARRY-1:0][31:0] carry_pixels;

  assign l2_first_pixel = 5'(l2_position_q) * 5'(STEP);
  assign l2_completes = {1'b0, l2_first_pixel} + 6'(LANES) >= 6'd16;
  assign out_open = !out_valid_q || blk_ready;
  assign freeze = l2_valid_q && !out_open;
  assign out_write = out_open && (l2_valid_q || carry_valid_q);
  assign block_done = l2_valid_q && l2_completes;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      merged[j] = out_pixels_q[j];
      if (carry_valid_q && j < CARRY) begin
        if (carry_mask_q[(j < CARRY) ? j : 0]) begin
          merged[j] = carry_pixels_q[(j < CARRY) ? j : 0];
        end
      end
    end
    for (int c = 0; c < CARRY; c++) begin
      carry_mask[c] = 1'b0;
      carry_pixels[c] = lane_pixel[0];
    end
    for (int k = 0; k < LANES; k++) begin
      logic [4:0] index;
      index = l2_first_pixel + 5'(k);
      if (l2_valid_q && !index[4]) begin
        merged[index[3:0]] = lane_pixel[k];
      end
      for (int c = 0; c < CARRY; c++) begin
        if (l2_spill_q && index == 5'(16 + c)) begin
          carry_mask[c] = 1'b1;
          carry_pixels[c] = lane_pixel[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      carry_valid_q <= 1'b0;
    end else if (out_open) begin
      out_valid_q <= block_done;
      if (out_write) begin
        carry_valid_q <= block_done && carry_mask != '0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (out_write) begin
      out_pixels_q <= merged;
      carry_mask_q <= carry_mask;
      carry_pixels_q <= carry_pixels;
    end
    if (out_open && block_done) begin
      out_index_q <= l2_tag_q[8:1];
      out_region_last_q <= l2_tag_q[0];
      out_addr_q <= evict_out_base + {16'd0, l2_tag_q[18:1], 6'd0};
      out_meta_addr_q <= evict_meta_base + {25'd0, l2_tag_q[18:9], 5'd0};
    end
  end

  assign blk_valid = out_valid_q;
  assign blk_pixels = out_pixels_q;
  assign blk_addr = out_addr_q;
  assign blk_meta_addr = out_meta_addr_q;
  assign blk_index = out_index_q;
  assign blk_region_last = out_region_last_q;

  // ---------------------------------------------------------------------
  // Activity

  assign drained = !req_valid_q && !stage1_q && !stage2_q && !stage3_q && !stage4_q
                   && count_q == '0 && !l1_valid_q && !l2_valid_q && !carry_valid_q;
  assign ev_busy = !idle_q || !drained || out_valid_q;
  assign front_enable = load || req_valid_q || stage1_q || stage2_q || stage3_q || stage4_q || count_q != '0;
  assign lane_enable = !freeze && (step || l1_valid_q || l2_valid_q || carry_valid_q);

  // ---------------------------------------------------------------------
  // Checks

  // The write-back stage follows the border read by three cycles (the second
  // column word by four), inside the seven that the seam path allows.
  seam_path: assert property (@(posedge clk) disable iff (rst)
    $past(req_accept && (req_row_read_q || req_column_read_q), 3) |-> stage3_q);

  queue_bound: assert property (@(posedge clk) disable iff (rst)
    push && !pop |-> count_q < COUNT_BITS'(DEPTH));

  credit_bound: assert property (@(posedge clk) disable iff (rst)
    credit_q <= COUNT_BITS'(DEPTH));

  lanes_have_windows: assert property (@(posedge clk) disable iff (rst)
    step |-> count_q >= COUNT_BITS'(1));

endmodule
