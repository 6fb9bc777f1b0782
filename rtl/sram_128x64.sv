module sram_128x64 (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  // masks are tied high: every write replaces the whole row
  fakeregfile_128x64 u_macro (
    .wclk      (clk_write),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_read),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
