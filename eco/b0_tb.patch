--- a/tb/tench_tb.sv
+++ b/tb/tench_tb.sv
@@ -1524,7 +1524,8 @@
       send_scene(scene, order_t'(random_range(0, 2)), random_range(0, 2));
       clk_cycles(random_range(100, 2000));
       want = model.lite_read(REG_STATUS);
-      check_read_bits(REG_STATUS, 32'hC2, want, "during traffic");
+      // STATUS[6] follows the eviction, which lags the model here
+      check_read_bits(REG_STATUS, 32'h82, want, "during traffic");
     end
     frame_end();
     end_checks();
@@ -1562,6 +1563,8 @@
     end_checks(120 * REGION_CYCLES);
   endtask
 
+  `include "tench_tb_b0.svh"
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -1577,7 +1580,7 @@
         watchdog_cycles = 300 * REGION_CYCLES;
         test_wide();
       end
-      default: fail($sformatf("unknown test %s", test_name));
+      default: run_b0_test();
     endcase
   endtask
 
@@ -1589,6 +1592,7 @@
     model.strict = 0;
     u_lite.timeout = 30 * REGION_CYCLES;
     void'($value$plusargs("model_strict=%d", model.strict));
+    select_revision();
     board = new();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "random";
@@ -1597,7 +1601,7 @@
     trace = $test$plusargs("trace");
     void'($urandom(seed));
     $display("RUN test=%s seed=%0d lite_start=%0d UPSCALE_LANES=%0d", test_name, seed, lite_start, UPSCALE_LANES);
-    run_test();
+    run_tests();
     finish_run();
   end
 
--- /dev/null
+++ b/tb/tench_tb_b0.svh
@@ -0,0 +1,299 @@
+// Stepping B0 tests of tench_tb, included in its module
+
+  // ---------------------------------------------------------------
+  // Revision and run list
+
+  // The bench runs B0 unless +revision=A0 asks for the A0 expectations,
+  // which lets the arbiter test measure A0 as well.
+  function automatic void select_revision();
+    string name;
+    name = "B0";
+    void'($value$plusargs("revision=%s", name));
+    if (name == "A0")
+      model.revision = REVISION_A0;
+    else if (name == "B0")
+      model.revision = REVISION_B0;
+    else
+      fail($sformatf("unknown revision %s", name));
+  endfunction
+
+  // +test= may name several tests, separated by commas, run one after another
+  task automatic run_tests();
+    string list;
+    int start;
+    list = test_name;
+    start = 0;
+    for (int k = 0; k <= list.len(); k++)
+      if (k == list.len() || list[k] == ",") begin
+        test_name = list.substr(start, k - 1);
+        run_test();
+        start = k + 1;
+      end
+  endtask
+
+  task automatic run_b0_test();
+    case (test_name)
+      "b0_arbiter": test_b0_arbiter();
+      "b0_seam_flag": test_b0_seam_flag();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
+  // ---------------------------------------------------------------
+  // Fragment writes against eviction reads
+
+  // quads of a full-rate region in the eviction's order: 2 x 2 quad groups
+  // (4 x 4 pixel blocks) in raster order
+  function automatic void block_order_quads(tench_scene scene, int x, ref frag_t items[$]);
+    for (int block = 0; block < 256; block++)
+      for (int k = 0; k < 4; k++)
+        items.push_back(scene.quad(x, 0, 2 * (block % 16) + k % 2, 2 * (block / 16) + k / 2));
+  endfunction
+
+  // Quads of a full-rate region over the given quad rows. With turn set,
+  // each row starts where the banks go on from the row before, so that the
+  // stream takes banks 0, 1, 2, 3 in turn throughout.
+  function automatic void row_quads(tench_scene scene, int x, int first_row, int last_row, bit turn,
+                                    ref frag_t items[$]);
+    int first;
+    for (int qy = first_row; qy <= last_row; qy++) begin
+      first = turn && qy % 2 == 1 ? 2 : 0;
+      for (int k = 0; k < 32; k++)
+        items.push_back(scene.quad(x, 0, (first + k) % 32, qy));
+    end
+  endfunction
+
+  // Stalls of the quads marked for measurement, with valid held high, so
+  // every cycle of the span that takes no quad is a stall
+  function automatic longint measured_stalls();
+    return u_frag.measure_last - u_frag.measure_first + 1 - u_frag.measured;
+  endfunction
+
+  // Every earlier bin is written out and the last bin's first block has
+  // been seen. A bin holds one region: 256 blocks and the metadata.
+  task automatic wait_eviction_output();
+    u_frag.wait_idle();
+    while (board.left() >= 257)
+      @(posedge clk);
+  endtask
+
+  task automatic test_b0_arbiter();
+    tench_scene scene;
+    frag_t items[$];
+    longint stalls;
+    longint stream_start;
+    longint evict_end;
+    longint bin_ends;
+
+    // seven full-rate regions, one a bin
+    scene = new(7, 1);
+    scene.fill_rate(0);
+    scene.content = CONTENT_NOISE;
+    scene.content_seed = seed;
+    scene.pack();
+    power_on(5, 5);
+    u_frag.gap_percent = 0;
+    u_axi.aw_ready_percent = 100;
+    u_axi.w_ready_percent = 100;
+    u_axi.long_stall_percent = 0;
+    program_scene(scene, 1);
+
+    // Bins 0 and 2 write only the top four quad rows, so that the next
+    // bin's quads below them meet no pending word during the eviction.
+    // Bin 1 goes in plain raster order; the figure is for the record.
+    row_quads(scene, 0, 0, 3, 0, items);
+    items.push_back(command(CMD_BIN_END));
+    u_frag.push_all(items);
+    wait_eviction_output();
+    items.delete();
+    row_quads(scene, 1, 4, 31, 0, items);
+    foreach (items[k])
+      items[k].measure = 1;
+    row_quads(scene, 1, 0, 3, 0, items);
+    items.push_back(command(CMD_BIN_END));
+    u_frag.start_measure();
+    u_frag.push_all(items);
+    u_frag.wait_idle();
+    stalls = measured_stalls();
+    $display("FIGURE frag_stall_rate_raster %0.4f", real'(stalls) / real'(stalls + u_frag.measured));
+
+    items.delete();
+    row_quads(scene, 2, 0, 3, 0, items);
+    items.push_back(command(CMD_BIN_END));
+    u_frag.push_all(items);
+    wait_eviction_output();
+
+    // Bin 3 takes the banks in turn, so some write always waits on a bank
+    // that the eviction reads. The queue climbs by one at each read that
+    // takes a quad's bank, and from six on the reads wait: the queue never
+    // fills, and no quad stalls at the port.
+    items.delete();
+    row_quads(scene, 3, 4, 31, 1, items);
+    foreach (items[k])
+      items[k].measure = 1;
+    row_quads(scene, 3, 0, 3, 0, items);
+    items.push_back(command(CMD_BIN_END));
+    u_frag.start_measure();
+    u_frag.push_all(items);
+    stream_start = cycle;
+    bin_ends = u_frag.bin_ends;
+
+    // The model adds bin 3's writes at its bin end, so until then every
+    // write left is one of bin 2.
+    evict_end = -1;
+    fork
+      begin
+        while (!(board.left() == 0 || (u_frag.bin_ends > bin_ends && board.left() <= 257)))
+          @(posedge clk);
+        evict_end = cycle;
+      end
+    join_none
+    u_frag.wait_idle();
+    stalls = measured_stalls();
+    $display("FIGURE frag_stall_rate %0.4f", real'(stalls) / real'(stalls + u_frag.measured));
+    $display("NOTE %0d stalls in %0d quads taking the banks in turn under an eviction", stalls, u_frag.measured);
+    if (model.revision == REVISION_B0 && stalls != 0)
+      fail($sformatf("%0d fragment stalls under an eviction with writes waiting at every read", stalls));
+
+    while (evict_end < 0)
+      @(posedge clk);
+    $display("FIGURE evict_end_behind_stream %0d", evict_end - stream_start);
+    $display("NOTE the last write of bin 2 was seen %0d cycles after bin 3's stream began", evict_end - stream_start);
+
+    // Bin 4 follows the eviction of bin 3 block by block, so its quads keep
+    // waiting on pending words with the queue full and writes in flight.
+    items.delete();
+    block_order_quads(scene, 4, items);
+    items.push_back(command(CMD_BIN_END));
+
+    // Bin 5 is empty, so its bin end waits at the grant for the whole
+    // eviction of bin 4 while quads of bin 6 fill the queue behind it. No
+    // write is in flight then, and the eviction reads must pass.
+    items.push_back(command(CMD_BIN_END));
+    row_quads(scene, 6, 0, 31, 0, items);
+    items.push_back(command(CMD_BIN_END));
+    items.push_back(command(CMD_FRAME_END));
+    u_frag.push_all(items);
+    end_checks();
+  endtask
+
+  // ---------------------------------------------------------------
+  // Seam flag
+
+  // STATUS[6] against the model and against the case's own expectation
+  task automatic check_seam_flag(bit want, string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    lite_read(REG_STATUS, data);
+    expected = model.lite_read(REG_STATUS);
+    checks++;
+    if (expected[6] !== want)
+      fail($sformatf("%s: the model's seam flag is %b, expected %b", what, expected[6], want));
+    if (data !== expected)
+      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, data, expected));
+  endtask
+
+  // the same, in the first clk_lite cycle in which the port takes a read
+  task automatic check_seam_flag_at_once(bit want, string what);
+    int saved;
+    saved = u_lite.delay_max;
+    u_lite.delay_max = 0;
+    check_seam_flag(want, what);
+    u_lite.delay_max = saved;
+  endtask
+
+  // One frame, all of it evicted. A frame end takes the swap when the core
+  // is running; the first swap after rst_n takes effect at once.
+  task automatic seam_frame(tench_scene scene);
+    scene.content = CONTENT_SMOOTH;
+    scene.content_seed = seed;
+    scene.pack();
+    program_scene(scene, 1);
+    if (model.active)
+      frame_end();
+    send_scene(scene, ORDER_RANDOM, 0);
+    wait_quiet();
+  endtask
+
+  // two regions side by side (across 0) or one above the other
+  function automatic tench_scene seam_pair(bit across, int first_rate, int second_rate);
+    tench_scene scene;
+    if (across) begin
+      scene = new(2, 1);
+      scene.rate[0][1] = second_rate;
+    end else begin
+      scene = new(1, 2);
+      scene.rate[1][0] = second_rate;
+    end
+    scene.rate[0][0] = first_rate;
+    return scene;
+  endfunction
+
+  task automatic test_b0_seam_flag();
+    tench_scene scene;
+    string side[5] = '{"to the left", "to the right", "above", "below", "to the right, rate code 3"};
+    int outside[3] = '{32, 31, 992};
+    logic [63:0] word;
+
+    power_on(5, 5);
+    check_seam_flag(0, "after power-on");
+
+    // Full-rate centre, half-rate sides and quarter-rate corners: every seam
+    // is one rate step, and a corner meets the centre only diagonally.
+    scene = new(3, 3);
+    for (int y = 0; y < 3; y++)
+      for (int x = 0; x < 3; x++)
+        scene.rate[y][x] = (x == 1 && y == 1) ? 0 : (x == 1 || y == 1) ? 1 : 2;
+    seam_frame(scene);
+    check_seam_flag(0, "single rate steps");
+
+    // A lone full-rate region with quarter-rate entries where the eviction
+    // fetches its neighbors: right of it, below it, and in column 31 and
+    // row 31, where the left and upper fetches wrap.
+    scene = new(1, 1);
+    scene.rate[0][0] = 0;
+    scene.pack();
+    program_scene(scene, 0);
+    word = scene.map_word(0);
+    word[31:16] = {14'd0, 2'd2};
+    lite_write(MAP_WINDOW, word[31:0]);
+    lite_write(MAP_WINDOW + 12'h4, word[63:32]);
+    foreach (outside[k]) begin
+      word = '0;
+      word[16 * (outside[k] % 4) +: 16] = {14'd0, 2'd2};
+      lite_write(MAP_WINDOW + 12'(8 * (outside[k] / 4)), word[31:0]);
+      lite_write(MAP_WINDOW + 12'(8 * (outside[k] / 4) + 4), word[63:32]);
+    end
+    request_swap();
+    frame_end();
+    send_scene(scene, ORDER_RANDOM, 0);
+    wait_quiet();
+    check_seam_flag(0, "quarter-rate entries outside the frame");
+
+    // A full-rate region with a quarter-rate neighbor on each side in turn.
+    // The flag stays set through a further frame and the AXI4-Lite reset,
+    // and only rst_n clears it.
+    foreach (side[k]) begin
+      case (k)
+        0: scene = seam_pair(1, 2, 0);
+        1: scene = seam_pair(1, 0, 2);
+        2: scene = seam_pair(0, 2, 0);
+        3: scene = seam_pair(0, 0, 2);
+        default: scene = seam_pair(1, 0, 3);
+      endcase
+      seam_frame(scene);
+      check_seam_flag(1, $sformatf("full-rate region with a quarter-rate neighbor %s", side[k]));
+      if (k == 0) begin
+        scene = seam_pair(1, 0, 1);
+        seam_frame(scene);
+        check_seam_flag(1, "a further frame without such a seam");
+      end
+      lite_reset_pulse(4);
+      check_seam_flag_at_once(1, "first read after an AXI4-Lite reset");
+      core_reset_pulse(4);
+      check_seam_flag_at_once(0, "first read after a core reset");
+    end
+
+    wait_quiet();
+    check_registers();
+  endtask
--- a/design.json
+++ b/design.json
@@ -69,17 +69,17 @@
       "tb/tench_axi_slave.sv",
       "tb/tench_tb.sv"
     ],
-    "inc": [],
+    "inc": ["tb"],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=same_word +seed=2",
+      "+test=same_word,b0_arbiter +seed=2",
       "+test=seams +seed=3",
       "+test=swap +seed=4",
       "+test=backpressure +seed=5",
-      "+test=registers +seed=6",
+      "+test=registers,b0_seam_flag +seed=6",
       "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=resets +seed=40 +verilator+rand+reset+2 +verilator+seed+40",
       "+test=errors +seed=9",
--- a/design_fast.json
+++ b/design_fast.json
@@ -73,17 +73,17 @@
       "tb/tench_axi_slave.sv",
       "tb/tench_tb.sv"
     ],
-    "inc": [],
+    "inc": ["tb"],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=same_word +seed=2",
+      "+test=same_word,b0_arbiter +seed=2",
       "+test=seams +seed=3",
       "+test=swap +seed=4",
       "+test=backpressure +seed=5",
-      "+test=registers +seed=6",
+      "+test=registers,b0_seam_flag +seed=6",
       "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
       "+test=resets +seed=40 +verilator+rand+reset+2 +verilator+seed+40",
       "+test=errors +seed=9",
