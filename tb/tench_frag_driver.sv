// Fragment stream driver; reports every accepted transfer to the model
`timescale 1ns/1ps

module tench_frag_driver
  import tench_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         frag_valid,
  input  logic         frag_ready,
  output logic [1:0]   frag_cmd,
  output logic [4:0]   frag_region_x,
  output logic [4:0]   frag_region_y,
  output logic [4:0]   frag_quad_x,
  output logic [4:0]   frag_quad_y,
  output logic [3:0]   frag_mask,
  output logic [127:0] frag_color
);

  localparam realtime DRIVE = 0.2ns;

  frag_t  items[$];
  int     gap_percent = 0;
  int     wait_left = 0;
  bit     offered = 0;
  frag_t  current;

  longint accepted = 0;
  longint quads_accepted = 0;
  longint bin_ends = 0;
  longint frame_ends = 0;
  longint measured = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint last_accept_cycle = 0;

  // ready must stay low while the model's core has taken no swap
  bit     check_idle_ready = 1;
  bit     idle_ready_seen = 0;

  initial begin
    frag_valid = 0;
    frag_cmd = '0;
    frag_region_x = '0;
    frag_region_y = '0;
    frag_quad_x = '0;
    frag_quad_y = '0;
    frag_mask = '0;
    frag_color = '0;
  end

  function automatic bit idle();
    return items.size() == 0 && !offered;
  endfunction

  function automatic void push(frag_t item);
    items.push_back(item);
  endfunction

  function automatic void push_all(frag_t list[$]);
    foreach (list[k])
      items.push_back(list[k]);
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(posedge clk);
  endtask

  function automatic void start_measure();
    measured = 0;
    measure_first = -1;
    measure_last = -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      items.delete();
      offered = 0;
      wait_left = 0;
      frag_valid <= #DRIVE 1'b0;
    end else begin
      if (check_idle_ready && frag_ready && !core_in_reset && !model.active && !idle_ready_seen)
        fail("frag_ready is high before the first swap");
      idle_ready_seen = frag_ready && !model.active && !core_in_reset;

      // accepted transfer
      if (offered && frag_ready) begin
        model.fragment(current.cmd, current.rx, current.ry, current.qx, current.qy, current.mask, current.color);
        last_event = $sformatf("fragment command %0d region (%0d, %0d) quad (%0d, %0d), accepted in cycle %0d",
                               current.cmd, current.rx, current.ry, current.qx, current.qy, cycle);
        if (trace)
          $display("TRACE %0d %s", cycle, last_event);
        accepted++;
        last_accept_cycle = cycle;
        if (current.cmd == CMD_QUAD)
          quads_accepted++;
        if (current.cmd == CMD_BIN_END)
          bin_ends++;
        if (current.cmd == CMD_FRAME_END)
          frame_ends++;
        if (current.measure) begin
          measured++;
          if (measure_first < 0)
            measure_first = cycle;
          measure_last = cycle;
        end
        offered = 0;
      end

      // next offer, held until it is taken
      if (!offered && items.size() > 0) begin
        if (wait_left == 0) begin
          wait_left = items[0].delay;
          if (wait_left == 0 && gap_percent > 0 && chance(gap_percent))
            wait_left = random_range(1, 3);
          wait_left++;
        end
        wait_left--;
        if (wait_left == 0) begin
          current = items.pop_front();
          offered = 1;
        end
      end

      if (offered) begin
        frag_valid <= #DRIVE 1'b1;
        frag_cmd <= #DRIVE current.cmd;
        frag_region_x <= #DRIVE current.rx;
        frag_region_y <= #DRIVE current.ry;
        frag_quad_x <= #DRIVE current.qx;
        frag_quad_y <= #DRIVE current.qy;
        frag_mask <= #DRIVE current.mask;
        frag_color <= #DRIVE current.color;
      end else begin
        frag_valid <= #DRIVE 1'b0;
        frag_cmd <= #DRIVE 2'($urandom);
        frag_color <= #DRIVE {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

endmodule
