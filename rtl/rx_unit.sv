module rx_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_in_reset,
  input  logic [263:0]     pcs_data,
  input  logic             pcs_valid,
  input  logic [15:0]      oh_spacing,
  input  logic             settings_valid,
  output logic [2:0]       write_count,
  output logic [3:0][65:0] write_entry,
  output logic [3:0]       write_mark,
  output logic             round_step,
  input  logic             write_overflow,
  output logic             locked,
  output logic             ready,
  output logic             calendar_in_use,
  output logic             switch_request,
  output logic [7:0]       phy_number,
  output logic [7:0]       crc_errors,
  output logic [19:0]      cal_a,
  output logic [19:0]      cal_b
);

  localparam logic [15:0] SPACING_RESET = 16'd20461;

  typedef enum logic [1:0] {
    SEARCH    = 2'd0,
    CANDIDATE = 2'd1,
    LOCKED    = 2'd2
  } lock_state_t;

  function automatic logic [15:0] crc16(input logic [47:0] message);
    logic [15:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int i = 47; i >= 0; i--) begin
      feedback = remainder[15] ^ message[i];
      remainder = {remainder[14:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 16'h1021;
      end
    end
    return remainder;
  endfunction

  // input registers
  logic [263:0] input_data;
  logic         input_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_data <= '0;
      input_valid <= 1'b0;
    end else begin
      input_data <= pcs_data;
      input_valid <= pcs_valid;
    end
  end

  // spacing in use
  // held while the copy is invalid, so that a core reset alone keeps the lock. a new value
  // unlocks the unit at once instead of after three misses at the old spacing
  logic [15:0] spacing;
  logic [15:0] spacing_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= SPACING_RESET;
    end else if (settings_valid) begin
      spacing <= oh_spacing;
    end
  end

  // overhead pattern and crc per lane
  logic [3:0][65:0] detect_block;
  logic             detect_valid;
  logic [3:0]       detect_oh;
  logic [3:0]       detect_crc_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_block <= '0;
      detect_valid <= 1'b0;
      detect_oh <= '0;
      detect_crc_ok <= '0;
    end else begin
      detect_valid <= input_valid;
      for (int k = 0; k < 4; k++) begin
        detect_block[k] <= input_data[66*k +: 66];
        detect_oh[k] <= (input_data[66*k +: 2] == 2'b10)
                     && (input_data[66*k+2 +: 8] == 8'h4B)
                     && (input_data[66*k+10 +: 4] == 4'h5);
        detect_crc_ok[k] <= crc16(input_data[66*k+2 +: 48]) == input_data[66*k+50 +: 16];
      end
    end
  end

  // framing state
  lock_state_t state;
  logic [1:0]  hit_count;
  logic [1:0]  miss_count;
  logic [16:0] blocks_to_oh;
  logic [4:0]  slot_base;
  logic [1:0]  frame_index;
  logic        frame_known;
  logic [2:0]  good_frames;
  logic        calendars_valid;
  logic        writing;
  logic [7:0]  round_total;
  logic        calendar_q;
  logic        request_q;
  logic [19:0] cal_a_q;
  logic [19:0] cal_b_q;
  logic [7:0]  phy_number_q;
  logic [7:0]  crc_errors_q;

  lock_state_t state_next;
  logic [1:0]  hit_count_next;
  logic [1:0]  miss_count_next;
  logic [16:0] blocks_to_oh_next;
  logic [4:0]  slot_base_next;
  logic [1:0]  frame_index_next;
  logic        frame_known_next;
  logic [2:0]  good_frames_next;
  logic        calendars_valid_next;
  logic        writing_next;
  logic [7:0]  round_total_next;
  logic        calendar_next;
  logic        request_next;
  logic [19:0] cal_a_next;
  logic [19:0] cal_b_next;
  logic [7:0]  phy_number_next;
  logic [7:0]  crc_errors_next;

  logic             at_oh;
  logic [1:0]       oh_lane;
  logic             hit;
  logic             good_crc;
  logic             oh_taken;
  logic             search_found;
  logic [1:0]       search_lane;
  logic [14:12]     oh_flags;
  logic [33:16]     oh_fields;
  logic             eligible;
  logic             after_oh;
  logic [4:0]       slot;
  logic [31:0]      calendar_slots;
  logic [3:0]       lane_keep;
  logic [3:0]       lane_mark;
  logic [3:0][65:0] lane_entry;
  logic             round_end;
  logic [7:0]       mark_rounds;
  logic [17:0]      blocks_moved;

  always_comb begin
    search_found = 1'b0;
    search_lane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (detect_oh[k]) begin
        search_found = 1'b1;
        search_lane = 2'(k);
      end
    end
  end

  assign oh_lane = blocks_to_oh[1:0];
  assign oh_flags = detect_block[oh_lane][16:14];
  assign oh_fields = detect_block[oh_lane][35:18];

  always_comb begin
    state_next = state;
    hit_count_next = hit_count;
    miss_count_next = miss_count;
    blocks_to_oh_next = blocks_to_oh;
    frame_index_next = frame_index;
    frame_known_next = frame_known;
    good_frames_next = good_frames;
    calendars_valid_next = calendars_valid;
    calendar_next = calendar_q;
    request_next = request_q;
    cal_a_next = cal_a_q;
    cal_b_next = cal_b_q;
    phy_number_next = phy_number_q;
    crc_errors_next = crc_errors_q;
    writing_next = writing && !core_in_reset;
    at_oh = 1'b0;
    hit = 1'b0;
    good_crc = 1'b0;
    oh_taken = 1'b0;

    // lock search and position
    if (state == SEARCH) begin
      if (search_found) begin
        state_next = CANDIDATE;
        hit_count_next = 2'd1;
        blocks_to_oh_next = 17'(search_lane) + 17'(spacing) - 17'd4;
      end
    end else if (blocks_to_oh < 17'd4) begin
      at_oh = 1'b1;
      hit = detect_oh[oh_lane];
      blocks_to_oh_next = 17'(oh_lane) + 17'(spacing) - 17'd4;
      if (state == CANDIDATE) begin
        if (!hit) begin
          state_next = SEARCH;
        end else if (hit_count == 2'd2) begin
          state_next = LOCKED;
          miss_count_next = 2'd0;
          oh_taken = 1'b1;
        end else begin
          hit_count_next = hit_count + 2'd1;
        end
      end else if (hit) begin
        miss_count_next = 2'd0;
        oh_taken = 1'b1;
      end else if (miss_count == 2'd2) begin
        state_next = SEARCH;
      end else begin
        miss_count_next = miss_count + 2'd1;
        oh_taken = 1'b1;
      end
    end else begin
      blocks_to_oh_next = blocks_to_oh - 17'd4;
    end

    // overhead fields
    if (oh_taken) begin
      good_crc = hit && detect_crc_ok[oh_lane];
      if (hit && !good_crc && crc_errors_q != 8'hFF) begin
        crc_errors_next = crc_errors_q + 8'd1;
      end
      if (good_crc) begin
        calendar_next = oh_flags[12];
        request_next = oh_flags[14];
        phy_number_next = oh_fields[23:16];
      end
      if (good_crc && oh_flags[13]) begin
        frame_index_next = 2'd0;
        frame_known_next = 1'b1;
      end else begin
        frame_index_next = frame_index + 2'd1;
      end
      // fixed slices. synthesis reads a slice at a variable offset as a window that starts below
      // bit 0 of the field, and a simulation of that netlist gives x for the whole window
      if (good_crc && frame_known_next) begin
        for (int frame = 0; frame < 4; frame++) begin
          if (frame_index_next == 2'(frame)) begin
            cal_a_next[5*frame +: 5] = oh_fields[28:24];
            cal_b_next[5*frame +: 5] = oh_fields[33:29];
          end
        end
        if (good_frames != 3'd4) begin
          good_frames_next = good_frames + 3'd1;
        end
        if (good_frames == 3'd3) begin
          calendars_valid_next = 1'b1;
        end
      end else begin
        good_frames_next = 3'd0;
      end
      writing_next = calendars_valid_next && frame_known_next && !core_in_reset;
    end else if (at_oh) begin
      writing_next = 1'b0;
    end

    // new spacing
    // a single candidate has judged no spacing yet, so its next overhead is moved by the change
    // instead of restarting the search. this keeps the first overhead after a receive reset, which
    // is taken at the reset spacing before the refresh brings the programmed one
    blocks_moved = {1'b0, blocks_to_oh} + 18'(spacing) - 18'(spacing_seen) - 18'd4;
    if (spacing != spacing_seen) begin
      if (state == CANDIDATE && hit_count == 2'd1 && !at_oh && !blocks_moved[17]) begin
        blocks_to_oh_next = blocks_moved[16:0];
      end else if (state != SEARCH) begin
        state_next = SEARCH;
      end
    end

    // loss of lock
    if (state_next == SEARCH || spacing != spacing_seen) begin
      frame_known_next = 1'b0;
      good_frames_next = 3'd0;
      calendars_valid_next = 1'b0;
      request_next = 1'b0;
      writing_next = 1'b0;
    end
  end

  // slots, drop and marks
  always_comb begin
    lane_keep = '0;
    lane_mark = '0;
    lane_entry = detect_block;
    round_end = 1'b0;
    for (int k = 0; k < 4; k++) begin
      after_oh = at_oh && (2'(k) > oh_lane);
      if (after_oh) begin
        slot = 5'(k) - 5'(oh_lane) - 5'd1;
        eligible = writing_next;
        calendar_slots = {12'd0, calendar_next ? cal_b_next : cal_a_next};
      end else begin
        slot = slot_base + 5'(k);
        if (slot >= 5'd20) begin
          slot = slot - 5'd20;
        end
        eligible = writing && !core_in_reset;
        calendar_slots = {12'd0, calendar_q ? cal_b_q : cal_a_q};
      end
      if (at_oh && 2'(k) == oh_lane) begin
        eligible = 1'b0;
      end
      if (eligible && calendar_slots[slot]) begin
        lane_keep[k] = 1'b1;
      end
      if (eligible && slot == 5'd19) begin
        round_end = 1'b1;
      end
    end

    // rounds before the mark include one ending in this cycle
    mark_rounds = round_total + 8'(round_end);
    if (oh_taken && writing_next) begin
      lane_keep[oh_lane] = 1'b1;
      lane_mark[oh_lane] = 1'b1;
      lane_entry[oh_lane] = '0;
      lane_entry[oh_lane][1:0] = {1'b0, calendar_next};
      lane_entry[oh_lane][2] = calendar_next;
      lane_entry[oh_lane][7:6] = frame_index_next;
      lane_entry[oh_lane][25:18] = mark_rounds;
      lane_entry[oh_lane][33:26] = phy_number_next;
    end
  end

  always_comb begin
    if (at_oh) begin
      slot_base_next = 5'd3 - 5'(oh_lane);
    end else if (slot_base >= 5'd16) begin
      slot_base_next = slot_base - 5'd16;
    end else begin
      slot_base_next = slot_base + 5'd4;
    end
    if (core_in_reset) begin
      round_total_next = 8'd0;
    end else begin
      round_total_next = round_total + 8'(round_end);
    end
  end

  logic [3:0]       keep_s2;
  logic [3:0]       mark_s2;
  logic [3:0][65:0] entry_s2;
  logic             round_end_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      spacing_seen <= SPACING_RESET;
      hit_count <= 2'd0;
      miss_count <= 2'd0;
      blocks_to_oh <= '0;
      slot_base <= '0;
      frame_index <= '0;
      frame_known <= 1'b0;
      good_frames <= '0;
      calendars_valid <= 1'b0;
      writing <= 1'b0;
      round_total <= '0;
      calendar_q <= 1'b0;
      request_q <= 1'b0;
      cal_a_q <= '0;
      cal_b_q <= '0;
      phy_number_q <= '0;
      crc_errors_q <= '0;
      keep_s2 <= '0;
      mark_s2 <= '0;
      entry_s2 <= '0;
      round_end_s2 <= 1'b0;
    end else if (detect_valid) begin
      state <= state_next;
      spacing_seen <= spacing;
      hit_count <= hit_count_next;
      miss_count <= miss_count_next;
      blocks_to_oh <= blocks_to_oh_next;
      slot_base <= slot_base_next;
      frame_index <= frame_index_next;
      frame_known <= frame_known_next;
      good_frames <= good_frames_next;
      calendars_valid <= calendars_valid_next;
      writing <= writing_next;
      round_total <= round_total_next;
      calendar_q <= calendar_next;
      request_q <= request_next;
      cal_a_q <= cal_a_next;
      cal_b_q <= cal_b_next;
      phy_number_q <= phy_number_next;
      crc_errors_q <= crc_errors_next;
      keep_s2 <= lane_keep;
      mark_s2 <= lane_mark;
      entry_s2 <= lane_entry;
      round_end_s2 <= round_end;
    end else begin
      keep_s2 <= '0;
      mark_s2 <= '0;
      round_end_s2 <= 1'b0;
      if (core_in_reset) begin
        writing <= 1'b0;
        round_total <= '0;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      ready <= 1'b0;
      calendar_in_use <= 1'b0;
      switch_request <= 1'b0;
      phy_number <= '0;
      crc_errors <= '0;
      cal_a <= '0;
      cal_b <= '0;
    end else begin
      locked <= state == LOCKED;
      ready <= (state == LOCKED) && calendars_valid && frame_known;
      calendar_in_use <= calendar_q;
      switch_request <= request_q;
      phy_number <= phy_number_q;
      crc_errors <= crc_errors_q;
      cal_a <= cal_a_q;
      cal_b <= cal_b_q;
    end
  end

  // compaction
  logic [2:0]       packed_count;
  logic [3:0][65:0] packed_entry;
  logic [3:0]       packed_mark;
  logic             round_end_s3;

  always_comb begin
    packed_count = 3'd0;
    packed_entry = '0;
    packed_mark = '0;
    for (int k = 0; k < 4; k++) begin
      if (keep_s2[k]) begin
        packed_entry[packed_count[1:0]] = entry_s2[k];
        packed_mark[packed_count[1:0]] = mark_s2[k];
        packed_count = packed_count + 3'd1;
      end
    end
  end

  // the step trails the last entry of its round by one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_entry <= '0;
      write_mark <= '0;
      round_end_s3 <= 1'b0;
      round_step <= 1'b0;
    end else begin
      write_count <= packed_count;
      write_entry <= packed_entry;
      write_mark <= packed_mark;
      round_end_s3 <= round_end_s2;
      round_step <= round_end_s3;
    end
  end

  // the buffer handles its own overflow
  logic unused_overflow;
  assign unused_overflow = write_overflow;

endmodule
