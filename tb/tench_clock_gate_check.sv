// Every clock gate stays shut while its enable and test enable are low (RTL only)
`timescale 1ns/1ps

module tench_clock_gate_check
  import tench_tb_pkg::*;
(
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint edges = 0;
  longint seen = 0;
  bit     closed = 0;

  always @(posedge gated_clk)
    edges++;

  // The gate latches its enables while clk is low, so the state at a falling
  // edge decides whether the next rising edge passes. An unknown enable, as
  // before the first reset, is not judged.
  always @(negedge clk) begin
    if (closed && edges != seen)
      fail($sformatf("clock gate %m passed an edge with its enable and test enable low"));
    seen = edges;
    closed = enable === 1'b0 && test_enable === 1'b0;
  end

endmodule

bind tench_clock_gate tench_clock_gate_check u_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
