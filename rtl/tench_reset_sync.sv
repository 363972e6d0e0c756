// Two-stage reset synchronizer, active-high output
module tench_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n_async;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
