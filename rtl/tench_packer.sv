// Back half of the block coder, in two shifter stages. The field stage
// concatenates each pixel's four masked deltas into one field of Wt bits,
// decides between coded and raw, and registers either the fields or the raw
// pixels (rebuilt from the base and the deltas) in one payload register. The
// placement stage, which feeds the W buffer directly, puts pixel k's field at
// bit 48 + (k - 1) Wt with a one-hot selection by Wt on every output bit.
module tench_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [31:0]  cb_base,
  input  logic [539:0] cb_delta,
  input  logic [15:0]  cb_width,
  input  logic [39:6]  cb_addr,
  input  logic [7:0]   cb_index,
  input  logic         cb_region_last,
  input  logic [39:5]  cb_meta_addr,

  output logic         pk_valid,
  input  logic         pk_ready,
  output logic [255:0] pk_beat0,
  output logic [255:0] pk_beat1,
  output logic         pk_coded,
  output logic [39:6]  pk_addr,
  output logic [7:0]   pk_index,
  output logic         pk_region_last,
  output logic [39:5]  pk_meta_addr
);

  localparam int FIELD_BITS = 13;
  localparam int FIELDS_BITS = 15 * FIELD_BITS;

  logic         field_ready;
  logic         field_load;
  logic         field_clk;

  logic [4:0]   offset_green;
  logic [4:0]   offset_blue;
  logic [4:0]   offset_alpha;
  logic [5:0]   total_width;
  logic         coded;
  logic [13:1]  total_select;
  logic [8:0]   channel_mask [4];
  logic [FIELDS_BITS-1:0] fields;
  logic [479:0] raw;
  logic [479:0] payload;

  logic [479:0] field_payload;
  logic [31:0]  field_base;
  logic [15:0]  field_width;
  logic [13:1]  field_select;
  logic [255:48] placed;

  // Stage control
  assign field_ready = !pk_valid || pk_ready;
  assign cb_ready = field_ready;
  assign field_load = cb_valid && field_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
    end else if (field_ready) begin
      pk_valid <= cb_valid;
    end
  end

  // Channel offsets and total width
  assign offset_green = {1'b0, cb_width[3:0]};
  assign offset_blue = offset_green + {1'b0, cb_width[7:4]};
  assign offset_alpha = offset_blue + {1'b0, cb_width[11:8]};
  assign total_width = {1'b0, offset_alpha} + {2'b0, cb_width[15:12]};
  assign coded = total_width <= 6'd13;

  for (genvar t = 1; t <= 13; t++) begin : g_select
    assign total_select[t] = total_width == 6'(t);
  end

  for (genvar c = 0; c < 4; c++) begin : g_mask
    assign channel_mask[c] = 9'((10'd1 << cb_width[4*c +: 4]) - 10'd1);
  end

  // Per-pixel fields
  // Only coded blocks use the fields, and their total is at most 13 bits, so
  // anything shifted beyond bit 12 is dropped.
  for (genvar k = 1; k < 16; k++) begin : g_field
    logic [FIELD_BITS-1:0] red;
    logic [FIELD_BITS-1:0] green;
    logic [FIELD_BITS-1:0] blue;
    logic [FIELD_BITS-1:0] alpha;

    assign red = {4'd0, cb_delta[36*(k-1) +: 9] & channel_mask[0]};
    assign green = {4'd0, cb_delta[36*(k-1)+9 +: 9] & channel_mask[1]};
    assign blue = {4'd0, cb_delta[36*(k-1)+18 +: 9] & channel_mask[2]};
    assign alpha = {4'd0, cb_delta[36*(k-1)+27 +: 9] & channel_mask[3]};
    assign fields[FIELD_BITS*(k-1) +: FIELD_BITS] = red | (green << offset_green) | (blue << offset_blue) | (alpha << offset_alpha);
  end

  // Raw pixels from base and deltas
  for (genvar k = 1; k < 16; k++) begin : g_raw
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign raw[32*(k-1)+8*c +: 8] = cb_base[8*c +: 8] + cb_delta[36*(k-1)+9*c +: 8];
    end
  end

  assign payload[FIELDS_BITS-1:0] = coded ? fields : raw[FIELDS_BITS-1:0];
  assign payload[479:FIELDS_BITS] = raw[479:FIELDS_BITS];

  // Field register
  tench_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_payload <= payload;
    field_base <= cb_base;
    field_width <= cb_width;
    field_select <= total_select;
    pk_coded <= coded;
    pk_addr <= cb_addr;
    pk_index <= cb_index;
    pk_region_last <= cb_region_last;
    pk_meta_addr <= cb_meta_addr;
  end

  // Field placement
  // Bit b takes bit (b - 48) mod Wt of pixel 1 + (b - 48) / Wt. A raw block
  // passes its pixels, and Wt = 0 leaves the bits clear.
  always_comb begin
    for (int b = 48; b < 256; b++) begin
      placed[b] = !pk_coded && field_payload[b-32];
      for (int t = 1; t <= 13; t++) begin
        if (b - 48 < 15 * t) begin
          placed[b] = placed[b] | (field_select[t] && field_payload[FIELD_BITS*((b-48)/t) + (b-48)%t]);
        end
      end
    end
  end

  assign pk_beat0[31:0] = field_base;
  assign pk_beat0[47:32] = pk_coded ? field_width : field_payload[15:0];
  assign pk_beat0[255:48] = placed;
  assign pk_beat1 = field_payload[479:224];

endmodule
