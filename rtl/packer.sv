module packer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             lane_count,
  input  logic [LANES-1:0][65:0] lane_block,
  output logic                   word_valid,
  output logic [255:0]           word_data,
  output logic [8:0]             gear_bits
);

  localparam int WIDTH = 66 * LANES;

  logic [7:0]       fill_bits;
  logic [9:0]       fill_sum;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] masked;
  logic [7:0]       shift;
  logic             emit;
  logic [511:0]     held;
  logic [511:0]     merged;

  // bit count
  assign fill_sum = {2'b00, fill_bits} + (10'(lane_count) * 10'd66);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      masked[66 * i +: 66] = (3'(i) < lane_count) ? lane_block[i] : 66'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bits <= '0;
      incoming <= '0;
      shift <= '0;
      emit <= 1'b0;
    end else begin
      fill_bits <= fill_sum[7:0];
      incoming <= masked;
      shift <= fill_bits;
      emit <= fill_sum[8];
    end
  end

  // the reader keeps the count below 512, so nothing is lost off the top
  assign merged = held | ({{(512 - WIDTH){1'b0}}, incoming} << shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      word_valid <= 1'b0;
      word_data <= '0;
      gear_bits <= '0;
    end else begin
      word_valid <= emit;
      gear_bits <= {1'b0, fill_bits};
      if (emit) begin
        word_data <= merged[255:0];
        held <= {256'd0, merged[511:256]};
      end else begin
        held <= merged;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (fill_sum < 10'd512)
        else $error("packer: gearbox would hold more than 511 bits");
    end
  end
`endif

endmodule
