// Fragment port register and input queue. A transfer is registered at the
// port in its acceptance cycle, then bypasses into the head register (q_*)
// or waits in a seven-entry FIFO behind it, eight commands in all.
// frag_ready comes from a register, so it also reserves room for a transfer
// still in the port register; the core reset holds it low from its first
// cycle. The late pop from the lookup reaches only a clock gate
// and a few control registers.
module tench_input_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_active,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [1:0]   frag_cmd,
  input  logic [4:0]   frag_region_x,
  input  logic [4:0]   frag_region_y,
  input  logic [4:0]   frag_quad_x,
  input  logic [4:0]   frag_quad_y,
  input  logic [3:0]   frag_mask,
  input  logic [127:0] frag_color,

  output logic         q_valid,
  input  logic         q_ready,
  output logic [1:0]   q_cmd,
  output logic [4:0]   q_region_x,
  output logic [4:0]   q_region_y,
  output logic [4:0]   q_quad_x,
  output logic [4:0]   q_quad_y,
  output logic [3:0]   q_mask,
  output logic [127:0] q_color,

  output logic [3:0]   queue_count
);

  localparam int Width = 154;
  localparam int FifoDepth = 7;
  localparam int Capacity = FifoDepth + 1;

  logic             port_valid;
  logic             port_ready;
  logic [Width-1:0] port_entry;
  logic             in_valid;
  logic             ready_reg;

  logic [Width-1:0] fifo [FifoDepth];
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [Width-1:0] head;
  logic [Width-1:0] fifo_head;

  logic             pop;
  logic             head_free;
  logic             fifo_empty;
  logic             load_head;
  logic             from_fifo;
  logic             push;
  logic             head_valid_next;
  logic [3:0]       count_with_input;
  logic [3:0]       reserved;
  logic [3:0]       count_next;
  logic             head_clk;
  logic [2:0]       read_pointer_next;
  logic [2:0]       write_pointer_next;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= frag_valid;
    port_entry <= {frag_cmd, frag_region_x, frag_region_y, frag_quad_x, frag_quad_y, frag_mask, frag_color};
  end

  // No transfer is taken in a cycle in which the reset holds.
  assign frag_ready = ready_reg && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_reg;
    end
  end

  assign in_valid = port_valid && port_ready;

  // head and FIFO control
  assign pop = q_valid && q_ready;
  assign head_free = !q_valid || pop;
  assign fifo_empty = queue_count == {3'd0, q_valid};
  assign load_head = head_free && (!fifo_empty || in_valid);
  assign from_fifo = head_free && !fifo_empty;
  assign push = in_valid && !(head_free && fifo_empty);
  assign head_valid_next = (q_valid && !pop) || load_head;

  // occupancy, with the pop applied last
  assign count_with_input = queue_count + {3'd0, in_valid};
  assign count_next = pop ? count_with_input - 4'd1 : count_with_input;
  assign reserved = count_with_input + {3'd0, ready_reg} + 4'd1;
  assign read_pointer_next = (read_pointer == 3'(FifoDepth - 1)) ? 3'd0 : read_pointer + 3'd1;
  assign write_pointer_next = (write_pointer == 3'(FifoDepth - 1)) ? 3'd0 : write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      queue_count <= 4'd0;
      ready_reg <= 1'b0;
    end else begin
      q_valid <= head_valid_next;
      if (from_fifo) begin
        read_pointer <= read_pointer_next;
      end
      if (push) begin
        write_pointer <= write_pointer_next;
      end
      queue_count <= count_next;
      // Room for this transfer and the one that may sit in the port register
      if (pop) begin
        ready_reg <= core_active && reserved <= 4'(Capacity + 1);
      end else begin
        ready_reg <= core_active && reserved <= 4'(Capacity);
      end
    end
  end

  // storage
  // Every arriving command is written at the write pointer, which is a free
  // slot, and the pointer only moves when the command stays in the FIFO.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo[write_pointer] <= port_entry;
    end
  end

  // Seven entries, so the read select is spelled out to keep pointer 7 defined
  always_comb begin
    fifo_head = fifo[0];
    for (int k = 1; k < FifoDepth; k++) begin
      if (read_pointer == 3'(k)) begin
        fifo_head = fifo[k];
      end
    end
  end

  tench_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fifo_empty) begin
      head <= port_entry;
    end else begin
      head <= fifo_head;
    end
  end

  assign {q_cmd, q_region_x, q_region_y, q_quad_x, q_quad_y, q_mask, q_color} = head;

  // checks
  fifo_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !from_fifo && queue_count == 4'(Capacity)));
  count_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count <= 4'(Capacity));

endmodule
