// Control outputs of a netlist after reset, from an unknown start
`timescale 1ps/1ps
module tench_xprop_tb;

  logic           clk = 1'b0;
  logic           lite_phase = 1'b0;
  logic           rst_n = 1'b0;
  logic           s_axil_aresetn = 1'b0;
  logic [7:0]     scan_out;
  logic [9:0]     controls;

  // Functional mode, inputs idle
  tench_netlist_dut dut (
    .clk            (clk),
    .lite_phase     (lite_phase),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .axi_ready      (1'b1),
    .scan_out       (scan_out),
    .controls       (controls)
  );

  localparam int RstCycles = 4;
  localparam int LiteRstCycles = 8;

  int unsigned cycles;
  int unsigned period_ps;
  string       names [10] = '{"frag_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
                              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
  int unsigned unknown [10];
  int unsigned checks;
  int unsigned failed;

  // Every control output against X and Z, once the later reset has ended
  task automatic judge(int cycle, string edge_name);
    checks++;
    for (int i = 0; i < 10; i++) begin
      if ($isunknown(controls[i])) begin
        if (failed == 0) begin
          $display("first unknown output %s = %b at %0t ps, before the %s edge of cycle %0d", names[i], controls[i], $time, edge_name, cycle);
        end
        unknown[i]++;
        failed++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("period_ps=%d", period_ps)) begin
      $fatal(1, "XPROP FAIL: +cycles and +period_ps are needed");
    end
    checks = 0;
    failed = 0;
    for (int i = 0; i < 10; i++) begin
      unknown[i] = 0;
    end

    // Both resets from time 0 for their least lengths, lite_phase high in
    // every other cycle, inputs changed in the low phase of clk
    for (int t = 0; t < LiteRstCycles + cycles; t++) begin
      #(period_ps / 2 - 1);
      if (t >= LiteRstCycles) begin
        judge(t, "rising");
      end
      #1 clk = 1'b1;
      #(period_ps - period_ps / 2 - 1);
      if (t >= LiteRstCycles) begin
        judge(t, "falling");
      end
      #1 clk = 1'b0;
      lite_phase = t % 2 == 0;
      rst_n = t + 1 >= RstCycles;
      s_axil_aresetn = t + 1 >= LiteRstCycles;
    end

    for (int i = 0; i < 10; i++) begin
      $display("output %s final %b unknown at %0d of %0d edges", names[i], controls[i], unknown[i], checks);
    end
    if (failed != 0) begin
      $error("XPROP FAIL: %0d unknown output samples", failed);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
