// Clock divider for the AXI4-Lite domain and the two reset synchronizers.
// The divider has no reset and toggles every clk cycle. After a cycle in
// which the registered lite_phase is high it is forced low, which puts its
// rising edge where the backend's own clk_lite rises. In scan mode clk_lite
// is replaced by clk through a gate-level bypass.
module tench_clock_reset (
  input  logic clk,
  input  logic lite_phase,
  input  logic rst_n,
  input  logic s_axil_aresetn,
  input  logic scan_mode,
  output logic clk_lite,
  output logic rst,
  output logic lite_rst
);

  logic phase_port;
  logic divider;

  // phase port register
  always_ff @(posedge clk) begin
    phase_port <= lite_phase;
  end

  // free-running divider
  always_ff @(posedge clk) begin
    if (phase_port) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  tench_clock_bypass u_clock_bypass (
    .clk         (clk),
    .divided_clk (divider),
    .scan_mode   (scan_mode),
    .clk_out     (clk_lite)
  );

  // reset synchronizers
  tench_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (rst)
  );

  tench_reset_sync u_lite_reset_sync (
    .clk           (clk_lite),
    .reset_n_async (s_axil_aresetn),
    .reset         (lite_rst)
  );

endmodule
