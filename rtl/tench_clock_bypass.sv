// Test bypass of the divided clock, built from kit gates (the kit has no mux)
module tench_clock_bypass (
  input  logic clk,
  input  logic divided_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  // The generated clock clk_lite is defined on this gate's output
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (scan_mode),
    .B1 (divided_clk),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
