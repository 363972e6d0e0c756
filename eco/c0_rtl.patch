diff --git a/model/tench_model_pkg.sv b/model/tench_model_pkg.sv
index b9f70ed..306c29f 100644
--- a/model/tench_model_pkg.sv
+++ b/model/tench_model_pkg.sv
@@ -221,8 +221,13 @@ package tench_model_pkg;
       endcase
     endfunction
 
+    // Drops, errors and error responses hold at 0xFFFF (stepping C0)
+    function logic [15:0] count_event(logic [15:0] count);
+      return count == 16'hFFFF ? count : count + 16'd1;
+    endfunction
+
     function void bresp_error();
-      bresp_count++;
+      bresp_count = count_event(bresp_count);
     endfunction
 
     // ---------------------------------------------------------------
@@ -305,7 +310,7 @@ package tench_model_pkg;
         2'd0: quad(int'(rx), int'(ry), int'(qx), int'(qy), mask, color);
         2'd1: bin_end();
         2'd2: frame_end();
-        2'd3: error_count++;
+        2'd3: error_count = count_event(error_count);
       endcase
     endfunction
 
@@ -323,16 +328,16 @@ package tench_model_pkg;
       offset = int'(entry[15:2]);
       if (rx >= lookup_set.width || ry >= lookup_set.height || rate == 3
           || (rate == 0 && offset % 16 != 0) || (rate == 1 && offset % 4 != 0)) begin
-        error_count++;
+        error_count = count_event(error_count);
         return;
       end
       if (qx >= (32 >> rate) || qy >= (32 >> rate)) begin
-        error_count++;
+        error_count = count_event(error_count);
         return;
       end
       address = packed_address(offset, rate, qx, qy);
       if ((address >> 10) != int'(open_bin)) begin
-        drop_count++;
+        drop_count = count_event(drop_count);
         return;
       end
 
diff --git a/rtl/tench_frame_ctrl.sv b/rtl/tench_frame_ctrl.sv
index b5a3be0..82c5e77 100644
--- a/rtl/tench_frame_ctrl.sv
+++ b/rtl/tench_frame_ctrl.sv
@@ -167,6 +167,22 @@ module tench_frame_ctrl (
   assign win_wdata = window_data;
 
   // counters
+  // Drops, errors and error responses stop at 0xFFFF until reset (stepping
+  // C0), so that a total read against zero cannot wrap to a clean reading.
+  // Frames keep wrapping. The all-ones detect of bits 15:1 is registered,
+  // which is exact: a count whose upper bits were all ones a cycle earlier
+  // can only be 0xFFFE or 0xFFFF now, and bit 0 tells them apart. After a
+  // reset from 0xFFFF the register is set for one cycle while bit 0 is 0.
+  logic drop_upper_full;
+  logic error_upper_full;
+  logic bresp_upper_full;
+
+  always_ff @(posedge clk) begin
+    drop_upper_full <= &drop_count[15:1];
+    error_upper_full <= &error_count[15:1];
+    bresp_upper_full <= &bresp_count[15:1];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       drop_count <= 16'd0;
@@ -174,16 +190,16 @@ module tench_frame_ctrl (
       frame_count <= 16'd0;
       bresp_count <= 16'd0;
     end else begin
-      if (count_drop) begin
+      if (count_drop && !(drop_upper_full && drop_count[0])) begin
         drop_count <= drop_count + 16'd1;
       end
-      if (count_error) begin
+      if (count_error && !(error_upper_full && error_count[0])) begin
         error_count <= error_count + 16'd1;
       end
       if (evict_frame_adopt) begin
         frame_count <= frame_count + 16'd1;
       end
-      if (count_bresp) begin
+      if (count_bresp && !(bresp_upper_full && bresp_count[0])) begin
         bresp_count <= bresp_count + 16'd1;
       end
     end
