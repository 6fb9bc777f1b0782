// kit cells as the model check reads them
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// the row gates only clock the header store, which never reaches round_count, so the
// enable latch is left out
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule

// the macro's data never reaches round_count either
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
  assign rdata_out = '0;
endmodule
