// One bilinear lane: horizontal weights, a register, then vertical weights and rounding
module tench_upscale_lane (
  input  logic        clk,
  input  logic [1:0]  rate,
  input  logic [1:0]  frac_x,
  input  logic [1:0]  frac_y,
  input  logic [39:0] value_00,
  input  logic [39:0] value_10,
  input  logic [39:0] value_01,
  input  logic [39:0] value_11,
  output logic [31:0] pixel
);

  // Inputs carry four times the sample value, 10 bits a channel, so every
  // edge value is exact. The horizontal sums are 4 s times the value and the
  // vertical sum is 4 s^2 times it, so one add and shift rounds the pixel.

  logic [2:0]  scale;
  logic [2:0]  weight_x0;
  logic [2:0]  weight_x1;
  logic [47:0] row_0;
  logic [47:0] row_1;

  logic [1:0]  rate_q;
  logic [2:0]  weight_y0_q;
  logic [2:0]  weight_y1_q;
  logic [47:0] row_0_q;
  logic [47:0] row_1_q;

  function automatic logic [13:0] times_weight(input logic [11:0] value, input logic [2:0] weight);
    logic [13:0] wide;
    wide = {2'b00, value};
    case (weight)
      3'd1:    times_weight = wide;
      3'd2:    times_weight = wide << 1;
      3'd3:    times_weight = (wide << 1) + wide;
      3'd4:    times_weight = wide << 2;
      default: times_weight = 14'd0;
    endcase
  endfunction

  always_comb begin
    scale = 3'd1 << rate;
    weight_x1 = {1'b0, frac_x};
    weight_x0 = scale - weight_x1;
  end

  // Horizontal step
  for (genvar c = 0; c < 4; c++) begin : g_row
    assign row_0[12*c +: 12] = 12'(times_weight({2'b00, value_00[10*c +: 10]}, weight_x0) + times_weight({2'b00, value_10[10*c +: 10]}, weight_x1));
    assign row_1[12*c +: 12] = 12'(times_weight({2'b00, value_01[10*c +: 10]}, weight_x0) + times_weight({2'b00, value_11[10*c +: 10]}, weight_x1));
  end

  always_ff @(posedge clk) begin
    rate_q <= rate;
    weight_y1_q <= {1'b0, frac_y};
    weight_y0_q <= scale - {1'b0, frac_y};
    row_0_q <= row_0;
    row_1_q <= row_1;
  end

  // Vertical step and rounding
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [14:0] total;
    assign total = {1'b0, times_weight(row_0_q[12*c +: 12], weight_y0_q)} + {1'b0, times_weight(row_1_q[12*c +: 12], weight_y1_q)};
    always_comb begin
      case (rate_q)
        2'd0:    pixel[8*c +: 8] = 8'((total + 15'd2) >> 2);
        2'd1:    pixel[8*c +: 8] = 8'((total + 15'd8) >> 4);
        default: pixel[8*c +: 8] = 8'((total + 15'd32) >> 6);
      endcase
    end
  end

endmodule
