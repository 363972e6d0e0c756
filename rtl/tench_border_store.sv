// Border memories: four word-interleaved row banks and the column, with registered read data
module tench_border_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         data_clk,

  input  logic         row_read,
  input  logic [31:0]  row_read_addr,
  input  logic [3:0]   row_write,
  input  logic [31:0]  row_write_addr,
  input  logic [255:0] row_write_data,
  output logic [255:0] row_data,

  input  logic         column_read,
  input  logic         column_write,
  input  logic [6:0]   column_addr,
  input  logic [63:0]  column_write_data,
  output logic [63:0]  column_data
);

  logic [255:0] row_sram_data;
  logic [63:0]  column_sram_data;

  // Row banks
  for (genvar b = 0; b < 4; b++) begin : g_row_bank
    logic       enable;
    logic [7:0] addr;
    assign enable = row_read | row_write[b];
    assign addr = row_write[b] ? row_write_addr[8*b +: 8] : row_read_addr[8*b +: 8];
    tench_sram_256x64 u_row (
      .clk   (clk),
      .ce    (enable),
      .we    (row_write[b]),
      .addr  (addr),
      .wdata (row_write_data[64*b +: 64]),
      .rdata (row_sram_data[64*b +: 64])
    );
  end

  // Column
  tench_sram_128x64 u_column (
    .clk   (clk),
    .ce    (column_read | column_write),
    .we    (column_write),
    .addr  (column_addr),
    .wdata (column_write_data),
    .rdata (column_sram_data)
  );

  // The macro outputs are only valid in the cycle after a read, so they are
  // captured right away; the window stage reads the registers a cycle later.
  always_ff @(posedge data_clk) begin
    row_data <= row_sram_data;
    column_data <= column_sram_data;
  end

  // The issue stage gives writes the port, so a read never meets a write
  read_write_apart: assert property (@(posedge clk) disable iff (rst) !(row_read && (row_write != 4'd0)) && !(column_read && column_write));

endmodule
