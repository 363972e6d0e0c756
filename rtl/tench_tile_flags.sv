// Written and pending-eviction bits of the 1024 tile words
module tench_tile_flags (
  input  logic          clk,
  input  logic          rst,

  input  logic          mark,
  input  logic [9:0]    mark_word,
  input  logic          issue,
  input  logic          evict_done,
  input  logic [3:0]    read_last,
  input  logic [31:0]   read_addr,

  output logic [1023:0] written,
  output logic [1023:0] pending
);

  // A bin end hands the written words to the eviction in one cycle.
  // It takes precedence over an eviction's end in the same cycle, because that end belongs to the bin before.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
      pending <= '0;
    end else if (issue) begin
      written <= '0;
      pending <= written;
    end else begin
      if (mark) begin
        written[mark_word] <= 1'b1;
      end
      if (evict_done) begin
        pending <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (read_last[b]) begin
            pending[{b[1:0], read_addr[8*b +: 8]}] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
