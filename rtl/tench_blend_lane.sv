// One sample of the premultiplied source-over blend, two register stages
module tench_blend_lane (
  input  logic        clk,
  input  logic [31:0] src,
  input  logic [31:0] dst,
  output logic [31:0] result
);

  logic [7:0]  transmit;
  logic [63:0] biased;
  logic [31:0] src_held;
  logic [31:0] blended;

  // Blend 1: destination times (255 - alpha), biased for rounding
  assign transmit = ~src[31:24];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      biased[16*c +: 16] <= dst[8*c +: 8] * transmit + 16'd128;
    end
    src_held <= src;
  end

  // Blend 2: divide by 255 with rounding, add and saturate
  // With y = x + 128 and x up to 255 * 255, round(x / 255) is exactly (y + (y >> 8)) >> 8,
  // which is the high byte of y plus the carry out of its low byte added to its high byte.
  // Both sums with the source, with and without that carry, are formed beside the carry
  // and picked by it, so no carry runs through two adders in a row.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] high;
      logic       carry;
      logic [8:0] plain;
      logic [8:0] rounded;
      logic [8:0] total;
      high = biased[16*c + 8 +: 8];
      carry = ({1'b0, biased[16*c +: 8]} + {1'b0, high}) > 9'd255;
      plain = {1'b0, src_held[8*c +: 8]} + {1'b0, high};
      rounded = {1'b0, src_held[8*c +: 8]} + {1'b0, high} + 9'd1;
      total = carry ? rounded : plain;
      blended[8*c +: 8] = total[8] ? 8'hff : total[7:0];
    end
  end

  always_ff @(posedge clk) begin
    result <= blended;
  end

endmodule
