module mutant_proof_top (
  input         clk_core,
  input         clk_rx,
  input         rst_core_n,
  input         rst_rx_n,
  input [2:0]   write_count,
  input [263:0] write_entry,
  input [3:0]   write_mark,
  input         round_step,
  input [3:0]   read_enable,
  input [27:0]  read_row,
  input [3:0]   release_row,
  input [6:0]   peek_row
);

  wire [7:0] round_count;
  wire [7:0] round_count_mutant;

  mutant_pair u_pair (
    .clk_core(clk_core), .clk_rx(clk_rx), .rst_core_n(rst_core_n), .rst_rx_n(rst_rx_n),
    .write_count(write_count), .write_entry(write_entry), .write_mark(write_mark), .round_step(round_step),
    .read_enable(read_enable), .read_row(read_row), .release_row(release_row), .peek_row(peek_row),
    .round_count(round_count), .round_count_mutant(round_count_mutant));

  always @* assert (round_count == round_count_mutant);

  // clock relation: a core rising edge lies strictly between any two receive rising edges
`ifndef FREE_CLOCKS
  reg core_last = 1'b0;
  reg rx_last = 1'b0;
  reg core_since_rx = 1'b1;
  wire core_rise = clk_core && !core_last;
  wire rx_rise = clk_rx && !rx_last;

  always @($global_clock) begin
    core_last <= clk_core;
    rx_last <= clk_rx;
    if (rx_rise) core_since_rx <= 1'b0;
    else if (core_rise) core_since_rx <= 1'b1;
  end

  always @* if (rx_rise) assume (core_since_rx);
`endif

endmodule
