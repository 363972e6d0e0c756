// One sample of the premultiplied source-over blend, two register stages
module tench_blend_lane (
  input  logic        clk,
  input  logic [31:0] src,
  input  logic [31:0] dst,
  output logic [31:0] result
);

  logic [7:0]  transmit;
  logic [63:0] product;
  logic [31:0] src_held;
  logic [31:0] blended;

  // Blend 1: destination times (255 - alpha)
  assign transmit = ~src[31:24];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      product[16*c +: 16] <= dst[8*c +: 8] * transmit;
    end
    src_held <= src;
  end

  // Blend 2: divide by 255 with rounding, add and saturate
  // round(x / 255) for x up to 255 * 255 is exactly (y + (y >> 8)) >> 8 with y = x + 128.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [15:0] biased;
      logic [7:0]  quotient;
      logic [8:0]  sum;
      biased = product[16*c +: 16] + 16'd128;
      quotient = 8'((biased + {8'd0, biased[15:8]}) >> 8);
      sum = {1'b0, src_held[8*c +: 8]} + {1'b0, quotient};
      blended[8*c +: 8] = sum[8] ? 8'hff : sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    result <= blended;
  end

endmodule
