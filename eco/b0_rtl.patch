--- a/rtl/tench_axil_regs.sv
+++ b/rtl/tench_axil_regs.sv
@@ -51,6 +51,7 @@
   input  logic        lookup_map_sel,
   input  logic        evict_map_sel,
   input  logic        evict_busy,
+  input  logic        evict_seam_flag,
   input  logic [15:0] drop_count,
   input  logic [15:0] error_count,
   input  logic [15:0] frame_count,
@@ -296,10 +297,9 @@
     end
   end
 
-  // The seam flag of stepping B0 reads 0 here, through a kept buffer that
-  // holds the read path and its register bit in place for the respin
+  // STATUS[6] reads the core domain's seam flag, which only rst_n clears
   tench_keep_buffer u_seam_flag (
-    .in  (1'b0),
+    .in  (evict_seam_flag),
     .out (seam_flag)
   );
 
--- a/rtl/tench_rop.sv
+++ b/rtl/tench_rop.sv
@@ -78,11 +78,7 @@
   logic [4:0]   q_quad_y;
   logic [3:0]   q_mask;
   logic [127:0] q_color;
-  // Occupancy for the B0 arbiter change; it has no load in A0 and its
-  // registers are kept by synthesis for the respin
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0]   queue_count;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // lookup map port and frame set
   logic         lk_map_req;
@@ -115,6 +111,7 @@
   logic [9:0]   ev_cmd_bin;
   logic         ev_idle;
   logic         ev_busy;
+  logic         ev_seam_flag;
   logic         ev_rd_valid;
   logic [3:0]   ev_rd_en;
   logic [31:0]  ev_rd_addr;
@@ -289,6 +286,7 @@
     .g_mask           (g_mask),
     .g_color          (g_color),
     .g_bin            (g_bin),
+    .queue_count      (queue_count),
     .ev_cmd_valid     (ev_cmd_valid),
     .ev_cmd_ready     (ev_cmd_ready),
     .ev_cmd_frame_end (ev_cmd_frame_end),
@@ -315,6 +313,7 @@
     .ev_cmd_bin        (ev_cmd_bin),
     .ev_idle           (ev_idle),
     .ev_busy           (ev_busy),
+    .ev_seam_flag      (ev_seam_flag),
     .ev_rd_valid       (ev_rd_valid),
     .ev_rd_en          (ev_rd_en),
     .ev_rd_addr        (ev_rd_addr),
@@ -491,6 +490,7 @@
     .lookup_map_sel     (lookup_map_sel),
     .evict_map_sel      (evict_map_sel),
     .evict_busy         (ev_busy),
+    .evict_seam_flag    (ev_seam_flag),
     .drop_count         (drop_count),
     .error_count        (error_count),
     .frame_count        (frame_count),
--- a/rtl/tench_tile_store.sv
+++ b/rtl/tench_tile_store.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]   g_mask,
   input  logic [127:0] g_color,
   input  logic [9:0]   g_bin,
+  input  logic [3:0]   queue_count,
 
   output logic         ev_cmd_valid,
   input  logic         ev_cmd_ready,
@@ -81,6 +82,8 @@
   logic [3:0]    evict_pending;
   logic [3:0]    evict_keep;
   logic          evict_read;
+  logic          queue_high;
+  logic          evict_refused;
 
   logic [3:0]    bank_write_ready;
   logic [3:0]    bank_write_waiting;
@@ -115,11 +118,13 @@
   assign is_frame_end = g_kind == KIND_FRAME_END;
 
   // Eviction read port
-  // A0 accepts every valid read. The buffer takes the valid, not a constant, so
-  // that the paths that B0's refusal term will drive are timed in A0 too; B0
-  // replaces its input with the refusal term.
+  // Once the input queue holds six commands, a read that needs a bank with a waiting write
+  // is refused for the cycle, and the upscaler holds it.
+  assign queue_high = queue_count >= 4'd6;
+  assign evict_refused = queue_high && |(ev_rd_en & bank_write_waiting);
+
   tench_keep_buffer u_accept (
-    .in  (ev_rd_valid),
+    .in  (!evict_refused),
     .out (ev_rd_accept)
   );
 
--- a/rtl/tench_upscaler.sv
+++ b/rtl/tench_upscaler.sv
@@ -18,6 +18,7 @@
   input  logic [9:0]   ev_cmd_bin,
   output logic         ev_idle,
   output logic         ev_busy,
+  output logic         ev_seam_flag,
 
   output logic         ev_rd_valid,
   output logic [3:0]   ev_rd_en,
@@ -384,6 +385,25 @@
   end
 
   // ---------------------------------------------------------------------
+  // Seam flag: a full-rate region with a quarter-rate neighbor inside the frame.
+  // Only the full-rate side sets it, and every such seam has one.
+
+  logic seam_flag_q;
+  logic full_quarter_seam;
+
+  assign full_quarter_seam = region_active_q && rate_q == 2'd0 && ((has_left_q && rate_left_q[1]) || (has_up_q && rate_up_q[1]) || (has_right_q && rate_right_q[1]) || (has_down_q && rate_down_q[1]));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      seam_flag_q <= 1'b0;
+    end else if (full_quarter_seam) begin
+      seam_flag_q <= 1'b1;
+    end
+  end
+
+  assign ev_seam_flag = seam_flag_q;
+
+  // ---------------------------------------------------------------------
   // Block read request
 
   logic [COUNT_BITS-1:0] credit_q;
