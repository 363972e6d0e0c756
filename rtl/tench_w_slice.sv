// Register slice in front of the W port, built only in the 1.2 GHz grade.
// The port register and a skid register are the only loads of
// m_axi_wready, so the pin reaches no SRAM pin and no wide enable upstream.
// The slice takes a beat whenever its skid register is empty, which keeps
// the channel at one beat a cycle.
module tench_w_slice (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic         m_axi_wlast
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         wvalid_reg;
  logic         pop;
  logic         port_open;

  // The port shows the register held low by the reset from its first cycle.
  assign m_axi_wvalid = wvalid_reg && !rst;
  assign pop = wvalid_reg && m_axi_wready;
  assign port_open = !wvalid_reg || pop;
  assign in_ready = !skid_valid;

  // Occupancy
  // A beat goes to the skid register only while the port register holds
  // one that is not taken, so a full skid implies a full port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid_reg <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_open) begin
        wvalid_reg <= skid_valid || in_valid;
      end
      if (skid_valid) begin
        if (pop) begin
          skid_valid <= 1'b0;
        end
      end else if (in_valid && !port_open) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // WLAST has a reset, as in the staging buffer, so that no control output
  // is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wlast <= 1'b0;
    end else if (port_open && (skid_valid || in_valid)) begin
      m_axi_wlast <= skid_valid ? skid_last : in_last;
    end
  end

  // Beat data
  // The skid register follows the input while it is empty, which keeps
  // m_axi_wready out of its load enable.
  always_ff @(posedge clk) begin
    if (port_open && (skid_valid || in_valid)) begin
      m_axi_wdata <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  // AXI4 W rules
  a_w_stable : assert property (@(posedge clk) disable iff (rst)
    m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wlast));

  a_skid_behind_port : assert property (@(posedge clk) disable iff (rst)
    skid_valid |-> m_axi_wvalid);

endmodule
