module config_unit #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [31:0]     cfg_in_data,
  input  logic            cfg_in_valid,
  input  logic            cfg_in_last,
  output logic            cfg_in_ready,
  output logic [31:0]     cfg_out_data,
  output logic            cfg_out_valid,
  output logic            cfg_out_last,
  input  logic            cfg_out_ready,

  output logic [15:0]     oh_spacing,
  output logic [10:0]     oh_rounds,
  output logic [3:0][1:0] phy_map,
  output logic [3:0][7:0] phy_number_expected,
  output logic [7:0]      fill_target,
  output logic            settings_changed,

  input  logic [3:0]       phy_locked,
  input  logic [3:0]       phy_ready,
  input  logic [3:0]       phy_calendar,
  input  logic [3:0][7:0]  phy_number_seen,
  input  logic [3:0][7:0]  crc_errors,
  input  logic [3:0][19:0] cal_a,
  input  logic [3:0][19:0] cal_b,
  input  logic [3:0]       overflow_seen,
  input  logic             aligned,
  input  logic             skew_alarm,
  input  logic             mark_mismatch,
  input  logic             realign,
  input  logic [6:0]       equipped,
  input  logic [8:0]       cm_current,
  input  logic [7:0]       eb_fill,
  input  logic             eb_overflow,
  input  logic             eb_underflow,
  input  logic             sequence_error
);

  localparam logic [31:0] ID_VALUE = 32'hBE11_0000 + 32'(LANES);
  localparam logic [6:0]  CAP = (LANES == 4) ? 7'd77 : (LANES == 3) ? 7'd60 : 7'd40;
  localparam int          QUEUE_DEPTH = 4;

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;

  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_OPCODE      = 4'd1;
  localparam logic [3:0] STATUS_ADDRESS     = 4'd2;
  localparam logic [3:0] STATUS_LENGTH      = 4'd3;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_OH_SPACING  = 8'h01;
  localparam logic [7:0] ADDR_PHY_MAP     = 8'h02;
  localparam logic [7:0] ADDR_PHY_NUMBER  = 8'h03;
  localparam logic [7:0] ADDR_FILL_TARGET = 8'h04;
  localparam logic [7:0] ADDR_PHY_STATUS  = 8'h08;
  localparam logic [7:0] ADDR_CRC_ERRORS  = 8'h09;
  localparam logic [7:0] ADDR_CALENDAR_0  = 8'h0A;
  localparam logic [7:0] ADDR_CALENDAR_1  = 8'h0B;
  localparam logic [7:0] ADDR_CALENDAR_2  = 8'h0C;
  localparam logic [7:0] ADDR_CALENDAR_3  = 8'h0D;
  localparam logic [7:0] ADDR_CALENDAR_BH = 8'h0E;
  localparam logic [7:0] ADDR_GROUP       = 8'h10;
  localparam logic [7:0] ADDR_EVENTS      = 8'h11;

  // north input registers
  // these take the pins with no reset in front, so that each pin drives a flop input directly.
  // Nothing reads them until in_ready_seen, which does reset, shows a cycle with cfg_in_ready high.
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_last;

  always_ff @(posedge clk) begin
    in_data  <= cfg_in_data;
    in_valid <= cfg_in_valid;
    in_last  <= cfg_in_last;
  end

  logic in_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_seen <= 1'b0;
    end else begin
      in_ready_seen <= cfg_in_ready;
    end
  end

  // packet parser
  logic        word_taken;
  logic        in_packet;
  logic [27:0] header;
  logic [4:0]  remaining;
  logic [7:0]  write_address;
  logic        frame_error;

  logic        header_write;
  logic        header_read;
  logic        count_in_range;
  logic        packet_end;
  logic [27:0] end_header;
  logic        end_frame_error;

  assign word_taken     = in_valid && in_ready_seen;
  assign header_write   = (in_data[31:28] == OPCODE_WRITE);
  assign header_read    = (in_data[31:28] == OPCODE_READ);
  assign count_in_range = (in_data[7:0] != 8'd0) && (in_data[7:0] <= 8'd16);
  assign packet_end     = word_taken && in_last;

  always_comb begin
    if (!in_packet) begin
      end_header      = {in_data[31:28], in_data[23:0]};
      end_frame_error = header_write;
    end else begin
      end_header      = header;
      end_frame_error = frame_error || (remaining != 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      header        <= '0;
      remaining     <= '0;
      write_address <= '0;
      frame_error   <= 1'b0;
    end else if (word_taken) begin
      in_packet <= !in_last;
      if (!in_packet) begin
        header        <= {in_data[31:28], in_data[23:0]};
        remaining     <= (header_write && count_in_range) ? in_data[4:0] : 5'd0;
        write_address <= in_data[15:8];
        frame_error   <= header_read;
      end else begin
        if (remaining != 5'd0) begin
          remaining <= remaining - 5'd1;
        end
        write_address <= write_address + 8'd1;
        frame_error   <= frame_error || (remaining == 5'd1);
      end
    end
  end

  // data words of a write
  logic        data_strobe;
  logic [7:0]  data_address;
  logic [31:0] data_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_strobe  <= 1'b0;
      data_address <= '0;
      data_word    <= '0;
    end else begin
      data_strobe  <= word_taken && in_packet && (remaining != 5'd0);
      data_address <= write_address;
      data_word    <= in_data;
    end
  end

  // oh_spacing value check
  // a value is 20R+1 when it is 1 mod 4 and 1 mod 5. Since 16 is 1 mod 5, the value mod 5 is
  // the sum of its nibbles mod 5, which avoids a divider here.
  logic [5:0] nibble_sum;
  logic       spacing_ok;

  assign nibble_sum = 6'(data_word[3:0]) + 6'(data_word[7:4]) + 6'(data_word[11:8]) + 6'(data_word[15:12]);
  assign spacing_ok = (data_word[1:0] == 2'b01) && ((nibble_sum % 6'd5) == 6'd1)
                   && (data_word[15:0] >= 16'd81) && (data_word[15:0] <= 16'd40941);

  // packet checks
  logic        check_valid;
  logic [27:0] check_header;
  logic        check_frame_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid       <= 1'b0;
      check_header      <= '0;
      check_frame_error <= 1'b0;
    end else begin
      check_valid       <= packet_end;
      check_header      <= end_header;
      check_frame_error <= end_frame_error;
    end
  end

  logic [3:0] check_opcode;
  logic [7:0] check_address;
  logic [7:0] check_count;
  logic [8:0] check_end;
  logic       count_bad;
  logic       read_range_ok;
  logic       write_range_ok;
  logic [3:0] check_status;

  assign check_opcode  = check_header[27:24];
  assign check_address = check_header[15:8];
  assign check_count   = check_header[7:0];
  assign check_end     = 9'(check_address) + 9'(check_count);
  assign count_bad     = (check_count == 8'd0) || (check_count > 8'd16);

  // defined registers are 0x00-0x04, 0x08-0x0E and 0x10-0x11; check_end is one past the range
  assign read_range_ok  = (check_end <= 9'd5)
                       || ((check_address >= 8'd8) && (check_end <= 9'd15))
                       || ((check_address >= 8'd16) && (check_end <= 9'd18));
  assign write_range_ok = ((check_address >= 8'd1) && (check_end <= 9'd5))
                       || ((check_address == ADDR_EVENTS) && (check_count == 8'd1));

  always_comb begin
    if ((check_opcode != OPCODE_WRITE) && (check_opcode != OPCODE_READ)) begin
      check_status = STATUS_OPCODE;
    end else if (count_bad || check_frame_error) begin
      check_status = STATUS_LENGTH;
    end else if (!((check_opcode == OPCODE_WRITE) ? write_range_ok : read_range_ok)) begin
      check_status = STATUS_ADDRESS;
    end else begin
      check_status = STATUS_OK;
    end
  end

  // packet finish
  logic        finish_valid;
  logic [3:0]  finish_opcode;
  logic [23:0] finish_fields;
  logic [3:0]  finish_check;
  logic        spacing_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid  <= 1'b0;
      finish_opcode <= '0;
      finish_fields <= '0;
      finish_check  <= STATUS_OK;
    end else begin
      finish_valid  <= check_valid;
      finish_opcode <= check_opcode;
      finish_fields <= check_header[23:0];
      finish_check  <= check_status;
    end
  end

  logic [3:0]  finish_status;
  logic        finish_write;
  logic        finish_read;
  logic        commit;
  logic [31:0] response_word;
  logic        response_follows;

  assign finish_write  = (finish_opcode == OPCODE_WRITE);
  assign finish_read   = (finish_opcode == OPCODE_READ);
  assign finish_status = ((finish_check == STATUS_OK) && spacing_bad) ? STATUS_ADDRESS : finish_check;
  assign commit        = finish_valid && finish_write && (finish_status == STATUS_OK);

  assign response_word    = {(finish_write || finish_read) ? (4'h8 | finish_opcode) : 4'hF,
                             finish_status, finish_fields};
  assign response_follows = finish_read && (finish_status == STATUS_OK);

  // the last data word sets this one cycle before its packet finishes; the next packet's
  // first data word comes at least one cycle after the finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_bad <= 1'b0;
    end else begin
      if (finish_valid) begin
        spacing_bad <= 1'b0;
      end
      if (data_strobe && (data_address == ADDR_OH_SPACING) && !spacing_ok) begin
        spacing_bad <= 1'b1;
      end
    end
  end

  // pending copy of the writable registers
  logic [15:0]     pending_oh_spacing;
  logic [3:0][1:0] pending_phy_map;
  logic [3:0][7:0] pending_phy_number;
  logic [7:0]      pending_fill_target;
  logic [7:0]      pending_event_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_oh_spacing  <= 16'd20461;
      pending_phy_map     <= 8'hE4;
      pending_phy_number  <= 32'h0302_0100;
      pending_fill_target <= 8'd72;
      pending_event_clear <= '0;
    end else begin
      if (finish_valid && !commit) begin
        pending_oh_spacing  <= oh_spacing;
        pending_phy_map     <= phy_map;
        pending_phy_number  <= phy_number_expected;
        pending_fill_target <= fill_target;
      end
      if (finish_valid) begin
        pending_event_clear <= '0;
      end
      if (data_strobe) begin
        case (data_address)
          ADDR_OH_SPACING:  pending_oh_spacing  <= data_word[15:0];
          ADDR_PHY_MAP:     pending_phy_map     <= data_word[7:0];
          ADDR_PHY_NUMBER:  pending_phy_number  <= data_word;
          ADDR_FILL_TARGET: pending_fill_target <= data_word[7:0];
          ADDR_EVENTS:      pending_event_clear <= data_word[7:0];
          default: ;
        endcase
      end
    end
  end

  // settings
  logic spacing_change;

  assign spacing_change = commit && (pending_oh_spacing != oh_spacing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oh_spacing          <= 16'd20461;
      phy_map             <= 8'hE4;
      phy_number_expected <= 32'h0302_0100;
      fill_target         <= 8'd72;
      settings_changed    <= 1'b0;
    end else begin
      settings_changed <= spacing_change;
      if (commit) begin
        oh_spacing          <= pending_oh_spacing;
        phy_map             <= pending_phy_map;
        phy_number_expected <= pending_phy_number;
        fill_target         <= pending_fill_target;
      end
    end
  end

  // oh_rounds by restoring division
  // oh_spacing is 20R+1, so oh_spacing / 20 rounded down is R. One quotient bit a cycle keeps
  // the loop to a 6-bit compare; oh_rounds follows oh_spacing 16 cycles later.
  logic [4:0]  divide_steps;
  logic [15:0] divide_dividend;
  logic [4:0]  divide_remainder;
  logic [9:0]  divide_quotient;
  logic [5:0]  divide_trial;
  logic        divide_bit;

  assign divide_trial = {divide_remainder, divide_dividend[15]};
  assign divide_bit   = (divide_trial >= 6'd20);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_steps     <= '0;
      divide_dividend  <= '0;
      divide_remainder <= '0;
      divide_quotient  <= '0;
      oh_rounds        <= 11'd1023;
    end else if (spacing_change) begin
      divide_steps     <= 5'd16;
      divide_dividend  <= pending_oh_spacing;
      divide_remainder <= '0;
      divide_quotient  <= '0;
    end else if (divide_steps != 5'd0) begin
      divide_steps     <= divide_steps - 5'd1;
      divide_dividend  <= {divide_dividend[14:0], 1'b0};
      divide_remainder <= divide_bit ? 5'(divide_trial - 6'd20) : divide_trial[4:0];
      divide_quotient  <= {divide_quotient[8:0], divide_bit};
      if (divide_steps == 5'd1) begin
        oh_rounds <= {divide_quotient[9:0], divide_bit};
      end
    end
  end

  // phy number check per port
  logic [3:0] number_mismatch;
  logic [3:0] number_mismatch_next;

  always_comb begin
    number_mismatch_next = '0;
    for (int place = 0; place < 4; place++) begin
      for (int port = 0; port < 4; port++) begin
        if ((phy_map[place] == 2'(port)) && (phy_number_seen[port] != phy_number_expected[place])) begin
          number_mismatch_next[port] = phy_locked[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_mismatch <= '0;
    end else begin
      number_mismatch <= number_mismatch_next;
    end
  end

  // deskew overflow per phy, held until a core reset
  logic [3:0] overflow_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_held <= '0;
    end else begin
      overflow_held <= overflow_held | overflow_seen;
    end
  end

  // sticky events
  logic [7:0] event_seen;
  logic [7:0] events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {|number_mismatch, aligned && (equipped > CAP), sequence_error, eb_underflow,
                     eb_overflow, realign, mark_mismatch, skew_alarm};
    end
  end

  // an event in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (commit) begin
      events <= (events & ~pending_event_clear) | event_seen;
    end else begin
      events <= events | event_seen;
    end
  end

  // response queue
  logic [QUEUE_DEPTH-1:0][31:0] queue_word;
  logic [QUEUE_DEPTH-1:0]       queue_follows;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_pop;
  logic                         queue_read_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_word    <= '0;
      queue_follows <= '0;
      queue_tail    <= '0;
      queue_head    <= '0;
      queue_count   <= '0;
    end else begin
      if (finish_valid) begin
        queue_word[queue_tail]    <= response_word;
        queue_follows[queue_tail] <= response_follows;
        queue_tail                <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(finish_valid) - 3'(queue_pop);
    end
  end

  always_comb begin
    queue_read_waiting = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (3'(entry) < queue_count) begin
        queue_read_waiting |= queue_follows[2'(queue_head + 2'(entry))];
      end
    end
  end

  // register read
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] read_value_q;

  always_comb begin
    case (read_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_OH_SPACING:  read_value = {16'd0, oh_spacing};
      ADDR_PHY_MAP:     read_value = {24'd0, phy_map};
      ADDR_PHY_NUMBER:  read_value = phy_number_expected;
      ADDR_FILL_TARGET: read_value = {24'd0, fill_target};
      ADDR_PHY_STATUS:  read_value = {12'd0, overflow_held, number_mismatch, phy_calendar, phy_ready, phy_locked};
      ADDR_CRC_ERRORS:  read_value = crc_errors;
      ADDR_CALENDAR_0:  read_value = {cal_b[0][11:0], cal_a[0]};
      ADDR_CALENDAR_1:  read_value = {cal_b[1][11:0], cal_a[1]};
      ADDR_CALENDAR_2:  read_value = {cal_b[2][11:0], cal_a[2]};
      ADDR_CALENDAR_3:  read_value = {cal_b[3][11:0], cal_a[3]};
      ADDR_CALENDAR_BH: read_value = {cal_b[3][19:12], cal_b[2][19:12], cal_b[1][19:12], cal_b[0][19:12]};
      ADDR_GROUP:       read_value = {7'd0, eb_fill, cm_current, equipped, aligned};
      ADDR_EVENTS:      read_value = {24'd0, events};
      default:          read_value = '0;
    endcase
  end

  // the read value is registered to keep the address decode off the sender. read_address
  // changes at least two cycles before the sender takes the value, so the copy always belongs
  // to the current address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_value_q <= '0;
    end else begin
      read_value_q <= read_value;
    end
  end

  // response sender
  // a word stays offered until the ring takes it. the output registers load only while empty, so
  // cfg_out_ready reaches cfg_out_valid alone and never the 34 data and last registers, which
  // keeps the late north input off a wide enable. the next word is refilled only in the cycle
  // after the output took the last one, which keeps the port out of the queue logic
  logic        next_valid;
  logic [31:0] next_word;
  logic        next_last;
  logic        reading;
  logic [4:0]  read_remaining;
  logic        output_load;
  logic        next_free;

  assign output_load = next_valid && !cfg_out_valid;
  assign next_free   = !next_valid;
  assign queue_pop   = next_free && !reading && (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid     <= 1'b0;
      next_word      <= '0;
      next_last      <= 1'b0;
      reading        <= 1'b0;
      read_address   <= '0;
      read_remaining <= '0;
    end else if (output_load) begin
      next_valid <= 1'b0;
    end else if (next_free) begin
      if (reading) begin
        next_valid     <= 1'b1;
        next_word      <= read_value_q;
        next_last      <= (read_remaining == 5'd1);
        reading        <= (read_remaining != 5'd1);
        read_address   <= read_address + 8'd1;
        read_remaining <= read_remaining - 5'd1;
      end else if (queue_pop) begin
        next_valid     <= 1'b1;
        next_word      <= queue_word[queue_head];
        next_last      <= !queue_follows[queue_head];
        reading        <= queue_follows[queue_head];
        read_address   <= queue_word[queue_head][15:8];
        read_remaining <= queue_word[queue_head][4:0];
      end
    end
  end

`ifndef SYNTHESIS
  logic [7:0] read_address_q;

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    if (rst_n && !output_load && next_free && reading) begin
      assert (read_address == read_address_q)
        else $error("config_unit: read value taken in the cycle after an address change");
    end
  end
`endif

  // north output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
      cfg_out_last  <= 1'b0;
    end else if (output_load) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data  <= next_word;
      cfg_out_last  <= next_last;
    end else if (cfg_out_ready) begin
      cfg_out_valid <= 1'b0;
    end
  end

  // input ready
  // ready is a register, so a word can arrive in the cycle after it falls. Every accepted word
  // can end a packet, so ready stays high only while the queue has room for each packet still
  // in the parser, the word now at the pins and one more. It also stays low while a read
  // response is still to be read out, so that a later write never changes the data of an
  // earlier read.
  logic [3:0] slots_claimed;
  logic       read_outstanding;

  assign slots_claimed = 4'(queue_count) + 4'(finish_valid) + 4'(check_valid) + 4'(packet_end) + 4'(cfg_in_ready);

  assign read_outstanding = (word_taken && !in_packet && header_read)
                         || (check_valid && (check_opcode == OPCODE_READ))
                         || (finish_valid && finish_read)
                         || queue_read_waiting
                         || reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= !read_outstanding && (slots_claimed < 4'(QUEUE_DEPTH));
    end
  end

endmodule
