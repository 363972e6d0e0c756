// AXI4 write master for coded blocks. Each block from the packer becomes one
// write (one beat when coded, two when raw), and after a region's last block
// the region's metadata word follows as a one-beat write. Addresses wait in
// a queue in front of the AW port register while the beats go through the W
// buffer on their own, and at most 16 writes are outstanding.
module tench_axi_writer (
  input  logic         clk,
  input  logic         rst,

  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [255:0] pk_beat0,
  input  logic [255:0] pk_beat1,
  input  logic         pk_coded,
  input  logic [39:6]  pk_addr,
  input  logic [7:0]   pk_index,
  input  logic         pk_region_last,
  input  logic [39:5]  pk_meta_addr,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  output logic         count_bresp
);

  // One address more than the outstanding limit lets raw blocks fill the W
  // buffer (64 staged beats and two in the bypass) while 16 writes wait.
  localparam int QUEUE_DEPTH = 17;
  localparam int PAGE_DEPTH = 4;
  localparam int OUTSTANDING_LIMIT = 16;

  typedef enum logic [1:0] {
    BEAT_FIRST,
    BEAT_SECOND,
    BEAT_META
  } beat_t;

  beat_t        beat_state;
  beat_t        beat_next;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_emit;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [255:0] metadata;

  logic         queue_push;
  logic         queue_pop;
  logic [39:5]  queue_push_addr;
  logic         queue_push_long;
  logic [13:5]  queue_low [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_long;
  logic [QUEUE_DEPTH-1:0] queue_page_new;
  logic [4:0]   queue_write_pointer;
  logic [4:0]   queue_read_pointer;
  logic [4:0]   queue_count;
  logic [4:0]   queue_count_next;
  logic [4:0]   queue_count_hold;
  logic [4:0]   queue_count_taken;
  logic         queue_space;

  logic [39:14] last_page;
  logic         last_page_valid;
  logic         page_new;
  logic         page_push;
  logic         page_pop;
  logic [39:14] page_addr [PAGE_DEPTH];
  logic [1:0]   page_write_pointer;
  logic [1:0]   page_read_pointer;
  logic [2:0]   page_count;

  logic [39:14] aw_page;
  logic [13:5]  aw_low;
  logic         aw_long;
  logic [4:0]   outstanding;
  logic [4:0]   outstanding_next;
  logic [4:0]   outstanding_hold;
  logic [4:0]   outstanding_taken;
  logic         allowed_hold;
  logic         allowed_taken;
  logic         response_counted;
  logic         aw_allowed;
  logic         response_seen;
  logic         awvalid_reg;
  logic         bready_reg;
  logic         response_error;

  // Beat sequence of a block
  always_comb begin
    beat_data = pk_beat0;
    beat_last = pk_coded;
    case (beat_state)
      BEAT_SECOND: begin
        beat_data = pk_beat1;
        beat_last = 1'b1;
      end
      BEAT_META: begin
        beat_data = metadata;
        beat_last = 1'b1;
      end
      default: begin
        beat_data = pk_beat0;
        beat_last = pk_coded;
      end
    endcase
  end

  always_comb begin
    beat_next = BEAT_FIRST;
    case (beat_state)
      BEAT_FIRST: begin
        if (!pk_coded) begin
          beat_next = BEAT_SECOND;
        end else if (pk_region_last) begin
          beat_next = BEAT_META;
        end
      end
      BEAT_SECOND: begin
        if (pk_region_last) begin
          beat_next = BEAT_META;
        end
      end
      default: begin
        beat_next = BEAT_FIRST;
      end
    endcase
  end

  // The first beat of every write also needs a free address slot
  assign beat_valid = pk_valid && (beat_state == BEAT_SECOND || queue_space);
  assign beat_emit = beat_valid && beat_ready;
  assign pk_ready = beat_emit && beat_next == BEAT_FIRST;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_state <= BEAT_FIRST;
    end else if (beat_emit) begin
      beat_state <= beat_next;
    end
  end

  // Metadata word
  // Every block of a region writes its own bit before the region's word goes
  // out, so the word needs no clear between regions.
  always_ff @(posedge clk) begin
    if (beat_emit && beat_state == BEAT_FIRST) begin
      metadata[pk_index] <= pk_coded;
    end
  end

  // W buffer
`ifdef TENCH_REGISTERED_WREADY
  // The 1.2 GHz grade puts a register slice between the buffer and the pins.
  logic         slice_valid;
  logic         slice_ready;
  logic [255:0] slice_data;
  logic         slice_last;

  tench_output_staging u_staging (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_last      (beat_last),
    .m_axi_wvalid (slice_valid),
    .m_axi_wready (slice_ready),
    .m_axi_wdata  (slice_data),
    .m_axi_wlast  (slice_last)
  );

  tench_w_slice u_w_slice (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (slice_valid),
    .in_ready     (slice_ready),
    .in_data      (slice_data),
    .in_last      (slice_last),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wlast  (m_axi_wlast)
  );
`else
  tench_output_staging u_staging (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_last      (beat_last),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wlast  (m_axi_wlast)
  );
`endif

  // Address queue
  // An entry keeps address bits [13:5] only. Bits [39:14] change seldom,
  // because a region's slots span one or two 16 KiB pages and its metadata
  // word lies in one more, so they wait in a short page queue of their own
  // and an entry is marked when it starts a new page. Seventeen entries hold
  // at most four pages.
  assign queue_push = beat_emit && beat_state != BEAT_SECOND;
  assign queue_push_addr = beat_state == BEAT_META ? pk_meta_addr : {pk_addr, 1'b0};
  assign queue_push_long = beat_state == BEAT_FIRST && !pk_coded;
  assign queue_space = queue_count != 5'(QUEUE_DEPTH) && page_count != 3'(PAGE_DEPTH);

  assign page_new = !last_page_valid || queue_push_addr[39:14] != last_page;
  assign page_push = queue_push && page_new;
  assign page_pop = queue_pop && queue_page_new[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_low[queue_write_pointer] <= queue_push_addr[13:5];
      queue_long[queue_write_pointer] <= queue_push_long;
      queue_page_new[queue_write_pointer] <= page_new;
    end
    if (page_push) begin
      page_addr[page_write_pointer] <= queue_push_addr[39:14];
      last_page <= queue_push_addr[39:14];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 5'd0;
      queue_read_pointer <= 5'd0;
      last_page_valid <= 1'b0;
      page_write_pointer <= 2'd0;
      page_read_pointer <= 2'd0;
      page_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer == 5'(QUEUE_DEPTH - 1) ? 5'd0 : queue_write_pointer + 5'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer == 5'(QUEUE_DEPTH - 1) ? 5'd0 : queue_read_pointer + 5'd1;
      end
      if (page_push) begin
        last_page_valid <= 1'b1;
        page_write_pointer <= page_write_pointer + 2'd1;
      end
      if (page_pop) begin
        page_read_pointer <= page_read_pointer + 2'd1;
      end
      page_count <= page_count + {2'd0, page_push} - {2'd0, page_pop};
    end
  end

  // Counts after this cycle, for either outcome on AW
  // The values are formed from registers alone, and m_axi_awready only
  // chooses between them at the end.
  assign queue_count_hold = queue_count + {4'd0, queue_push};
  assign queue_count_taken = queue_count_hold - 5'd1;
  assign queue_count_next = queue_pop ? queue_count_taken : queue_count_hold;

  // AW port register
  // A write counts as outstanding from the cycle it is offered on AW, so the
  // limit also holds for the one that waits for AWREADY. Whether the next
  // address may go is registered, which leaves only two gates between
  // m_axi_awready and the load of the port register.
  // The port shows the register held low by the reset from its first cycle.
  assign queue_pop = (!awvalid_reg || m_axi_awready) && aw_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_reg <= 1'b0;
    end else if (!awvalid_reg || m_axi_awready) begin
      awvalid_reg <= aw_allowed;
    end
  end

  assign m_axi_awvalid = awvalid_reg && !rst;

  // The address is taken whenever the port register is free, also with
  // nothing to send, because m_axi_awvalid then stays low anyway. This keeps
  // the load enable down to m_axi_awready and the port register.
  always_ff @(posedge clk) begin
    if (!awvalid_reg || m_axi_awready) begin
      aw_low <= queue_low[queue_read_pointer];
      aw_long <= queue_long[queue_read_pointer];
    end
    if (page_pop) begin
      aw_page <= page_addr[page_read_pointer];
    end
  end

  assign m_axi_awaddr = {aw_page, aw_low, 5'd0};
  assign m_axi_awlen = {7'd0, aw_long};
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb = '1;

  // B channel
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_reg <= 1'b0;
      response_seen <= 1'b0;
      response_error <= 1'b0;
    end else begin
      bready_reg <= 1'b1;
      response_seen <= m_axi_bvalid && bready_reg;
      response_error <= m_axi_bvalid && bready_reg && m_axi_bresp != 2'b00;
    end
  end

  assign m_axi_bready = bready_reg && !rst;
  assign count_bresp = response_error;

  // Outstanding writes
  // A response with nothing outstanding can only belong to a write cut off by
  // reset, so it is ignored rather than let the count wrap.
  assign response_counted = response_seen && outstanding != 5'd0;

  assign outstanding_hold = outstanding - {4'd0, response_counted};
  assign outstanding_taken = outstanding_hold + 5'd1;
  assign outstanding_next = queue_pop ? outstanding_taken : outstanding_hold;
  assign allowed_hold = queue_count_hold != 5'd0 && outstanding_hold != 5'(OUTSTANDING_LIMIT);
  assign allowed_taken = queue_count_taken != 5'd0 && outstanding_taken != 5'(OUTSTANDING_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 5'd0;
      outstanding <= 5'd0;
      aw_allowed <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      outstanding <= outstanding_next;
      aw_allowed <= queue_pop ? allowed_taken : allowed_hold;
    end
  end

  // AXI4 AW rules and the outstanding limit
  a_aw_stable : assert property (@(posedge clk) disable iff (rst)
    m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awlen));

  a_outstanding_limit : assert property (@(posedge clk) disable iff (rst)
    outstanding <= 5'(OUTSTANDING_LIMIT));

  a_queue_bound : assert property (@(posedge clk) disable iff (rst)
    queue_count <= 5'(QUEUE_DEPTH) && page_count <= 3'(PAGE_DEPTH));

  a_page_ahead : assert property (@(posedge clk) disable iff (rst)
    page_pop |-> page_count != 3'd0);

endmodule
