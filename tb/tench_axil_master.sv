// AXI4-Lite master on the testbench's own clk_lite
`timescale 1ns/1ps

module tench_axil_master
  import tench_tb_pkg::*;
(
  input  logic        clk_lite,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam realtime DRIVE = 0.2ns;

  int     delay_max = 2;
  int     timeout = 20000;
  longint lite_cycle = 0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;
  longint writes = 0;
  longint reads = 0;
  bit     last_aborted = 0;
  longint write_accept_clk = 0;
  longint read_accept_clk = 0;

  // Tasks set these at clk_lite edges, and the outputs follow DRIVE later.
  logic        awvalid_next = 0;
  logic [11:0] awaddr_next = '0;
  logic        wvalid_next = 0;
  logic [31:0] wdata_next = '0;
  logic [3:0]  wstrb_next = '0;
  logic        bready_next = 0;
  logic        arvalid_next = 0;
  logic [11:0] araddr_next = '0;
  logic        rready_next = 0;

  always @(awvalid_next) awvalid <= #DRIVE awvalid_next;
  always @(awaddr_next) awaddr <= #DRIVE awaddr_next;
  always @(wvalid_next) wvalid <= #DRIVE wvalid_next;
  always @(wdata_next) wdata <= #DRIVE wdata_next;
  always @(wstrb_next) wstrb <= #DRIVE wstrb_next;
  always @(bready_next) bready <= #DRIVE bready_next;
  always @(arvalid_next) arvalid <= #DRIVE arvalid_next;
  always @(araddr_next) araddr <= #DRIVE araddr_next;
  always @(rready_next) rready <= #DRIVE rready_next;

  // response stability
  logic        b_waiting = 0;
  logic [1:0]  b_held;
  logic        r_waiting = 0;
  logic [33:0] r_held;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  always @(posedge clk_lite) begin
    lite_cycle++;
    if (!aresetn) begin
      awvalid_next = 0;
      wvalid_next = 0;
      arvalid_next = 0;
      bready_next = 0;
      rready_next = 0;
      b_waiting = 0;
      r_waiting = 0;
    end else begin
      if (b_waiting && (!bvalid || bresp !== b_held))
        fail("s_axil_bvalid or BRESP changed before BREADY");
      if (r_waiting && (!rvalid || {rdata, rresp} !== r_held))
        fail("s_axil_rvalid or RDATA changed before RREADY");
      b_waiting = bvalid && !bready && !core_in_reset;
      b_held = bresp;
      r_waiting = rvalid && !rready && !core_in_reset;
      r_held = {rdata, rresp};
    end
  end

  // at least one edge, so that every task drives right after an edge
  task automatic idle_cycles(int count);
    repeat (count + 1) @(posedge clk_lite);
  endtask

  task automatic send_address(input logic [11:0] address, output bit ok);
    int waited;
    ok = 0;
    idle_cycles(random_range(0, delay_max));
    if (!aresetn)
      return;
    awvalid_next = 1'b1;
    awaddr_next = address;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > timeout) begin
        fail($sformatf("AXI4-Lite AW to %03h not accepted", address));
        return;
      end
    end while (!awready);
    if (trace)
      $display("TRACE %0d AXI4-Lite AW %03h accepted", cycle, address);
    awvalid_next = 1'b0;
    awaddr_next = 12'($urandom);
    ok = 1;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobes, output bit ok);
    int waited;
    ok = 0;
    idle_cycles(random_range(0, delay_max));
    if (!aresetn)
      return;
    wvalid_next = 1'b1;
    wdata_next = data;
    wstrb_next = strobes;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > timeout) begin
        fail("AXI4-Lite W not accepted");
        return;
      end
    end while (!wready);
    if (trace)
      $display("TRACE %0d AXI4-Lite W %08h accepted", cycle, data);
    wvalid_next = 1'b0;
    wdata_next = $urandom;
    ok = 1;
  endtask

  // Returns 0 when a reset of the AXI4-Lite domain cuts the transfer off.
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobes = 4'hF, output bit ok);
    bit address_ok;
    bit data_ok;
    int waited;
    ok = 0;
    last_aborted = 1;
    fork
      send_address(address, address_ok);
      send_data(data, strobes, data_ok);
    join
    if (!address_ok || !data_ok)
      return;
    write_accept_cycle = lite_cycle;
    write_accept_clk = cycle;
    model.lite_write(address, data, strobes);
    last_event = $sformatf("AXI4-Lite write of %08h to %03h, accepted in cycle %0d", data, address, cycle);
    if (trace)
      $display("TRACE %0d %s", cycle, last_event);
    writes++;

    idle_cycles(random_range(0, delay_max));
    if (!aresetn)
      return;
    bready_next = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > timeout) begin
        fail($sformatf("no AXI4-Lite B response for the write to %03h", address));
        return;
      end
    end while (!bvalid);
    bready_next = 1'b0;
    if (bresp != 2'b00)
      fail($sformatf("AXI4-Lite BRESP %0d for the write to %03h", bresp, address));
    ok = 1;
    last_aborted = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    int waited;
    ok = 0;
    data = 'x;
    last_aborted = 1;
    idle_cycles(random_range(0, delay_max));
    if (!aresetn)
      return;
    arvalid_next = 1'b1;
    araddr_next = address;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > timeout) begin
        fail($sformatf("AXI4-Lite AR to %03h not accepted", address));
        return;
      end
    end while (!arready);
    read_accept_cycle = lite_cycle;
    read_accept_clk = cycle;
    arvalid_next = 1'b0;
    araddr_next = 12'($urandom);

    idle_cycles(random_range(0, delay_max));
    if (!aresetn)
      return;
    rready_next = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > timeout) begin
        fail($sformatf("no AXI4-Lite R response for the read of %03h", address));
        return;
      end
    end while (!rvalid);
    rready_next = 1'b0;
    data = rdata;
    if (trace)
      $display("TRACE %0d AXI4-Lite read of %03h returned %08h", cycle, address, data);
    if (rresp != 2'b00)
      fail($sformatf("AXI4-Lite RRESP %0d for the read of %03h", rresp, address));
    reads++;
    ok = 1;
    last_aborted = 0;
  endtask

endmodule
