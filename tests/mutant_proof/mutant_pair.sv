module mutant_pair (
  input logic              clk_core,
  input logic              clk_rx,
  input logic              rst_core_n,
  input logic              rst_rx_n,
  input logic [2:0]        write_count,
  input logic [3:0][65:0]  write_entry,
  input logic [3:0]        write_mark,
  input logic              round_step,
  input logic [3:0]        read_enable,
  input logic [3:0][6:0]   read_row,
  input logic [3:0]        release_row,
  input logic [6:0]        peek_row,
  output logic [7:0]       round_count,
  output logic [7:0]       round_count_mutant
);

  // reset synchronizers and crossings of one phy in functional mode
  logic rst_core_sync_n;
  logic rst_rx_sync_n;
  logic core_in_reset;
  logic rx_in_reset;

  reset_sync u_reset_sync_core (.clk(clk_core), .rst_n(rst_core_n), .test_mode(1'b0), .rst_sync_n(rst_core_sync_n));
  reset_sync u_reset_sync_rx (.clk(clk_rx), .rst_n(rst_rx_n), .test_mode(1'b0), .rst_sync_n(rst_rx_sync_n));

  bit_sync #(.WIDTH(1)) u_core_reset_to_rx (
    .clk(clk_rx), .rst_n(rst_rx_sync_n), .data_in(~rst_core_sync_n), .data_out(core_in_reset));
  bit_sync #(.WIDTH(1)) u_rx_reset_to_core (
    .clk(clk_core), .rst_n(rst_core_sync_n), .data_in(~rst_rx_sync_n), .data_out(rx_in_reset));

  // buffer and mutant side by side
  deskew_buffer u_buffer (
    .clk_write(clk_rx), .rst_write_n(rst_rx_sync_n), .test_enable(1'b0), .core_in_reset(core_in_reset),
    .write_count(write_count), .write_entry(write_entry), .write_mark(write_mark), .round_step(round_step),
    .write_overflow(), .clk_read(clk_core), .rst_read_n(rst_core_sync_n), .rx_in_reset(rx_in_reset),
    .read_enable(read_enable), .read_row(read_row), .read_payload(), .read_header(), .read_mark(),
    .release_row(release_row), .written_rows(), .round_count(round_count), .overflow_seen(), .mark_toggle(),
    .peek_row(peek_row), .peek_tags());

  deskew_buffer_mutant u_mutant (
    .clk_write(clk_rx), .rst_write_n(rst_rx_sync_n), .test_enable(1'b0), .core_in_reset(core_in_reset),
    .write_count(write_count), .write_entry(write_entry), .write_mark(write_mark), .round_step(round_step),
    .write_overflow(), .clk_read(clk_core), .rst_read_n(rst_core_sync_n), .rx_in_reset(rx_in_reset),
    .read_enable(read_enable), .read_row(read_row), .read_payload(), .read_header(), .read_mark(),
    .release_row(release_row), .written_rows(), .round_count(round_count_mutant), .overflow_seen(), .mark_toggle(),
    .peek_row(peek_row), .peek_tags());

endmodule
