// Scan shift through the eight chains of a netlist
`timescale 1ps/1ps
module tench_scan_tb;

  localparam int Chains = 8;

  logic           clk = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;
  logic [9:0]     controls;

  // Shift mode, functional inputs quiet
  tench_netlist_dut dut (
    .clk            (clk),
    .lite_phase     (1'b0),
    .rst_n          (1'b1),
    .s_axil_aresetn (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .axi_ready      (1'b0),
    .scan_out       (scan_out),
    .controls       (controls)
  );

  int unsigned length [Chains];
  int unsigned invert [Chains];
  int unsigned cycles;
  int unsigned period_ps;
  logic [30:0] prbs [Chains];
  logic [7:0]  sent [];
  int unsigned compared [Chains];
  int unsigned mismatches [Chains];
  int unsigned failed;

  initial begin
    // Chain table from the netlist trace
    failed = 0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("period_ps=%d", period_ps)) begin
      $fatal(1, "SCAN FAIL: +cycles and +period_ps are needed");
    end
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $fatal(1, "SCAN FAIL: no length or inversion for chain %0d", k);
      end
      if (length[k] == 0 || length[k] >= cycles) begin
        $fatal(1, "SCAN FAIL: chain %0d of %0d flops does not fit %0d cycles", k, length[k], cycles);
      end
      prbs[k] = 31'h2545F491 ^ (31'(k + 1) * 31'h01234567);
      compared[k] = 0;
      mismatches[k] = 0;
    end
    sent = new[cycles];

    // Shift
    // Bits change in the low phase, and scan_out is compared just before each
    // rising edge. The bit sent before edge t leaves the chain before edge t + length.
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < Chains; k++) begin
        scan_in[k] = prbs[k][30];
        prbs[k] = {prbs[k][29:0], prbs[k][30] ^ prbs[k][27]};
      end
      sent[t] = scan_in;
      #(period_ps / 2 - 1);
      for (int k = 0; k < Chains; k++) begin
        if (t >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[t - length[k]][k] ^ invert[k][0])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, t, scan_out[k], sent[t - length[k]][k] ^ invert[k][0]);
            end
          end
        end
      end
      #1 clk = 1'b1;
      #(period_ps - period_ps / 2) clk = 1'b0;
    end

    for (int k = 0; k < Chains; k++) begin
      $display("chain %0d length %0d inverted %0d bits compared %0d mismatches %0d", k, length[k], invert[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d chains do not shift", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
