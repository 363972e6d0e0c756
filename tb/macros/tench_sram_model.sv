// Behavioural model shared by the four fakeram macros. A read returns the
// old word in the cycle after ce_in; with ce_in low the output holds.
module tench_sram_model #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256,
  parameter int ABITS = 8
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [ABITS-1:0] addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
