// Kit buffer that synthesis must keep, so the net behind it survives
module tench_keep_buffer (
  input  logic in,
  output logic out
);

  BUFx2_ASAP7_75t_R u_buffer (
    .A (in),
    .Y (out)
  );

endmodule
