module elastic_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  output logic [255:0] read_data,
  output logic [7:0]   fill,
  output logic         overflow,
  output logic         underflow,
  input  logic         flush
);

  logic [6:0]   write_row;
  logic [6:0]   read_row;
  logic         empty;
  logic         full;
  logic         fill_is_one;
  logic         fill_is_last;
  logic         write_accept;
  logic         read_accept;
  logic         read_issued;
  logic [255:0] macro_data;

  // accept rules
  // a write into a full buffer or a read of an empty one never reaches the macros. the pointers
  // are equal only in those states, so no row is read and written in one cycle
  assign write_accept = write_valid & ~full & ~flush;
  assign read_accept  = read_enable & ~empty;
  assign fill_is_one  = fill == 8'd1;
  assign fill_is_last = fill == 8'd127;

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_row <= '0;
      read_row  <= '0;
      fill      <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
    end else begin
      if (write_accept) begin
        write_row <= write_row + 7'd1;
      end
      if (read_accept) begin
        read_row <= read_row + 7'd1;
      end
      if (write_accept && !read_accept) begin
        fill <= fill + 8'd1;
      end else if (read_accept && !write_accept) begin
        fill <= fill - 8'd1;
      end
      empty <= ~write_accept & (empty | (read_accept & fill_is_one));
      full  <= ~read_accept & (full | (write_accept & fill_is_last));
    end
  end

  // macro banks
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_128x64 u_sram (
      .clk_write    (clk),
      .write_enable (write_accept),
      .write_row    (write_row),
      .write_data   (write_data[64*bank +: 64]),
      .clk_read     (clk),
      .read_enable  (read_accept),
      .read_row     (read_row),
      .read_data    (macro_data[64*bank +: 64])
    );
  end

  // read register
  // cycles without an issued read give zeros, so an underflow is answered as a stuff word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_data   <= '0;
    end else begin
      read_issued <= read_accept;
      read_data   <= macro_data & {256{read_issued}};
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow  <= write_valid & full & ~flush;
      underflow <= read_enable & empty;
    end
  end

  // same-row hazard
  always_ff @(posedge clk) begin
    if (rst_n && write_accept && read_accept) begin
      assert (write_row != read_row);
    end
  end

endmodule
