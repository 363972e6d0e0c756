// Two-entry in-order write buffer of one tile bank, with its forwarding compare
module tench_tile_write_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         arrive,
  input  logic [7:0]   arrive_index,
  input  logic [127:0] arrive_data,

  input  logic         commit,
  output logic         write_ready,
  output logic [7:0]   commit_index,
  output logic [127:0] commit_data,

  input  logic [7:0]   lookup_index,
  output logic         next_head_hit,
  output logic         next_tail_hit,
  output logic [127:0] head_data,
  output logic [127:0] tail_data
);

  logic [1:0]   count;
  logic [7:0]   head_index;
  logic [7:0]   tail_index;
  logic         occupied;
  logic         full;
  logic         pop;
  logic         push;
  logic [1:0]   remaining;
  logic         arrive_hit;

  assign occupied = count != 2'd0;
  assign full = count == 2'd2;

  // Port side
  // The bank-write stage goes straight to the bank only when nothing older waits.
  assign write_ready = occupied | arrive;
  assign commit_index = occupied ? head_index : arrive_index;
  assign commit_data = occupied ? head_data : arrive_data;

  assign pop = commit & occupied;
  assign push = arrive & !(commit & !occupied);
  assign remaining = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= remaining + {1'b0, push};
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push && remaining == 2'd0) begin
      head_index <= arrive_index;
      head_data <= arrive_data;
    end else if (pop && full) begin
      head_index <= tail_index;
      head_data <= tail_data;
    end
    if (push && remaining == 2'd1) begin
      tail_index <= arrive_index;
      tail_data <= arrive_data;
    end
  end

  // Forwarding compare, one cycle ahead of its use
  // The index is the grant stage's, and the hits are those of the entries as they will
  // stand in the bank-read stage. A granted quad holds its bank's port, so nothing
  // commits in that cycle and the arriving write is the only change to allow for.
  assign arrive_hit = arrive && arrive_index == lookup_index;
  assign next_tail_hit = (full && tail_index == lookup_index) || (count == 2'd1 && arrive_hit);
  assign next_head_hit = (occupied && head_index == lookup_index) || (!occupied && arrive_hit);

  // Checks
  never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && remaining == 2'd2));

endmodule
