module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  tench_sram_model #(.WIDTH(64), .DEPTH(128), .ABITS(7)) u_model (.*);

endmodule
