// Core-domain frame control. A swap request arrives from the AXI4-Lite
// registers over a four-phase handshake, a frame end loads it into the
// lookup set, and the eviction copies that set when it adopts the frame. The
// lookup set doubles as the next set, because a second frame end waits for
// the adoption. Map-window writes (each exactly once) and the counters are
// kept here too.
module tench_frame_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        lite_rst,

  // swap handshake and settings from the AXI4-Lite registers
  input  logic        swap_request,
  output logic        swap_ack,
  input  logic [4:0]  setting_frame_w_m1,
  input  logic [4:0]  setting_frame_h_m1,
  input  logic [39:6] setting_out_base,
  input  logic [39:5] setting_meta_base,

  // map window
  input  logic        window_toggle,
  input  logic [7:0]  window_addr,
  input  logic [63:0] window_data,
  output logic        window_open,
  output logic        win_req,
  output logic        win_sel,
  output logic [7:0]  win_addr,
  output logic [63:0] win_wdata,

  // lookup set
  output logic        core_active,
  output logic        lookup_map_sel,
  output logic [4:0]  lookup_frame_w_m1,
  output logic [4:0]  lookup_frame_h_m1,
  output logic        frame_end_ready,
  input  logic        frame_end_pass,

  // eviction set
  output logic        evict_map_sel,
  output logic [4:0]  evict_frame_w_m1,
  output logic [4:0]  evict_frame_h_m1,
  output logic [39:0] evict_out_base,
  output logic [39:0] evict_meta_base,
  input  logic        evict_frame_adopt,

  // counters
  input  logic        count_drop,
  input  logic        count_error,
  input  logic        count_bresp,
  output logic [15:0] drop_count,
  output logic [15:0] error_count,
  output logic [15:0] frame_count,
  output logic [15:0] bresp_count
);

  logic         take_swap;
  logic         first_swap;
  logic         frame_swap;
  logic         next_pending;
  logic [39:6]  next_out_base;
  logic [39:5]  next_meta_base;
  logic [39:6]  evict_out_base_high;
  logic [39:5]  evict_meta_base_high;
  logic         window_seen;

  // swap handshake
  // A request is taken only while the AXI4-Lite domain is out of reset: from
  // power-up its request register holds any value until that reset acts.
  assign take_swap = swap_request && !swap_ack && !lite_rst;
  assign first_swap = take_swap && !core_active;
  assign frame_swap = take_swap && frame_end_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_ack <= 1'b0;
      core_active <= 1'b0;
    end else begin
      if (first_swap || frame_swap) begin
        swap_ack <= 1'b1;
      end else if (!swap_request) begin
        swap_ack <= 1'b0;
      end
      if (first_swap) begin
        core_active <= 1'b1;
      end
    end
  end

  // map selects
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_map_sel <= 1'b0;
      evict_map_sel <= 1'b0;
    end else begin
      if (first_swap || frame_swap) begin
        lookup_map_sel <= !lookup_map_sel;
      end
      if (first_swap) begin
        evict_map_sel <= !lookup_map_sel;
      end else if (evict_frame_adopt) begin
        evict_map_sel <= lookup_map_sel;
      end
    end
  end

  // lookup and next set
  always_ff @(posedge clk) begin
    if (rst) begin
      next_pending <= 1'b0;
      lookup_frame_w_m1 <= 5'd0;
      lookup_frame_h_m1 <= 5'd0;
      next_out_base <= '0;
      next_meta_base <= '0;
    end else begin
      if (frame_end_pass) begin
        next_pending <= 1'b1;
      end else if (evict_frame_adopt) begin
        next_pending <= 1'b0;
      end
      if (first_swap || frame_swap) begin
        lookup_frame_w_m1 <= setting_frame_w_m1;
        lookup_frame_h_m1 <= setting_frame_h_m1;
        next_out_base <= setting_out_base;
        next_meta_base <= setting_meta_base;
      end
    end
  end

  assign frame_end_ready = !next_pending;

  // eviction set
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_frame_w_m1 <= 5'd0;
      evict_frame_h_m1 <= 5'd0;
      evict_out_base_high <= '0;
      evict_meta_base_high <= '0;
    end else if (first_swap) begin
      evict_frame_w_m1 <= setting_frame_w_m1;
      evict_frame_h_m1 <= setting_frame_h_m1;
      evict_out_base_high <= setting_out_base;
      evict_meta_base_high <= setting_meta_base;
    end else if (evict_frame_adopt) begin
      evict_frame_w_m1 <= lookup_frame_w_m1;
      evict_frame_h_m1 <= lookup_frame_h_m1;
      evict_out_base_high <= next_out_base;
      evict_meta_base_high <= next_meta_base;
    end
  end

  assign evict_out_base = {evict_out_base_high, 6'd0};
  assign evict_meta_base = {evict_meta_base_high, 5'd0};

  // map window
  assign window_open = !swap_request && lookup_map_sel == evict_map_sel;

  // The AXI4-Lite side flips window_toggle once for each word to write. A
  // flip seen while either domain is in reset is dropped, because a reset
  // of the AXI4-Lite domain also clears the toggle.
  always_ff @(posedge clk) begin
    window_seen <= window_toggle;
  end

  assign win_req = window_toggle != window_seen && !rst && !lite_rst;
  assign win_sel = !lookup_map_sel;
  assign win_addr = window_addr;
  assign win_wdata = window_data;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
      error_count <= 16'd0;
      frame_count <= 16'd0;
      bresp_count <= 16'd0;
    end else begin
      if (count_drop) begin
        drop_count <= drop_count + 16'd1;
      end
      if (count_error) begin
        error_count <= error_count + 16'd1;
      end
      if (evict_frame_adopt) begin
        frame_count <= frame_count + 16'd1;
      end
      if (count_bresp) begin
        bresp_count <= bresp_count + 16'd1;
      end
    end
  end

  // checks
  adopt_only_when_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0) evict_frame_adopt |-> next_pending);
  frame_end_only_when_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) frame_end_pass |-> !next_pending);

endmodule
