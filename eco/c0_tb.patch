diff --git a/design.json b/design.json
index da882bc..3c67555 100644
--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=registers,b0_seam_flag +seed=6",
       "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=resets +seed=40 +verilator+rand+reset+2 +verilator+seed+40",
-      "+test=errors +seed=9",
+      "+test=errors,c0_counters +seed=9 +counters=stream",
       "+test=random +seed=10",
       "+test=random +seed=11",
       "+test=wide +seed=12"
diff --git a/design_fast.json b/design_fast.json
index 400ad17..2d669c7 100644
--- a/design_fast.json
+++ b/design_fast.json
@@ -86,7 +86,7 @@
       "+test=registers,b0_seam_flag +seed=6",
       "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=resets +seed=40 +verilator+rand+reset+2 +verilator+seed+40",
-      "+test=errors +seed=9",
+      "+test=errors,c0_counters +seed=9 +counters=stream",
       "+test=random +seed=10",
       "+test=random +seed=11",
       "+test=wide +seed=12"
diff --git a/tb/tench_axi_slave.sv b/tb/tench_axi_slave.sv
index 5db1d8a..49a1cde 100644
--- a/tb/tench_axi_slave.sv
+++ b/tb/tench_axi_slave.sv
@@ -46,6 +46,7 @@ module tench_axi_slave
   int     b_delay_max = 0;
   int     b_valid_percent = 100;
   int     error_percent = 0;
+  longint errors_left = -1;
   int     long_stall_percent = 0;
   int     long_stall_min = 64;
   int     long_stall_max = 160;
@@ -92,6 +93,18 @@ module tench_axi_slave
            && responses.size() == 0 && !bvalid && outstanding == 0;
   endfunction
 
+  // With errors_left set, exactly that many error responses follow, then
+  // only OKAY. The count runs in response order, so a test can stop a
+  // counter at a chosen value.
+  function automatic logic [1:0] next_response();
+    if (errors_left < 0)
+      return chance(error_percent) ? 2'b10 : 2'b00;
+    if (errors_left == 0)
+      return 2'b00;
+    errors_left--;
+    return chance(50) ? 2'b10 : 2'b11;
+  endfunction
+
   function automatic void start_measure();
     first_beat_cycle = -1;
     last_beat_cycle = -1;
@@ -218,7 +231,7 @@ module tench_axi_slave
         if (responses.size() > 0 && responses[0] <= cycle && chance(b_valid_percent)) begin
           void'(responses.pop_front());
           bvalid <= #DRIVE 1'b1;
-          bresp <= #DRIVE chance(error_percent) ? 2'b10 : 2'b00;
+          bresp <= #DRIVE next_response();
         end else begin
           bvalid <= #DRIVE 1'b0;
           bresp <= #DRIVE 2'($urandom);
diff --git a/tb/tench_tb.sv b/tb/tench_tb.sv
index 07ac8ea..ebc0193 100644
--- a/tb/tench_tb.sv
+++ b/tb/tench_tb.sv
@@ -1564,6 +1564,7 @@ module tench_tb;
   endtask
 
   `include "tench_tb_b0.svh"
+  `include "tench_tb_c0.svh"
 
   task automatic run_test();
     case (test_name)
diff --git a/tb/tench_tb_b0.svh b/tb/tench_tb_b0.svh
index 7caf3ac..7891111 100644
--- a/tb/tench_tb_b0.svh
+++ b/tb/tench_tb_b0.svh
@@ -35,7 +35,7 @@
     case (test_name)
       "b0_arbiter": test_b0_arbiter();
       "b0_seam_flag": test_b0_seam_flag();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: run_c0_test();
     endcase
   endtask
 
diff --git a/tb/tench_tb_c0.svh b/tb/tench_tb_c0.svh
new file mode 100644
index 0000000..a4c955e
--- /dev/null
+++ b/tb/tench_tb_c0.svh
@@ -0,0 +1,253 @@
+// Stepping C0 tests of tench_tb, included in its module
+
+  task automatic run_c0_test();
+    case (test_name)
+      "c0_counters": test_c0_counters();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
+  // ---------------------------------------------------------------
+  // Saturating counters
+
+  localparam longint COUNT_LIMIT = 65535;
+
+  // events sent since the last core reset, as this test counts them
+  longint drops_sent;
+  longint errors_sent;
+  longint frames_sent;
+  longint responses_before;
+
+  function automatic logic [15:0] held_count(longint events);
+    return events >= COUNT_LIMIT ? 16'hFFFF : 16'(events);
+  endfunction
+
+  // A counter against the model and against this test's own count, so
+  // that a model which wraps fails as well
+  task automatic check_counter(logic [11:0] address, string name, logic [15:0] want, string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    lite_read(address, data);
+    expected = model.lite_read(address);
+    checks++;
+    if (expected !== {16'b0, want})
+      fail($sformatf("%s %s: the model's count is %04h, expected %04h", name, what, expected[15:0], want));
+    if (data !== {16'b0, want})
+      fail($sformatf("%s %s: reads %08h, expected %08h", name, what, data, {16'b0, want}));
+  endtask
+
+  task automatic check_counters(string what);
+    check_counter(REG_DROP_COUNT, "DROP_COUNT", held_count(drops_sent), what);
+    check_counter(REG_ERROR_COUNT, "ERROR_COUNT", held_count(errors_sent), what);
+    check_counter(REG_FRAME_COUNT, "FRAME_COUNT", 16'(frames_sent), what);
+    check_counter(REG_BRESP_COUNT, "BRESP_COUNT", held_count(u_axi.error_responses - responses_before), what);
+  endtask
+
+  function automatic void clear_counts();
+    drops_sent = 0;
+    errors_sent = 0;
+    frames_sent = 0;
+    responses_before = u_axi.error_responses;
+  endfunction
+
+  // a quad of bin 1 or 2 while bin 0 is open
+  function automatic frag_t drop_item(tench_scene scene);
+    int x;
+    int size;
+    x = random_range(1, 2);
+    size = 32 >> scene.rate[0][x];
+    return random_quad(x, 0, random_range(0, size - 1), random_range(0, size - 1));
+  endfunction
+
+  // a reserved command, a quad outside the frame, or one outside its region
+  function automatic frag_t error_item(tench_scene scene);
+    case (random_range(0, 2))
+      0: return command(CMD_RESERVED);
+      1: return random_quad(random_range(scene.width, 31), random_range(0, 31), random_range(0, 31),
+                            random_range(0, 31));
+      default: return random_quad(2, 0, random_range(16, 31), random_range(0, 31));
+    endcase
+  endfunction
+
+  // Drops, errors and frame ends interleaved, one transfer a cycle. A frame
+  // end holds the next one at the lookup until the eviction has adopted it,
+  // some six cycles, so the frame ends are spread out among the others.
+  task automatic send_counted(tench_scene scene, longint drops, longint error_events, longint frames);
+    frag_t items[$];
+    longint others;
+    while (drops > 0 || error_events > 0 || frames > 0) begin
+      items.delete();
+      while (items.size() < 3000 && (drops > 0 || error_events > 0 || frames > 0)) begin
+        if (frames > 0) begin
+          items.push_back(command(CMD_FRAME_END));
+          frames--;
+          frames_sent++;
+        end
+        others = (drops + error_events + frames) / (frames + 1);
+        for (longint k = 0; k < others && k < 3000; k++)
+          if (drops > 0 && drops >= error_events) begin
+            items.push_back(drop_item(scene));
+            drops--;
+            drops_sent++;
+          end else if (error_events > 0) begin
+            items.push_back(error_item(scene));
+            error_events--;
+            errors_sent++;
+          end
+      end
+      u_frag.push_all(items);
+      u_frag.wait_idle();
+    end
+    wait_quiet();
+  endtask
+
+  // Drops lead errors by 300 events, so that each reaches 0xFFFF while the
+  // other still counts and a detect wired to the wrong enable shows. Each
+  // is read at 0xFFFE, 0xFFFF, one and two events later, and 300 events
+  // later. One frame end goes with every eight other events.
+  task automatic stream_counters(tench_scene scene);
+    longint steps;
+
+    send_counted(scene, 300, 0, 0);
+    check_counters("with drops 300 ahead");
+    send_counted(scene, 1000, 1000, 250);
+    check_counters("early on");
+
+    steps = COUNT_LIMIT - 1 - drops_sent;
+    send_counted(scene, steps, steps, steps / 4);
+    check_counters("with DROP_COUNT at 0xFFFE");
+    for (int more = 1; more <= 3; more++) begin
+      send_counted(scene, 1, 1, 0);
+      check_counters($sformatf("with DROP_COUNT at 0xFFFE and %0d more events", more));
+    end
+    steps = COUNT_LIMIT - 1 - errors_sent;
+    send_counted(scene, steps, steps, steps / 4);
+    check_counters("with ERROR_COUNT at 0xFFFE");
+    for (int more = 1; more <= 3; more++) begin
+      send_counted(scene, 1, 1, 0);
+      check_counters($sformatf("with ERROR_COUNT at 0xFFFE and %0d more events", more));
+    end
+    send_counted(scene, 300, 300, 75);
+    check_counters("300 events after both limits");
+  endtask
+
+  // Frame ends with a drop and an error between each two, some 6.5 cycles
+  // a frame end, read at 0xFFFE, 0xFFFF, 0, 1 and 300
+  task automatic wrap_frames(tench_scene scene);
+    longint steps;
+
+    steps = COUNT_LIMIT - 1 - frames_sent;
+    send_counted(scene, steps, steps, steps);
+    check_counters("with FRAME_COUNT at 0xFFFE");
+    for (int more = 1; more <= 3; more++) begin
+      send_counted(scene, 1, 1, 1);
+      check_counters($sformatf("with FRAME_COUNT at 0xFFFE and %0d more frame ends", more));
+    end
+    send_counted(scene, 299, 299, 299);
+    check_counters("300 frame ends after the wrap");
+  endtask
+
+  // An AXI4-Lite reset leaves the counts, and rst_n clears them.
+  task automatic reset_counters(tench_scene scene);
+    lite_reset_pulse(4);
+    repeat (2) @(posedge clk_lite);
+    check_counters("after an AXI4-Lite reset");
+    core_reset_pulse(4);
+    clear_counts();
+    repeat (2) @(posedge clk_lite);
+    check_counters("after a core reset");
+    program_scene(scene, 1);
+    send_counted(scene, 7, 5, 3);
+    check_counters("counting again after a core reset");
+  endtask
+
+  // Quarter-rate regions, 257 writes each: 256 blocks and the metadata.
+  // The scene's bins are sent one at a time, and the count is read after
+  // each eviction.
+  task automatic evict_counted(tench_scene scene, string what);
+    program_scene(scene, 1);
+    frame_end();
+    frames_sent++;
+    for (int b = 0; b < scene.bin_count; b++) begin
+      send_scene(scene, ORDER_RANDOM, 0, b, b);
+      wait_quiet();
+      check_counters($sformatf("%s, bin %0d of %0d evicted", what, b + 1, scene.bin_count));
+    end
+  endtask
+
+  function automatic tench_scene quarter_scene(int width, int height, int index);
+    tench_scene scene;
+    scene = new(width, height);
+    scene.fill_rate(2);
+    scene.content = CONTENT_NOISE;
+    scene.content_seed = seed + index;
+    scene.out_base = 40'h30_0000_0000 + 40'(index) * 40'h100_0000;
+    scene.meta_base = 40'h38_0000_0000 + 40'(index) * 40'h10_0000;
+    scene.pack();
+    return scene;
+  endfunction
+
+  // 255 regions give exactly 65,535 writes. The last of them is answered
+  // OKAY, so the count stops at 0xFFFE, and the next frame's first error
+  // takes it to 0xFFFF.
+  task automatic saturate_responses();
+    u_axi.errors_left = COUNT_LIMIT - 1;
+    evict_counted(quarter_scene(15, 17, 1), "towards 0xFFFE");
+    if (u_axi.error_responses - responses_before != COUNT_LIMIT - 1)
+      fail($sformatf("%0d error responses were given, not 65,534", u_axi.error_responses - responses_before));
+    u_axi.errors_left = 1;
+    evict_counted(quarter_scene(1, 1, 2), "one error response more");
+    u_axi.errors_left = -1;
+    u_axi.error_percent = 100;
+    evict_counted(quarter_scene(2, 1, 3), "514 error responses more");
+    u_axi.error_percent = 0;
+  endtask
+
+  // below the limit only, with errors and OKAY mixed
+  task automatic count_responses();
+    u_axi.error_percent = 50;
+    evict_counted(quarter_scene(2, 1, 4), "errors and OKAY mixed");
+    u_axi.error_percent = 0;
+  endtask
+
+  // +counters=stream takes DROP_COUNT and ERROR_COUNT past 0xFFFF and
+  // counts frames and error responses below their wrap and limit, which
+  // keeps the run short enough for netlists. +counters=long takes
+  // FRAME_COUNT across its wrap and BRESP_COUNT past 0xFFFF, about a
+  // million cycles. The default runs both.
+  task automatic test_c0_counters();
+    tench_scene scene;
+    string part;
+
+    part = "all";
+    void'($value$plusargs("counters=%s", part));
+    if (part != "all" && part != "stream" && part != "long")
+      fail($sformatf("unknown counters part %s", part));
+    watchdog_cycles = cycle + (part == "stream" ? 300_000 : 1_500_000);
+
+    // full-rate regions in bins 0 and 1, and a half-rate one in bin 2
+    scene = new(3, 1);
+    scene.rate[0][0] = 0;
+    scene.rate[0][1] = 0;
+    scene.rate[0][2] = 1;
+    scene.content = CONTENT_SMOOTH;
+    scene.content_seed = seed;
+    scene.pack();
+
+    power_on(5, 5);
+    clear_counts();
+    check_counters("after power-on");
+    program_scene(scene, 1);
+    if (part != "long")
+      stream_counters(scene);
+    if (part != "stream")
+      wrap_frames(scene);
+    reset_counters(scene);
+    if (part == "stream")
+      count_responses();
+    else
+      saturate_responses();
+    check_registers();
+    if (u_axi.writes == 0)
+      fail("the run saw no AXI4 write");
+  endtask
