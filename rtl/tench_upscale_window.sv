// Sample window of one 4x4 output block, and the border write-back. The first
// stage places the tile words and border words on the block's window (own
// samples, upper edge, left edge and corner, the edges resampled to this
// region's grid). The second stage conforms the last column or row to a
// coarser neighbor, fills the frame edges and writes the region's own last
// column and row back. Window values are four times the sample value, 10 bits
// a channel, so every edge value is exact.
module tench_upscale_window (
  input  logic         data_clk,

  input  logic         stage2_valid,
  input  logic         readable,
  input  logic [1:0]   rate,
  input  logic [1:0]   rate_left,
  input  logic [1:0]   rate_up,
  input  logic [1:0]   rate_right,
  input  logic [1:0]   rate_down,
  input  logic         has_left,
  input  logic         has_up,
  input  logic         has_right,
  input  logic         has_down,
  input  logic [4:0]   region_x,
  input  logic [3:0]   block_x,
  input  logic [3:0]   block_y,
  input  logic [1:0]   tile_base,
  input  logic [1:0]   row_base,
  input  logic         column_slot,
  input  logic [511:0] tile_data,
  input  logic [255:0] row_data,
  input  logic [63:0]  column_data,

  input  logic         stage3_valid,
  input  logic         stage4_valid,
  output logic [639:0] window,
  output logic [1:0]   window_rate,

  output logic         row_write_busy,
  output logic [3:0]   row_write,
  output logic [31:0]  row_write_addr,
  output logic [255:0] row_write_data,
  output logic         column_write_busy,
  output logic         column_write,
  output logic [6:0]   column_write_addr,
  output logic [63:0]  column_write_data
);

  // Sample helpers
  function automatic logic [39:0] times4(input logic [31:0] sample);
    for (int c = 0; c < 4; c++) begin
      times4[10*c +: 10] = {sample[8*c +: 8], 2'b00};
    end
  endfunction

  function automatic logic [39:0] mean_raw(input logic [31:0] a, input logic [31:0] b);
    for (int c = 0; c < 4; c++) begin
      mean_raw[10*c +: 10] = {({1'b0, a[8*c +: 8]} + {1'b0, b[8*c +: 8]}), 1'b0};
    end
  endfunction

  function automatic logic [39:0] mean4(input logic [39:0] a, input logic [39:0] b);
    for (int c = 0; c < 4; c++) begin
      mean4[10*c +: 10] = 10'(({1'b0, a[10*c +: 10]} + {1'b0, b[10*c +: 10]}) >> 1);
    end
  endfunction

  // Quarter steps between a and b: (3 - k) a + (k + 1) b, raw samples in
  function automatic logic [39:0] quarter_step(input logic [31:0] a, input logic [31:0] b, input int k);
    logic [9:0] wa;
    logic [9:0] wb;
    for (int c = 0; c < 4; c++) begin
      wa = {2'b00, a[8*c +: 8]};
      wb = {2'b00, b[8*c +: 8]};
      case (k)
        0:       quarter_step[10*c +: 10] = (wa << 1) + wa + wb;
        1:       quarter_step[10*c +: 10] = (wa << 1) + (wb << 1);
        default: quarter_step[10*c +: 10] = wa + (wb << 1) + wb;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------
  // Stage 2: place tile and border words

  logic [3:0][127:0]     quad;
  logic [3:0][3:0][31:0] patch;
  logic [3:0][3:0][31:0] patch_x;
  logic [3:0][3:0][31:0] own;
  logic                  offset_x;
  logic                  offset_y;

  logic [3:0][31:0]      above;
  logic [31:0]           above_5;
  logic [1:0]            third_bank;
  logic [31:0]           above_even;
  logic [31:0]           above_odd;
  logic [31:0]           above_before;
  logic [31:0]           above_last;
  logic [2:0][39:0]      top;

  logic [31:0]           left_low;
  logic [31:0]           left_high;
  logic [31:0]           left_pick;
  logic [31:0]           left_before;
  logic [31:0]           left_last;
  logic [2:0][39:0]      left;

  logic [31:0]           own_last;
  logic [31:0]           right_before;
  logic [31:0]           down_before;

  logic [31:0]           corner_q;
  logic [31:0]           region_last_q;
  logic [31:0]           left_previous_q;
  logic [31:0]           right_previous_q;
  logic [31:0]           down_previous_q;

  // Tile words back in quad order, quad d = dx + 2 dy of the 2x2 group
  // A region that the banks never held reads as transparent black
  for (genvar d = 0; d < 4; d++) begin : g_quad
    logic [1:0] bank;
    assign bank = tile_base + 2'(d);
    assign quad[d] = tile_data[128*bank +: 128] & {128{readable}};
  end

  for (genvar c = 0; c < 4; c++) begin : g_patch_column
    for (genvar r = 0; r < 4; r++) begin : g_patch_row
      assign patch[c][r] = quad[(c / 2) + 2 * (r / 2)][32 * ((c % 2) + 2 * (r % 2)) +: 32];
    end
  end

  // Window origin inside the 4x4 patch
  always_comb begin
    case (rate)
      2'd0:    offset_x = 1'b0;
      2'd1:    offset_x = 1'b1;
      default: offset_x = !block_x[0];
    endcase
    case (rate)
      2'd0:    offset_y = 1'b0;
      2'd1:    offset_y = 1'b1;
      default: offset_y = !block_y[0];
    endcase
  end

  for (genvar u = 0; u < 4; u++) begin : g_own_column
    for (genvar w = 0; w < 4; w++) begin : g_own_row
      assign patch_x[u][w] = offset_x ? patch[(u < 3) ? u + 1 : 3][w] : patch[u][w];
      assign own[u][w] = offset_y ? patch_x[u][(w < 3) ? w + 1 : 3] : patch_x[u][w];
    end
  end

  always_comb begin
    case (rate)
      2'd0:    own_last = own[3][3];
      2'd1:    own_last = own[2][2];
      default: own_last = own[1][1];
    endcase
  end

  // Upper edge. The four row words start at word row_base of the read, so
  // word m sits in bank row_base + m. Sample e of the read is EA[2 wr0 + e];
  // samples 0 to 3 and 5 are the ones any rate pair needs.
  assign third_bank = row_base + 2'd2;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [1:0] bank;
      bank = row_base + 2'(m);
      above[2*m] = row_data[64*bank +: 32];
      above[2*m+1] = row_data[64*bank + 32 +: 32];
    end
    above_5 = row_data[64*third_bank + 32 +: 32];
  end

  always_comb begin
    above_even = block_x[0] ? above[0] : above[1];
    above_odd = block_x[0] ? above[1] : above[2];
    if (block_x == 4'd0) begin
      above_before = has_left ? corner_q : above[2];
    end else begin
      above_before = above_even;
    end

    case (rate_up)
      2'd0:    above_last = above_5;
      2'd1:    above_last = above[3];
      default: above_last = above[1];
    endcase

    case (rate_up)
      2'd0:    top[0] = times4(above[1]);
      2'd1:    top[0] = times4(above[1]);
      default: top[0] = times4(above_even);
    endcase

    if (rate == 2'd1) begin
      case (rate_up)
        2'd0:    top[1] = times4(above[3]);
        2'd1:    top[1] = times4(above[2]);
        default: top[1] = mean_raw(above_before, above_odd);
      endcase
    end else begin
      case (rate_up)
        2'd0:    top[1] = times4(above_5);
        2'd1:    top[1] = times4(above[3]);
        default: top[1] = times4(above_odd);
      endcase
    end

    case (rate_up)
      2'd0:    top[2] = times4(above_5);
      2'd1:    top[2] = times4(above[3]);
      default: top[2] = times4(above_odd);
    endcase
  end

  // Left edge from one column word and the value kept from the block row above
  always_comb begin
    left_low = column_data[31:0];
    left_high = column_data[63:32];
    left_pick = block_y[0] ? left_high : left_low;
    if (block_y == 4'd0) begin
      left_before = has_up ? corner_q : left_low;
    end else begin
      left_before = left_previous_q;
    end
    left_last = (rate_left == 2'd2) ? left_pick : left_high;

    left[0] = times4(left_before);
    if (rate == 2'd1) begin
      left[1] = (rate_left == 2'd2) ? mean_raw(left_before, left_pick) : times4(left_low);
    end else begin
      left[1] = times4(left_last);
    end
    left[2] = times4(left_last);
  end

  // Pixel row -1 and column -1 of a full-rate conforming edge
  always_comb begin
    right_before = (block_y == 4'd0) ? above_last : right_previous_q;
    down_before = (block_x == 4'd0) ? region_last_q : down_previous_q;
  end

  // Values kept from earlier blocks, updated in block order
  always_ff @(posedge data_clk) begin
    if (stage2_valid) begin
      if (block_x == 4'd15 && block_y == 4'd0 && has_up) begin
        corner_q <= above_last;
      end
      if (block_x == 4'd15 && block_y == 4'd15) begin
        region_last_q <= own_last;
      end
      if (block_x == 4'd0 && has_left && rate != 2'd0) begin
        left_previous_q <= left_last;
      end
      if (block_x == 4'd15) begin
        right_previous_q <= own[3][3];
      end
      if (block_y == 4'd15) begin
        down_previous_q <= own[3][3];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage 3: conform, frame edges and write-back

  logic [3:0][3:0][31:0] own_q;
  logic [2:0][39:0]      top_q;
  logic [2:0][39:0]      left_q;
  logic [31:0]           corner_used_q;
  logic [31:0]           right_before_q;
  logic [31:0]           down_before_q;
  logic [1:0]            rate_q;
  logic [1:0]            rate_right_q;
  logic [1:0]            rate_down_q;
  logic                  has_left_q;
  logic                  has_up_q;
  logic                  has_right_q;
  logic                  has_down_q;
  logic [4:0]            region_x_q;
  logic [3:0]            block_x_q;
  logic [3:0]            block_y_q;
  logic                  column_slot_q;
  logic                  row_planned_q;
  logic                  column_planned_q;

  // Stage 3 registers load in every cycle of the data clock, because only a
  // valid stage 3 uses them. Write-backs are decided here, a stage early, so
  // the issue stage sees a busy memory straight from a register.
  always_ff @(posedge data_clk) begin
    row_planned_q <= block_y == 4'd15 && has_down && (rate != 2'd2 || block_x[0]);
    column_planned_q <= block_x == 4'd15 && has_right && (rate != 2'd2 || block_y[0]);
    own_q <= own;
    top_q <= top;
    left_q <= left;
    corner_used_q <= corner_q;
    right_before_q <= right_before;
    down_before_q <= down_before;
    rate_q <= rate;
    rate_right_q <= rate_right;
    rate_down_q <= rate_down;
    has_left_q <= has_left;
    has_up_q <= has_up;
    has_right_q <= has_right;
    has_down_q <= has_down;
    region_x_q <= region_x;
    block_x_q <= block_x;
    block_y_q <= block_y;
    column_slot_q <= column_slot;
  end

  logic [3:0][3:0][39:0] conformed;
  logic [3:0][3:0][39:0] value;
  logic                  first_column;
  logic                  first_row;
  logic                  conform_right;
  logic                  conform_down;
  logic [31:0]           right_start;
  logic [31:0]           down_start;
  logic [39:0]           half_right_start;
  logic [39:0]           half_down_start;

  assign first_column = block_x_q == 4'd0;
  assign first_row = block_y_q == 4'd0;
  assign conform_right = block_x_q == 4'd15 && has_right_q && rate_right_q > rate_q;
  assign conform_down = block_y_q == 4'd15 && has_down_q && rate_down_q > rate_q;

  // At a frame edge the line before the first sample takes the first value
  // on the coarser grid, which makes those samples equal to that value.
  always_comb begin
    if (first_row && !has_up_q) begin
      right_start = (rate_right_q == 2'd1) ? own_q[3][1] : own_q[3][3];
    end else begin
      right_start = right_before_q;
    end
    if (first_column && !has_left_q) begin
      down_start = (rate_down_q == 2'd1) ? own_q[1][3] : own_q[3][3];
    end else begin
      down_start = down_before_q;
    end
    if (first_row) begin
      half_right_start = has_up_q ? top_q[2] : times4(own_q[2][2]);
    end else begin
      half_right_start = times4(own_q[2][0]);
    end
    if (first_column) begin
      half_down_start = has_left_q ? left_q[2] : times4(own_q[2][2]);
    end else begin
      half_down_start = times4(own_q[0][2]);
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      for (int w = 0; w < 4; w++) begin
        conformed[u][w] = times4(own_q[u][w]);
      end
    end

    if (rate_q == 2'd0) begin
      if (conform_right) begin
        if (rate_right_q == 2'd1) begin
          conformed[3][0] = mean_raw(right_start, own_q[3][1]);
          conformed[3][2] = mean_raw(own_q[3][1], own_q[3][3]);
        end else begin
          conformed[3][0] = quarter_step(right_start, own_q[3][3], 0);
          conformed[3][1] = quarter_step(right_start, own_q[3][3], 1);
          conformed[3][2] = quarter_step(right_start, own_q[3][3], 2);
        end
      end
      if (conform_down) begin
        if (rate_down_q == 2'd1) begin
          conformed[0][3] = mean_raw(down_start, own_q[1][3]);
          conformed[2][3] = mean_raw(own_q[1][3], own_q[3][3]);
        end else begin
          conformed[0][3] = quarter_step(down_start, own_q[3][3], 0);
          conformed[1][3] = quarter_step(down_start, own_q[3][3], 1);
          conformed[2][3] = quarter_step(down_start, own_q[3][3], 2);
        end
      end
    end else if (rate_q == 2'd1) begin
      if (conform_right) begin
        conformed[2][1] = mean4(half_right_start, times4(own_q[2][2]));
      end
      if (conform_down) begin
        conformed[1][2] = mean4(half_down_start, times4(own_q[2][2]));
      end
    end
  end

  // Edges, corner and frame-edge copies
  always_comb begin
    value = conformed;
    if (rate_q != 2'd0) begin
      for (int u = 0; u < 4; u++) begin
        if (first_row) begin
          value[u][0] = has_up_q ? top_q[(u < 3) ? u : 2] : conformed[u][1];
        end
      end
      for (int w = 0; w < 4; w++) begin
        if (first_column) begin
          value[0][w] = has_left_q ? left_q[(w < 3) ? w : 2] : conformed[1][w];
        end
      end
      if (first_row && first_column) begin
        case ({has_left_q, has_up_q})
          2'b11:   value[0][0] = times4(corner_used_q);
          2'b10:   value[0][0] = left_q[1];
          2'b01:   value[0][0] = top_q[1];
          default: value[0][0] = conformed[1][1];
        endcase
      end
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_window_column
    for (genvar w = 0; w < 4; w++) begin : g_window_row
      assign window[40 * (4 * w + u) +: 40] = value[u][w];
    end
  end
  assign window_rate = rate_q;

  // Border row write-back. A quarter-rate row gives one sample a block, so
  // the even block's sample waits for its odd neighbor to fill the word.
  logic [31:0] row_hold_q;
  logic [31:0] column_hold_q;
  logic [1:0]  row_bank;
  logic [7:0]  row_addr;
  logic [63:0] row_word;
  logic        row_enable;

  always_comb begin
    row_enable = stage3_valid && row_planned_q;
    case (rate_q)
      2'd0: begin
        row_bank = {block_x_q[0], 1'b0};
        row_addr = {region_x_q, block_x_q[3:1]};
        row_word = {own_q[1][3], own_q[0][3]};
      end
      2'd1: begin
        row_bank = block_x_q[1:0];
        row_addr = {region_x_q, 1'b0, block_x_q[3:2]};
        row_word = {own_q[2][2], own_q[1][2]};
      end
      default: begin
        row_bank = block_x_q[2:1];
        row_addr = {region_x_q, 2'b00, block_x_q[3]};
        row_word = {own_q[1][1], row_hold_q};
      end
    endcase
  end

  for (genvar b = 0; b < 4; b++) begin : g_row_write
    logic second;
    assign second = rate_q == 2'd0 && b == {row_bank[1], 1'b1};
    assign row_write[b] = row_enable && (b == row_bank || second);
    assign row_write_addr[8*b +: 8] = row_addr;
    assign row_write_data[64*b +: 64] = second ? {own_q[3][3], own_q[2][3]} : row_word;
  end

  // Border column write-back. A full-rate column gives two words a block:
  // the odd rows go first, because a finer reader needs only those.
  logic        column_enable;
  logic [5:0]  column_word;
  logic [63:0] column_data_first;
  logic        column_second_q;
  logic [6:0]  column_second_addr_q;
  logic [63:0] column_second_data_q;

  always_comb begin
    column_enable = stage3_valid && column_planned_q;
    case (rate_q)
      2'd0: begin
        column_word = {1'b0, block_y_q, 1'b0};
        column_data_first = {own_q[3][3], own_q[3][1]};
      end
      2'd1: begin
        column_word = {2'b00, block_y_q};
        column_data_first = {own_q[2][2], own_q[2][1]};
      end
      default: begin
        column_word = {3'b000, block_y_q[3:1]};
        column_data_first = {own_q[1][1], column_hold_q};
      end
    endcase
  end

  always_ff @(posedge data_clk) begin
    if (stage3_valid) begin
      if (block_y_q == 4'd15 && rate_q == 2'd2 && !block_x_q[0]) begin
        row_hold_q <= own_q[1][1];
      end
      if (block_x_q == 4'd15 && rate_q == 2'd2 && !block_y_q[0]) begin
        column_hold_q <= own_q[1][1];
      end
    end
    column_second_q <= block_x_q == 4'd15 && has_right_q && rate_q == 2'd0;
    column_second_addr_q <= {column_slot_q, column_word | 6'd1};
    column_second_data_q <= {own_q[3][2], own_q[3][0]};
  end

  assign row_write_busy = row_enable;
  assign column_write_busy = column_write;

  always_comb begin
    column_write = column_enable || (stage4_valid && column_second_q);
    column_write_addr = column_enable ? {column_slot_q, column_word} : column_second_addr_q;
    column_write_data = column_enable ? column_data_first : column_second_data_q;
  end

endmodule
