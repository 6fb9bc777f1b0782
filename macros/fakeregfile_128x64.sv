// behavioural model of the platform's 128x64 register file macro, with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:127];
  realtime     write_time = -1.0;
  realtime     read_time  = -1.0;
  logic [6:0]  write_row_seen;
  logic [6:0]  read_row_seen;

  // a read and a write of one row at the same instant leave the read data unknown; the design
  // never does this, so the model reports it
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time     = $realtime;
      write_row_seen = waddr_in;
      if (read_time == $realtime && read_row_seen == waddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_128x64: read and write of row %0d at the same edge", waddr_in);
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_time     = $realtime;
      read_row_seen = raddr_in;
      if (write_time == $realtime && write_row_seen == raddr_in) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_128x64: read and write of row %0d at the same edge", raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
