module deskew_buffer (
  input  logic                clk_write,
  input  logic                rst_write_n,
  input  logic                test_enable,
  input  logic                core_in_reset,
  input  logic [2:0]          write_count,
  input  logic [3:0][65:0]    write_entry,
  input  logic [3:0]          write_mark,
  input  logic                round_step,
  output logic                write_overflow,
  input  logic                clk_read,
  input  logic                rst_read_n,
  input  logic                rx_in_reset,
  input  logic [3:0]          read_enable,
  input  logic [3:0][6:0]     read_row,
  output logic [3:0][63:0]    read_payload,
  output logic [3:0][1:0]     read_header,
  output logic [3:0]          read_mark,
  input  logic [3:0]          release_row,
  output logic [3:0][7:0]     written_rows,
  output logic [7:0]          round_count,
  output logic                overflow_seen,
  output logic                mark_toggle,
  input  logic [6:0]          peek_row,
  output logic [3:0][2:0]     peek_tags
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic write_clear;
  logic read_clear;

  assign write_clear = !rst_write_n || core_in_reset;
  assign read_clear = !rst_read_n || rx_in_reset;

  // write pointers and room
  logic [3:0][7:0] write_rows;
  logic [1:0]      next_macro;
  logic            dropping;
  logic [3:0][7:0] read_gray_sync;
  logic [3:0][7:0] read_rows_seen;
  logic [3:0]      room;
  logic [3:0][7:0] read_rows;
  logic [3:0][7:0] read_gray;

  bit_sync #(.WIDTH(32)) u_read_pointer_sync (
    .clk      (clk_write),
    .rst_n    (rst_write_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // the synchronized pointer is converted and compared without a register, which the receive
  // period allows. a difference above 128 counts as full, because a core reset can clear the
  // read pointers before core_in_reset arrives
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_rows_seen[m] = from_gray(read_gray_sync[m]);
      room[m] = !(8'(write_rows[m] - read_rows_seen[m]) >= 8'd128);
    end
  end

  // lane to macro, drop until a mark that fits
  logic [3:0]       macro_write;
  logic [3:0][1:0]  macro_lane;
  logic [2:0]       written_count;
  logic             drop;
  logic             overflow;
  logic [1:0]       target;
  logic             mark_now;

  always_comb begin
    macro_write = '0;
    macro_lane = '0;
    written_count = 3'd0;
    drop = dropping;
    overflow = write_overflow;
    target = next_macro;
    mark_now = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      target = next_macro + written_count[1:0];
      if (3'(lane) < write_count) begin
        if (drop) begin
          if (write_mark[lane] && room[target]) begin
            drop = 1'b0;
            overflow = 1'b0;
          end
        end else if (!room[target]) begin
          drop = 1'b1;
          overflow = 1'b1;
        end
        if (!drop) begin
          macro_write[target] = 1'b1;
          macro_lane[target] = 2'(lane);
          written_count = written_count + 3'd1;
          mark_now = mark_now | write_mark[lane];
        end
      end
    end
  end

  // write registers beside the macros
  logic [3:0]       bank_write;
  logic [3:0][6:0]  bank_row;
  logic [3:0][63:0] bank_data;
  logic [3:0][2:0]  bank_tag;
  logic [3:0][7:0]  write_gray;
  logic             mark_written;

  always_ff @(posedge clk_write) begin
    if (write_clear) begin
      write_rows <= '0;
      next_macro <= 2'd0;
      dropping <= 1'b1;
      write_overflow <= 1'b0;
      bank_write <= '0;
      bank_row <= '0;
      bank_data <= '0;
      bank_tag <= '0;
      write_gray <= '0;
      mark_written <= 1'b0;
    end else begin
      dropping <= drop;
      write_overflow <= overflow;
      next_macro <= next_macro + written_count[1:0];
      mark_written <= mark_written ^ mark_now;
      for (int m = 0; m < 4; m++) begin
        bank_write[m] <= macro_write[m];
        bank_row[m] <= write_rows[m][6:0];
        bank_data[m] <= write_entry[macro_lane[m]][65:2];
        bank_tag[m] <= {write_mark[macro_lane[m]], write_entry[macro_lane[m]][1:0]};
        write_rows[m] <= write_rows[m] + 8'(macro_write[m]);
        write_gray[m] <= to_gray(write_rows[m]);
      end
    end
  end

  // one stage more than the entry path, so a round is published after its entries
  logic       round_step_delayed;
  logic [7:0] round_binary;
  logic [7:0] round_gray;

  always_ff @(posedge clk_write) begin
    if (write_clear) begin
      round_step_delayed <= 1'b0;
      round_binary <= '0;
      round_gray <= '0;
    end else begin
      round_step_delayed <= round_step;
      round_binary <= round_binary + 8'(round_step_delayed);
      round_gray <= to_gray(round_binary);
    end
  end

  // header and mark store, one gate per row
  logic [127:0]          row_enable;
  logic [127:0]          row_clock;
  logic [127:0][3:0][2:0] tag_store;

  always_comb begin
    row_enable = '0;
    for (int m = 0; m < 4; m++) begin
      if (bank_write[m]) begin
        row_enable[bank_row[m]] = 1'b1;
      end
    end
    if (!rst_write_n) begin
      row_enable = '1;
    end
  end

  for (genvar r = 0; r < 128; r++) begin : gen_row
    clock_gate u_clock_gate (
      .clk         (clk_write),
      .enable      (row_enable[r]),
      .test_enable (test_enable),
      .gated_clk   (row_clock[r])
    );

    logic [3:0][2:0] row_tags;

    always_ff @(posedge row_clock[r]) begin
      for (int m = 0; m < 4; m++) begin
        if (!rst_write_n) begin
          row_tags[m] <= '0;
        end else if (bank_write[m] && bank_row[m] == 7'(r)) begin
          row_tags[m] <= bank_tag[m];
        end
      end
    end

    assign tag_store[r] = row_tags;
  end

  // macros
  logic [3:0][63:0] bank_read_data;

  for (genvar m = 0; m < 4; m++) begin : gen_bank
    sram_128x64 u_sram (
      .clk_write    (clk_write),
      .write_enable (bank_write[m]),
      .write_row    (bank_row[m]),
      .write_data   (bank_data[m]),
      .clk_read     (clk_read),
      .read_enable  (read_enable[m]),
      .read_row     (read_row[m]),
      .read_data    (bank_read_data[m])
    );
  end

  // read pointers
  always_ff @(posedge clk_read) begin
    if (read_clear) begin
      read_rows <= '0;
      read_gray <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        read_rows[m] <= read_rows[m] + 8'(release_row[m]);
        read_gray[m] <= to_gray(read_rows[m] + 8'(release_row[m]));
      end
    end
  end

  // read data, two cycles after read_enable
  // the tag store is selected over both cycles, eight rows of the read row's group in the first
  // and one of them in the second, because the row arrives late from the reader and fans out to
  // every row. a row is never rewritten before its release has crossed to the write side, so
  // its tag holds over both cycles
  logic [3:0]           read_pending;
  logic [3:0][7:0][2:0] read_tag_group;
  logic [3:0][2:0]      read_tag_low;
  logic [3:0][2:0]      read_tag;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_tag[m] = read_tag_group[m][read_tag_low[m]];
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_clear) begin
      read_pending <= '0;
      read_tag_group <= '0;
      read_tag_low <= '0;
      read_payload <= '0;
      read_header <= '0;
      read_mark <= '0;
    end else begin
      read_pending <= read_enable;
      for (int m = 0; m < 4; m++) begin
        if (read_enable[m]) begin
          for (int j = 0; j < 8; j++) begin
            read_tag_group[m][j] <= tag_store[{read_row[m][6:3], 3'(j)}][m];
          end
          read_tag_low[m] <= read_row[m][2:0];
        end
        if (read_pending[m]) begin
          read_payload[m] <= bank_read_data[m];
          read_header[m] <= read_tag[m][1:0];
          read_mark[m] <= read_tag[m][2];
        end
      end
    end
  end

  // pointers, rounds and overflow into the core
  logic [3:0][7:0] write_gray_sync;
  logic [3:0][7:0] write_gray_hold;
  logic [7:0]      round_gray_sync;
  logic [7:0]      round_gray_hold;
  logic            overflow_sync;
  logic            mark_sync;
  logic            mark_hold;

  // the mark toggle changes a receive cycle before the mark's row pointer steps, so that the core sees
  // it first whichever way each synchronizer resolves
  bit_sync #(.WIDTH(42)) u_write_pointer_sync (
    .clk      (clk_read),
    .rst_n    (rst_read_n),
    .data_in  ({mark_written, write_overflow, round_gray, write_gray}),
    .data_out ({mark_sync, overflow_sync, round_gray_sync, write_gray_sync})
  );

  // the hold stage keeps a pointer cleared by an rx reset behind rx_in_reset
  always_ff @(posedge clk_read) begin
    if (read_clear) begin
      write_gray_hold <= '0;
      mark_hold <= 1'b0;
      mark_toggle <= 1'b0;
      round_gray_hold <= '0;
      written_rows <= '0;
      round_count <= '0;
      overflow_seen <= 1'b0;
    end else begin
      write_gray_hold <= write_gray_sync;
      mark_hold <= mark_sync;
      mark_toggle <= mark_hold;
      round_gray_hold <= round_gray_sync;
      for (int m = 0; m < 4; m++) begin
        written_rows[m] <= from_gray(write_gray_hold[m]);
      end
      round_count <= from_gray(round_gray_hold);
      overflow_seen <= overflow_sync;
    end
  end

  // a whole row of the store for the reader's search
  assign peek_tags = tag_store[peek_row];

  // crossing checks
  // a read pointer can move once per core cycle, so an rx clock sees up to
  // five steps of it (2.5597 ns over 0.64 ns, rounded up, plus one)
  localparam int READ_STEPS = 5;

  function automatic logic single_step(input logic [7:0] current, input logic [7:0] previous);
    logic [7:0] change;
    change = current ^ previous;
    return (change & (change - 8'd1)) == 8'd0;
  endfunction

  for (genvar m = 0; m < 4; m++) begin : gen_check
    assert property (@(posedge clk_read) disable iff (read_clear)
      single_step(write_gray_hold[m], $past(write_gray_hold[m])));

    assert property (@(posedge clk_write) disable iff (write_clear)
      8'(read_rows_seen[m] - $past(read_rows_seen[m])) <= 8'(READ_STEPS));

    assert property (@(posedge clk_write) disable iff (write_clear || read_clear)
      !bank_write[m] || 8'(write_rows[m] - read_rows[m]) <= 8'd128);
  end

  assert property (@(posedge clk_read) disable iff (read_clear)
    single_step(round_gray_hold, $past(round_gray_hold)));

endmodule
