// One sample of the premultiplied source-over blend, two register stages
module tench_blend_lane (
  input  logic        clk,
  input  logic [7:0]  next_alpha,
  input  logic [31:0] src,
  input  logic [31:0] dst,
  output logic [31:0] result
);

  logic [7:0]  transmit;
  logic [9:0]  transmit_triple;
  logic [63:0] biased;
  logic [31:0] src_held;
  logic [31:0] blended;

  // Transmittance and its triple, one stage ahead
  // Both come from the alpha of the bank-read stage, so that blend 1 can multiply two
  // destination bits at a time with a four-way choice and half the partial products.
  always_ff @(posedge clk) begin
    transmit <= ~next_alpha;
    transmit_triple <= {2'b00, ~next_alpha} + {1'b0, ~next_alpha, 1'b0};
  end

  // Blend 1: destination times (255 - alpha), biased for rounding
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [9:0]  partial [4];
      for (int i = 0; i < 4; i++) begin
        case (dst[8*c + 2*i +: 2])
          2'd0: partial[i] = 10'd0;
          2'd1: partial[i] = {2'b00, transmit};
          2'd2: partial[i] = {1'b0, transmit, 1'b0};
          default: partial[i] = transmit_triple;
        endcase
      end
      biased[16*c +: 16] <= {6'd0, partial[0]} + {4'd0, partial[1], 2'd0} + {2'd0, partial[2], 4'd0} + {partial[3], 6'd0} + 16'd128;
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
