// Front half of the block coder. A 4x4 block is taken into the input
// register, then every channel of pixels 1 to 15 is subtracted from pixel 0
// and the two's complement width of each channel is found. The base pixel,
// the deltas and the widths go on to the packer. Each stage's datapath
// register sits behind its own clock gate, opened only in a cycle that loads
// it, so the registers need no hold multiplexers.
module tench_compressor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [511:0] blk_pixels,
  input  logic [39:0]  blk_addr,
  input  logic [7:0]   blk_index,
  input  logic         blk_region_last,
  input  logic [39:0]  blk_meta_addr,

  output logic         cb_valid,
  input  logic         cb_ready,
  input  logic         pk_valid,
  output logic [31:0]  cb_base,
  output logic [539:0] cb_delta,
  output logic [15:0]  cb_width,
  output logic [39:6]  cb_addr,
  output logic [7:0]   cb_index,
  output logic         cb_region_last,
  output logic [39:5]  cb_meta_addr
);

  logic         input_valid;
  logic         input_ready;
  logic [511:0] input_pixels;
  logic [39:6]  input_addr;
  logic [7:0]   input_index;
  logic         input_region_last;
  logic [39:5]  input_meta_addr;

  logic         delta_ready;
  logic [539:0] delta;
  logic [15:0]  width;

  logic         input_load;
  logic         input_clk;
  logic         delta_load;
  logic         delta_clk;

  // Stage control
  // blk_ready only looks for an empty stage among the first three, so it
  // comes from three registers through one gate. Offered a block every
  // cycle, the pipeline then takes three in four, well above the upscaler's
  // rate.
  assign delta_ready = !cb_valid || cb_ready;
  assign input_ready = !input_valid || delta_ready;
  assign blk_ready = !input_valid || !cb_valid || !pk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      cb_valid <= 1'b0;
    end else begin
      if (input_ready) begin
        input_valid <= blk_valid && blk_ready;
      end
      if (delta_ready) begin
        cb_valid <= input_valid;
      end
    end
  end

  // Input register
  assign input_load = blk_valid && blk_ready;

  tench_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pixels <= blk_pixels;
    input_addr <= blk_addr[39:6];
    input_index <= blk_index;
    input_region_last <= blk_region_last;
    input_meta_addr <= blk_meta_addr[39:5];
  end

  // Deltas against pixel 0
  for (genvar k = 1; k < 16; k++) begin : g_pixel
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign delta[36*(k-1)+9*c +: 9] = {1'b0, input_pixels[32*k+8*c +: 8]} - {1'b0, input_pixels[8*c +: 8]};
    end
  end

  // Channel widths
  // A delta needs one bit more than the highest bit in which it differs from
  // its own sign, so the bits are ORed over the block before one priority
  // encode per channel.
  for (genvar c = 0; c < 4; c++) begin : g_width
    logic [7:0] magnitude;
    logic       nonzero;
    logic [3:0] channel_width;

    always_comb begin
      magnitude = 8'd0;
      nonzero = 1'b0;
      for (int k = 1; k < 16; k++) begin
        magnitude = magnitude | (delta[36*(k-1)+9*c +: 8] ^ {8{delta[36*(k-1)+9*c+8]}});
        nonzero = nonzero | (|delta[36*(k-1)+9*c +: 9]);
      end
    end

    always_comb begin
      channel_width = 4'd0;
      if (nonzero) begin
        channel_width = 4'd1;
        for (int b = 0; b < 8; b++) begin
          if (magnitude[b]) begin
            channel_width = 4'(b + 2);
          end
        end
      end
    end

    assign width[4*c +: 4] = channel_width;
  end

  // Delta register
  assign delta_load = input_valid && delta_ready;

  tench_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_load),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    cb_base <= input_pixels[31:0];
    cb_delta <= delta;
    cb_width <= width;
    cb_addr <= input_addr;
    cb_index <= input_index;
    cb_region_last <= input_region_last;
    cb_meta_addr <= input_meta_addr;
  end

  // The short blk_ready never offers more than the pipeline takes
  a_ready_subset : assert property (@(posedge clk) disable iff (rst)
    blk_ready |-> input_ready);

  // Slot and metadata addresses are aligned to their sizes
  a_block_aligned : assert property (@(posedge clk) disable iff (rst)
    blk_valid |-> blk_addr[5:0] == 6'd0 && blk_meta_addr[4:0] == 5'd0);

endmodule
