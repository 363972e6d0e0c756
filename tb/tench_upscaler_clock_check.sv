// Upscaler clock gates stay shut while the eviction is idle (RTL only)
`timescale 1ns/1ps

module tench_upscaler_clock_check
  import tench_tb_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic ev_busy,
  input logic front_clk,
  input logic lane_clk
);

  longint front_edges = 0;
  longint lane_edges = 0;
  longint front_seen = 0;
  longint lane_seen = 0;
  bit     quiet = 0;
  bit     reset_seen = 0;

  always @(posedge front_clk)
    front_edges++;

  always @(posedge lane_clk)
    lane_edges++;

  // A gated edge at the rising edge of clk follows from the enable of the
  // cycle before it, so each cycle is judged at its falling edge by the
  // state sampled at the falling edge before. Nothing is judged before the
  // first reset, since a random start leaves the state arbitrary.
  always @(negedge clk) begin
    if (quiet && front_edges != front_seen)
      fail("the upscaler's front clock ran in a cycle after one in which the eviction was idle");
    if (quiet && lane_edges != lane_seen)
      fail("the upscaler's lane clock ran in a cycle after one in which the eviction was idle");
    front_seen = front_edges;
    lane_seen = lane_edges;
    reset_seen |= rst === 1'b1;
    quiet = reset_seen && rst === 1'b0 && scan_en === 1'b0 && ev_busy === 1'b0;
  end

endmodule

bind tench_upscaler tench_upscaler_clock_check u_clock_check (
  .clk       (clk),
  .rst       (rst),
  .scan_en   (scan_en),
  .ev_busy   (ev_busy),
  .front_clk (front_clk),
  .lane_clk  (lane_clk)
);
