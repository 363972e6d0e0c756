// Back half of the block coder, in two shifter stages. The field stage
// concatenates each pixel's four masked deltas into one field of Wt bits and
// decides between coded and raw. The beat stage places pixel k's field at bit
// 48 + (k - 1) Wt with a one-hot selection by Wt on every output bit, which
// is far cheaper than a barrel shifter per pixel.
module tench_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cb_valid,
  output logic         cb_ready,
  input  logic [511:0] cb_pixels,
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

  logic         field_valid;
  logic         field_ready;
  logic         beat_ready;

  logic [4:0]   offset_green;
  logic [4:0]   offset_blue;
  logic [4:0]   offset_alpha;
  logic [5:0]   total_width;
  logic         coded;
  logic [13:1]  total_select;
  logic [8:0]   channel_mask [4];
  logic [194:0] fields;

  logic [194:0] field_fields;
  logic [13:1]  field_select;
  logic         field_coded;
  logic [15:0]  field_width;
  logic [511:0] field_pixels;
  logic [39:6]  field_addr;
  logic [7:0]   field_index;
  logic         field_region_last;
  logic [39:5]  field_meta_addr;

  logic [255:48] placed;
  logic [255:0]  beat0;

  logic         datapath_enable;
  logic         datapath_clk;

  // Clock gate
  assign datapath_enable = cb_valid || field_valid || pk_valid;

  tench_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Stage control
  assign beat_ready = !pk_valid || pk_ready;
  assign field_ready = !field_valid || beat_ready;
  assign cb_ready = field_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_valid <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      if (field_ready) begin
        field_valid <= cb_valid;
      end
      if (beat_ready) begin
        pk_valid <= field_valid;
      end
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

  // Field register
  always_ff @(posedge datapath_clk) begin
    if (cb_valid && field_ready) begin
      field_fields <= fields;
      field_select <= total_select;
      field_coded <= coded;
      field_width <= cb_width;
      field_pixels <= cb_pixels;
      field_addr <= cb_addr;
      field_index <= cb_index;
      field_region_last <= cb_region_last;
      field_meta_addr <= cb_meta_addr;
    end
  end

  // Field placement
  // Bit b takes bit (b - 48) mod Wt of pixel 1 + (b - 48) / Wt. A raw block
  // passes its pixels, and Wt = 0 leaves the bits clear.
  always_comb begin
    for (int b = 48; b < 256; b++) begin
      placed[b] = !field_coded && field_pixels[b];
      for (int t = 1; t <= 13; t++) begin
        if (b - 48 < 15 * t) begin
          placed[b] = placed[b] | (field_select[t] && field_fields[FIELD_BITS*((b-48)/t) + (b-48)%t]);
        end
      end
    end
  end

  assign beat0[31:0] = field_pixels[31:0];
  assign beat0[47:32] = field_coded ? field_width : field_pixels[47:32];
  assign beat0[255:48] = placed;

  // Beat register
  always_ff @(posedge datapath_clk) begin
    if (field_valid && beat_ready) begin
      pk_beat0 <= beat0;
      pk_beat1 <= field_pixels[511:256];
      pk_coded <= field_coded;
      pk_addr <= field_addr;
      pk_index <= field_index;
      pk_region_last <= field_region_last;
      pk_meta_addr <= field_meta_addr;
    end
  end

endmodule
