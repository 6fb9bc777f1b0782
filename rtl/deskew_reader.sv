module deskew_reader #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [3:0][3:0]        read_enable,
  output logic [3:0][3:0][6:0]   read_row,
  input  logic [3:0][3:0][63:0]  read_payload,
  input  logic [3:0][3:0][1:0]   read_header,
  input  logic [3:0][3:0]        read_mark,
  output logic [3:0][3:0]        release_row,
  input  logic [3:0][3:0][7:0]   written_rows,
  input  logic [3:0][7:0]        round_count,
  input  logic [3:0]             overflow_seen,
  input  logic [3:0]             mark_toggle,
  input  logic [3:0]             rx_in_reset,
  output logic [3:0][6:0]        peek_row,
  input  logic [3:0][3:0][2:0]   peek_tags,
  input  logic [3:0]             phy_ready,
  input  logic [3:0]             switch_request,
  input  logic [3:0]             phy_calendar,
  input  logic [3:0][19:0]       cal_a,
  input  logic [3:0][19:0]       cal_b,
  input  logic [3:0][1:0]        phy_map,
  input  logic [10:0]            oh_rounds,
  output logic [2:0]             lane_count,
  output logic [LANES-1:0][65:0] lane_block,
  input  logic [7:0]             fill,
  input  logic                   reader_run,
  output logic                   aligned,
  output logic [6:0]             equipped,
  output logic                   calendar_switch,
  output logic [6:0]             equipped_coming,
  output logic [6:0]             equipped_other,
  output logic                   switch_pending,
  output logic                   skew_alarm,
  output logic                   mark_mismatch,
  output logic                   realign
);

  localparam int TOLERATED_SKEW = 429;
  localparam logic [7:0] HIGH_MARK = 8'd116;
  localparam int IN_FLIGHT_CYCLES = 12;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam logic [2:0] MAX_ISSUE = 3'(LANES);
  localparam logic [2:0] MARK_ISSUE = (LANES > 3) ? 3'd3 : 3'(LANES);
  localparam logic [2:0] GEAR_ISSUE = (LANES > 3) ? 3'd3 : 3'(LANES);

  typedef enum logic [2:0] {
    ST_SEARCH,
    ST_READ,
    ST_READ_WAIT,
    ST_CAPTURE,
    ST_CHECK,
    ST_ALIGNED,
    ST_DRAIN
  } state_t;

  state_t state;

  // equipped lists, one per calendar
  logic [1:0][79:0][1:0] list_port;
  logic [1:0][3:0][4:0]  port_count;
  logic [1:0][6:0]       list_count;
  logic [1:0][2:0]       count_min;
  logic [1:0][4:0][6:0]  count_less;
  logic [1:0][4:0][2:0]  count_less_min;
  logic [1:0]            list_valid;
  logic [1:0][127:0][1:0] list_table;
  logic [1:0][7:0][6:0]   less_table;
  logic [1:0][7:0][2:0]   less_min_table;

  for (genvar c = 0; c < 2; c++) begin : gen_list
    equipped_list u_list (
      .clk            (clk),
      .rst_n          (rst_n),
      .calendar       ((c == 0) ? cal_a : cal_b),
      .phy_map        (phy_map),
      .list_port      (list_port[c]),
      .port_count     (port_count[c]),
      .count          (list_count[c]),
      .count_min      (count_min[c]),
      .count_less     (count_less[c]),
      .count_less_min (count_less_min[c]),
      .valid          (list_valid[c])
    );

    // padded to a power of two so that a walk index past the list reads zero
    assign list_table[c] = {96'd0, list_port[c]};
    assign less_table[c] = {21'd0, count_less[c]};
    assign less_min_table[c] = {9'd0, count_less_min[c]};
  end

  // input registers
  logic [3:0][3:0][7:0] written_q;
  logic [3:0]           ready_q;
  logic [3:0]           overflow_q;
  logic [3:0]           reset_q;
  logic [3:0]           mark_toggle_q;
  logic [3:0]           mark_toggle_last;
  logic [3:0][8:0]      mark_clock;
  logic [3:0][2:0]      mark_hold;
  logic [3:0][3:0][7:0] newest_rows;
  logic [8:0]           wait_limit;
  logic [10:0]          oh_rounds_q;
  logic [10:0]          oh_rounds_less;
  logic                 oh_rounds_one;
  logic                 oh_stable;
  logic                 fill_high;
  logic [7:0]           fill_limit;
  logic [3:0]           in_flight;
  logic                 run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
      ready_q <= '0;
      overflow_q <= '0;
      reset_q <= '1;
      mark_toggle_q <= '0;
      mark_toggle_last <= '0;
      mark_clock <= '1;
      mark_hold <= '0;
      newest_rows <= '0;
      wait_limit <= 9'(TOLERATED_SKEW - 1);
      oh_rounds_q <= '0;
      oh_rounds_less <= '0;
      oh_rounds_one <= 1'b0;
      oh_stable <= 1'b0;
      fill_high <= 1'b0;
      fill_limit <= HIGH_MARK;
      run_q <= 1'b0;
    end else begin
      written_q <= written_rows;
      ready_q <= phy_ready;
      overflow_q <= overflow_seen;
      reset_q <= rx_in_reset;
      mark_toggle_q <= mark_toggle;
      mark_toggle_last <= mark_toggle_q;
      // the toggle arrives three to five cycles ahead of the mark's row, so the clock starts four
      // cycles late and never reads above the time since the row arrived. the row counts that come
      // in with the toggle do not yet hold the mark, and every older mark is at least 81 blocks
      // back, so they part the newest mark from all older ones
      for (int k = 0; k < 4; k++) begin
        if (mark_toggle_q[k] != mark_toggle_last[k]) begin
          mark_clock[k] <= '0;
          mark_hold[k] <= 3'd4;
          newest_rows[k] <= written_q[k];
        end else if (mark_hold[k] != 3'd0) begin
          mark_hold[k] <= mark_hold[k] - 3'd1;
        end else if (mark_clock[k] != 9'h1ff) begin
          mark_clock[k] <= mark_clock[k] + 9'd1;
        end
      end
      oh_rounds_q <= oh_rounds;
      // the wait is 429 cycles, or 40 cycles a round (two frames less two blocks) where that is
      // shorter, so that a head mark never waits until a mark four frames later arrives
      if (oh_rounds_q >= 11'd11) begin
        wait_limit <= 9'(TOLERATED_SKEW - 1);
      end else begin
        wait_limit <= 9'({oh_rounds_q[3:0], 5'b00000} + {2'b00, oh_rounds_q[3:0], 3'b000} - 9'd1);
      end
      oh_rounds_less <= oh_rounds - 11'd1;
      oh_rounds_one <= (oh_rounds == 11'd1);
      oh_stable <= (oh_rounds == oh_rounds_q);
      fill_high <= (fill >= fill_limit);
      fill_limit <= HIGH_MARK - 8'(in_flight);
      run_q <= reader_run;
    end
  end

  logic       group_ok;
  logic [3:0] flush;

  assign group_ok = (&ready_q) && !(|overflow_q) && !(|reset_q) && oh_stable;
  assign flush = ~ready_q | overflow_q | reset_q;

  // per phy pointers and search
  logic            searching;
  logic [3:0][9:0] head;
  logic [3:0][9:0] probe;
  logic [3:0][9:0] round_start;
  logic [3:0]      at_mark;
  logic [3:0]      live;
  logic [3:0][8:0] wait_time;
  logic [3:0]      clean;
  logic [3:0][3:0][7:0] row_distance;
  logic [3:0][3:0] row_exists;
  logic [3:0]      probe_exists;
  logic [3:0][3:0] window;
  logic [3:0][9:0] window_next;
  logic [3:0][8:0] window_count;
  logic [3:0][8:0] window_age;
  logic [3:0]      window_stale;
  logic [3:0][3:0] window_newest;
  logic            probe_tag_valid;
  logic [1:0]      probe_tag_frame;

  // peek results
  logic [3:0]      found_q;
  logic [3:0][3:0][2:0] peek_tags_q;
  logic [3:0][1:0] peek_macro_q;
  logic [3:0]      probe_mark;
  logic [3:0][1:0] probe_header;
  logic [3:0][3:0] window_q;
  logic [3:0][7:0] window_row_q;
  logic [3:0][8:0] window_age_q;
  logic [3:0]      window_stale_q;
  logic [3:0][3:0] window_newest_q;
  logic            peek_tag_valid;
  logic [1:0]      peek_tag_frame;

  // mark check of the frame end
  logic            mark_tag_valid;
  logic            mark_good;
  logic            mark_broken;
  logic            mark_calendar;
  logic            mark_list_ok;

  // the probe can sit rows ahead of the writer, so each macro's distance is tested
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        row_distance[k][m] = written_q[k][m] - probe[k][9:2];
        row_exists[k][m] = (row_distance[k][m] != 8'd0) && (!row_distance[k][m][7] || (row_distance[k][m][6:0] == 7'd0));
      end
      probe_exists[k] = row_exists[k][probe[k][1:0]];
    end
  end

  // search window: the written entries of the probe's row from the probe on. each macro's pointer
  // crosses on its own, so the window stops at the first entry not yet seen
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic open;
      open = 1'b0;
      for (int m = 0; m < 4; m++) begin
        open = (2'(m) == probe[k][1:0]) ? row_exists[k][m] : (open && row_exists[k][m]);
        window[k][m] = open;
      end
      window_next[k] = probe[k] + 10'($countones(window[k]));
    end
  end

  // age of a mark in the window, in core cycles at least. the rows written after the row count for
  // a mark of any frame, less one row for the write batch that holds the mark, and the cycles since
  // the newest mark arrived for the newest, which the rows understate by a marker gap that follows
  // it. either alone can make the row stale. only the newest mark is taken: an older one is a
  // frame or more older than the newest, so it could pair only with marks of another frame
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (row_exists[k][3] && (row_distance[k][3] >= 8'd2)) begin
        window_count[k] = {row_distance[k][3][6:0] - 7'd2, 2'b00};
      end else begin
        window_count[k] = '0;
      end
      window_age[k] = (window_count[k] > mark_clock[k]) ? window_count[k] : mark_clock[k];
      window_stale[k] = (window_count[k] >= wait_limit) || (mark_clock[k] >= wait_limit);
      for (int m = 0; m < 4; m++) begin
        logic [7:0] newest_distance;
        newest_distance = probe[k][9:2] - newest_rows[k][m];
        window_newest[k][m] = !newest_distance[7];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_peek
    assign peek_row[k] = probe[k][8:2];
    assign probe_mark[k] = peek_tags_q[k][peek_macro_q[k]][2];
    assign probe_header[k] = peek_tags_q[k][peek_macro_q[k]][1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= '0;
      peek_tags_q <= '0;
      peek_macro_q <= '0;
      window_q <= '0;
      window_row_q <= '0;
      window_age_q <= '0;
      window_stale_q <= '0;
      window_newest_q <= '0;
      peek_tag_valid <= 1'b0;
      peek_tag_frame <= '0;
      mark_tag_valid <= 1'b0;
      mark_good <= 1'b0;
      mark_broken <= 1'b0;
      mark_calendar <= 1'b0;
      mark_list_ok <= 1'b0;
    end else begin
      found_q <= probe_exists;
      peek_tags_q <= peek_tags;
      window_q <= window;
      for (int k = 0; k < 4; k++) begin
        peek_macro_q[k] <= probe[k][1:0];
        window_row_q[k] <= probe[k][9:2];
        window_age_q[k] <= window_age[k];
        window_stale_q[k] <= window_stale[k];
        window_newest_q[k] <= window_newest[k];
      end
      peek_tag_valid <= probe_tag_valid;
      peek_tag_frame <= probe_tag_frame;
      mark_tag_valid <= peek_tag_valid;
      mark_good <= (&found_q) && (&probe_mark) && (probe_header[0] == {1'b0, probe_header[0][0]}) && (probe_header[1] == probe_header[0]) && (probe_header[2] == probe_header[0]) && (probe_header[3] == probe_header[0]);
      mark_broken <= (&found_q) && !((&probe_mark) && (probe_header[0] == {1'b0, probe_header[0][0]}) && (probe_header[1] == probe_header[0]) && (probe_header[2] == probe_header[0]) && (probe_header[3] == probe_header[0]));
      mark_calendar <= probe_header[0][0];
      mark_list_ok <= list_valid[probe_header[0][0]];
    end
  end

  // search decisions
  logic            all_marks;
  logic [3:0]      result_valid;
  logic [3:0]      take_mark;
  logic [3:0][3:0] window_marks;
  logic [3:0][3:0] fresh_marks;
  logic [3:0][1:0] mark_place;
  logic [3:0][3:0] discard_entry;
  logic [3:0]      stale_drop;
  logic            stale_seen;
  logic [3:0]      timeout;
  logic [3:0]      head_older;
  logic [3:0]      drop_mark;
  logic [3:0]      drop_release;
  logic            start_read;
  logic            restart_search;

  assign searching = (state == ST_SEARCH);
  assign all_marks = (&at_mark) && group_ok;
  assign start_read = searching && all_marks;

  // a mark that waited in vain restarts the search on every phy that is not just taking a mark.
  // with a spacing below the skew window, phys that drop their marks one by one come back a frame
  // apart each time and never all hold a mark together
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      timeout[k] = at_mark[k] && (wait_time[k] >= wait_limit);
    end
  end

  assign restart_search = searching && !all_marks && (|timeout);

  // a window stops at the phy's newest mark, which becomes the head. older marks, and a newest mark
  // whose row is older than the wait, cannot align, so they are discarded with the entries before
  // the head instead of restarting the other phys. a head that waits is released as soon as the
  // phy's mark toggle announces a newer mark, by the same row test, since from then on it could
  // pair only with marks of another frame
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] head_distance;
      head_distance = head[k][9:2] - newest_rows[k][head[k][1:0]];
      head_older[k] = head_distance[7];
      for (int m = 0; m < 4; m++) begin
        window_marks[k][m] = window_q[k][m] && peek_tags_q[k][m][2];
        fresh_marks[k][m] = window_marks[k][m] && window_newest_q[k][m] && !window_stale_q[k];
      end
      mark_place[k] = fresh_marks[k][0] ? 2'd0 : fresh_marks[k][1] ? 2'd1 : fresh_marks[k][2] ? 2'd2 : 2'd3;
      result_valid[k] = live[k] && (|window_q[k]);
      take_mark[k] = result_valid[k] && (|fresh_marks[k]) && !flush[k];
      stale_drop[k] = searching && result_valid[k] && (|(window_marks[k] & ~fresh_marks[k]));
      for (int m = 0; m < 4; m++) begin
        discard_entry[k][m] = searching && !reset_q[k] && result_valid[k] && window_q[k][m] && (!take_mark[k] || (2'(m) < mark_place[k]));
      end
      drop_mark[k] = at_mark[k] && (flush[k] || restart_search || head_older[k]) && !all_marks;
      drop_release[k] = searching && !reset_q[k] && drop_mark[k];
    end
  end

  // mark words read at alignment
  logic [3:0][23:0] mark_word;
  logic             marks_agree;
  logic             check_calendar;
  logic             check_align;
  logic             check_fail;

  assign check_calendar = mark_word[0][0];
  assign marks_agree = (mark_word[1][5:0] == mark_word[0][5:0]) && (mark_word[2][5:0] == mark_word[0][5:0]) && (mark_word[3][5:0] == mark_word[0][5:0]);
  assign check_fail = (state == ST_CHECK) && group_ok && !marks_agree;
  assign check_align = (state == ST_CHECK) && group_ok && marks_agree && list_valid[check_calendar];

  // with a short overhead spacing a set can pair marks of neighbouring frames. then only the
  // marks a frame behind are dropped, so that the others wait for them instead of the whole set
  // moving on a frame and pairing the same way again
  logic [3:0] mark_behind;
  logic [3:0] check_drop;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mark_behind[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (mark_word[j][5:4] == mark_word[k][5:4] + 2'd1) begin
          mark_behind[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      check_drop[k] = check_align || (check_fail && (mark_behind[k] || !(|mark_behind)));
    end
  end

  // calendar walk
  logic            calendar_now;
  logic [6:0]      position;
  logic [6:0]      remaining;
  logic [2:0]      remaining_min;
  logic [10:0]     rounds_left;
  logic            last_round;
  logic [1:0]      frame_number;
  logic            mark_frame_match;
  logic            advanced;
  logic            rounds_valid;
  logic [7:0]      gear;
  logic            gear_high;
  logic            deliver;
  logic [3:0][7:0] next_round;
  logic            ready_this;
  logic            ready_after;
  logic [3:0]      round_here;
  logic [3:0]      round_beyond;
  logic [3:0][7:0] round_gap;
  logic            all_here;
  logic            all_beyond;

  logic       running;
  logic       mark_ok;
  logic       mark_bad;
  logic       lane_mark_error;
  logic       realign_now;
  logic       calendar_next;
  logic [2:0] next_min;
  logic [2:0] limit;
  logic [2:0] take_now;
  logic [2:0] take_next;
  logic [2:0] issue;
  logic       closes;
  logic       run_on;
  logic [7:0][6:0] remaining_less;
  logic [7:0][2:0] remaining_less_min;
  logic [7:0][7:0] gear_sum;
  logic [7:0]      gear_sum_high;
  logic [7:0]      gear_carry;

  assign running = (state == ST_ALIGNED);
  assign mark_ok = mark_tag_valid && mark_frame_match && last_round && mark_good && mark_list_ok;
  assign mark_bad = mark_tag_valid && mark_frame_match && last_round && mark_broken;
  assign realign_now = running && (!group_ok || mark_bad || lane_mark_error || !list_valid[calendar_now]);

  assign ready_this = rounds_valid && (advanced ? all_beyond : all_here);
  assign ready_after = rounds_valid && !advanced && all_beyond;
  assign calendar_next = last_round ? mark_calendar : calendar_now;
  assign next_min = count_min[calendar_next];

  // round readiness
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      round_here[k] = (round_gap[k] != 8'd0) && !round_gap[k][7];
      round_beyond[k] = (round_gap[k] > 8'd1) && !round_gap[k][7];
    end
  end

  // round differences for each way the walk can go, each with its own subtractor
  logic [3:0][7:0] gap_hold;
  logic [3:0][7:0] gap_step;
  logic [3:0][7:0] gap_align;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      gap_hold[k] = round_count[k] - next_round[k];
      gap_step[k] = round_count[k] + ~next_round[k];
      gap_align[k] = round_count[k] - mark_word[k][23:16];
    end
  end

  // small differences off the loop
  // eight entries for a three-bit step, so that every index selects a defined value. steps above
  // LANES are never taken
  always_comb begin
    for (int step = 0; step < 8; step++) begin
      remaining_less[step] = remaining - 7'(step);
      remaining_less_min[step] = (remaining > 7'(step + 5)) ? 3'd5 : 3'(remaining - 7'(step));
      gear_sum[step] = gear + 8'(66 * step);
      gear_sum_high[step] = (gear_sum[step] >= 8'd248);
      gear_carry[step] = (10'(gear) + 10'(66 * step)) >= 10'd256;
    end
  end

  // issue count
  always_comb begin
    limit = MAX_ISSUE;
    if (deliver && fill_high) begin
      limit = 3'd0;
    end else if (deliver && gear_high) begin
      limit = GEAR_ISSUE;
    end
    if (last_round && (remaining_min < 3'd4) && (limit > MARK_ISSUE)) begin
      limit = MARK_ISSUE;
    end

    take_now = '0;
    closes = 1'b0;
    run_on = 1'b0;
    take_next = '0;
    if (running && !realign_now && ready_this) begin
      take_now = (remaining_min < limit) ? remaining_min : limit;
      closes = (remaining_min <= limit) && (!last_round || mark_ok);
      run_on = closes && ready_after && (run_q == deliver);
      if (run_on) begin
        take_next = ((limit - remaining_min) < next_min) ? (limit - remaining_min) : next_min;
      end
    end
    issue = take_now + take_next;
  end

  // walk state
  // round_gap and mark_frame_match are built from the next values of the registers they
  // compare, so that the walk sees a register instead of a subtract or a compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_now <= 1'b0;
      position <= '0;
      remaining <= '0;
      remaining_min <= '0;
      rounds_left <= '0;
      last_round <= 1'b0;
      frame_number <= '0;
      mark_frame_match <= 1'b1;
      advanced <= 1'b0;
      rounds_valid <= 1'b0;
      gear <= '0;
      gear_high <= 1'b0;
      deliver <= 1'b0;
      next_round <= '0;
      round_gap <= '0;
      all_here <= 1'b0;
      all_beyond <= 1'b0;
    end else begin
      all_here <= &round_here;
      all_beyond <= &round_beyond;
      rounds_valid <= running;
      if (check_align) begin
        calendar_now <= check_calendar;
        position <= '0;
        remaining <= list_count[check_calendar];
        remaining_min <= less_min_table[check_calendar][0];
        rounds_left <= oh_rounds_less;
        last_round <= oh_rounds_one;
        frame_number <= '0;
        mark_frame_match <= (peek_tag_frame == 2'd0);
        advanced <= 1'b0;
        deliver <= run_q;
        for (int k = 0; k < 4; k++) begin
          next_round[k] <= mark_word[k][23:16];
          round_gap[k] <= gap_align[k];
        end
      end else if (closes) begin
        calendar_now <= calendar_next;
        position <= 7'(take_next);
        remaining <= less_table[calendar_next][take_next];
        remaining_min <= less_min_table[calendar_next][take_next];
        rounds_left <= last_round ? oh_rounds_less : rounds_left - 11'd1;
        last_round <= last_round ? oh_rounds_one : (rounds_left == 11'd1);
        frame_number <= frame_number + 2'(last_round);
        mark_frame_match <= (peek_tag_frame == frame_number + 2'(last_round));
        advanced <= 1'b1;
        deliver <= run_q;
        for (int k = 0; k < 4; k++) begin
          next_round[k] <= next_round[k] + 8'd1;
          round_gap[k] <= gap_step[k];
        end
      end else begin
        position <= position + 7'(take_now);
        remaining <= remaining_less[take_now];
        remaining_min <= remaining_less_min[take_now];
        advanced <= 1'b0;
        mark_frame_match <= (peek_tag_frame == frame_number);
        for (int k = 0; k < 4; k++) begin
          round_gap[k] <= gap_hold[k];
        end
      end
      if (running && deliver) begin
        gear <= gear_sum[issue];
        gear_high <= gear_sum_high[issue];
      end
    end
  end

  // words issued but not yet in the fill
  // the fill comes back about twelve cycles after an issue, which is most of the room above the
  // high mark, so the reader counts the words of its own recent issues against the mark
  logic [IN_FLIGHT_CYCLES-1:0] emit_history;
  logic                        emit_now;

  assign emit_now = running && deliver && gear_carry[issue];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_history <= '0;
      in_flight <= '0;
    end else begin
      emit_history <= {emit_history[IN_FLIGHT_CYCLES-2:0], emit_now};
      in_flight <= in_flight + 4'(emit_now) - 4'(emit_history[IN_FLIGHT_CYCLES-1]);
    end
  end

  // pending switch
  // a switch is pending while every phy sends CR and the calendar not in use holds another E. the
  // far end may keep CR set for a while after the switch, so CR counts again only once it has dropped
  logic [3:0] request_q;
  logic [3:0] calendar_q;
  logic       calendar_seen;
  logic       switch_now;
  logic       switch_done;

  assign switch_now = running && !realign_now && closes && last_round && (calendar_next != calendar_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      calendar_q <= '0;
      calendar_seen <= 1'b0;
      equipped_coming <= '0;
      switch_done <= 1'b0;
      switch_pending <= 1'b0;
      equipped_other <= '0;
    end else begin
      request_q <= switch_request;
      calendar_q <= phy_calendar;
      calendar_seen <= calendar_now;
      // the receive units see the switching overhead before the reader reaches its marks
      if (ready_q == 4'hf && calendar_q == {4{~calendar_seen}}) begin
        equipped_coming <= list_count[~calendar_seen];
      end else begin
        equipped_coming <= list_count[calendar_seen];
      end
      if (switch_now) begin
        switch_done <= 1'b1;
      end else if (!(&request_q)) begin
        switch_done <= 1'b0;
      end
      switch_pending <= running && !switch_now && !switch_done && (&request_q) && list_valid[~calendar_seen]
                        && (list_count[~calendar_seen] != list_count[calendar_seen]);
      equipped_other <= list_count[~calendar_seen];
    end
  end

  // group state
  logic [2:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_SEARCH;
      drain_count <= '0;
      aligned <= 1'b0;
      equipped <= '0;
      calendar_switch <= 1'b0;
      skew_alarm <= 1'b0;
      mark_mismatch <= 1'b0;
      realign <= 1'b0;
    end else begin
      calendar_switch <= 1'b0;
      skew_alarm <= searching && group_ok && !all_marks && (|(timeout & clean & ~flush));
      mark_mismatch <= check_fail || (realign_now && mark_bad);
      realign <= realign_now;
      case (state)
        ST_SEARCH: begin
          if (all_marks) begin
            state <= ST_READ;
          end
        end
        ST_READ: begin
          state <= group_ok ? ST_READ_WAIT : ST_SEARCH;
        end
        ST_READ_WAIT: begin
          state <= group_ok ? ST_CAPTURE : ST_SEARCH;
        end
        ST_CAPTURE: begin
          state <= group_ok ? ST_CHECK : ST_SEARCH;
        end
        ST_CHECK: begin
          if (!group_ok || check_fail) begin
            state <= ST_SEARCH;
          end else if (check_align) begin
            state <= ST_ALIGNED;
            aligned <= 1'b1;
            equipped <= list_count[check_calendar];
          end
        end
        ST_ALIGNED: begin
          if (realign_now) begin
            state <= ST_DRAIN;
            drain_count <= DRAIN_CYCLES;
            aligned <= 1'b0;
            equipped <= '0;
          end else if (switch_now) begin
            calendar_switch <= 1'b1;
            equipped <= list_count[calendar_next];
          end
        end
        ST_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd1) begin
            state <= ST_SEARCH;
          end
        end
        default: begin
          state <= ST_SEARCH;
        end
      endcase
    end
  end

  // lookup stage
  logic                       s1_valid;
  logic [2:0]                 s1_issue;
  logic [2:0]                 s1_take;
  logic                       s1_closes;
  logic                       s1_cross;
  logic                       s1_calendar;
  logic                       s1_calendar_next;
  logic                       s1_last;
  logic [1:0]                 s1_frame;
  logic                       s1_deliver;
  logic [LANES-1:0][6:0]      s1_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_issue <= '0;
      s1_take <= '0;
      s1_closes <= 1'b0;
      s1_cross <= 1'b0;
      s1_calendar <= 1'b0;
      s1_calendar_next <= 1'b0;
      s1_last <= 1'b0;
      s1_frame <= '0;
      s1_deliver <= 1'b0;
      s1_index <= '0;
    end else begin
      s1_valid <= running && !realign_now;
      s1_issue <= issue;
      s1_take <= take_now;
      s1_closes <= closes;
      s1_cross <= closes && last_round;
      s1_calendar <= calendar_now;
      s1_calendar_next <= calendar_next;
      s1_last <= last_round;
      s1_frame <= frame_number;
      s1_deliver <= deliver;
      for (int i = 0; i < LANES; i++) begin
        s1_index[i] <= position + 7'(i);
      end
    end
  end

  // rank stage
  logic                       s2_valid;
  logic [2:0]                 s2_issue;
  logic [LANES-1:0]           s2_lane_valid;
  logic [LANES-1:0]           s2_lane_next;
  logic [LANES-1:0][1:0]      s2_port;
  logic                       s2_closes;
  logic                       s2_cross;
  logic                       s2_calendar;
  logic                       s2_last;
  logic [1:0]                 s2_frame;
  logic                       s2_deliver;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_issue <= '0;
      s2_lane_valid <= '0;
      s2_lane_next <= '0;
      s2_port <= '0;
      s2_closes <= 1'b0;
      s2_cross <= 1'b0;
      s2_calendar <= 1'b0;
      s2_last <= 1'b0;
      s2_frame <= '0;
      s2_deliver <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_issue <= s1_valid ? s1_issue : 3'd0;
      s2_closes <= s1_valid && s1_closes;
      s2_cross <= s1_valid && s1_cross;
      s2_calendar <= s1_calendar;
      s2_last <= s1_last;
      s2_frame <= s1_frame;
      s2_deliver <= s1_deliver;
      for (int i = 0; i < LANES; i++) begin
        s2_lane_valid[i] <= s1_valid && (3'(i) < s1_issue);
        s2_lane_next[i] <= (3'(i) >= s1_take);
        if (3'(i) < s1_take) begin
          s2_port[i] <= list_table[s1_calendar][s1_index[i]];
        end else begin
          s2_port[i] <= list_table[s1_calendar_next][2'(3'(i) - s1_take)];
        end
      end
    end
  end

  // entry stage inputs
  logic                       s3_valid;
  logic [2:0]                 s3_issue;
  logic [LANES-1:0]           s3_lane_valid;
  logic [LANES-1:0][1:0]      s3_port;
  logic [LANES-1:0][2:0]      s3_rank;
  logic [3:0][2:0]            s3_advance;
  logic [3:0][2:0]            s3_ahead;
  logic [3:0][4:0]            s3_count;
  logic [3:0][4:0]            s3_step;
  logic                       s3_closes;
  logic                       s3_cross;
  logic                       s3_last;
  logic [1:0]                 s3_frame;
  logic                       s3_deliver;
  logic [LANES-1:0][2:0]      rank;
  logic [3:0][2:0]            advance;
  logic [3:0][2:0]            ahead;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = 3'(s2_lane_next[i] && s2_cross);
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 3'(s2_lane_valid[j] && (s2_port[j] == s2_port[i]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      advance[k] = 3'(s2_cross);
      ahead[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        advance[k] = advance[k] + 3'(s2_lane_valid[i] && (s2_port[i] == 2'(k)));
        ahead[k] = ahead[k] + 3'(s2_lane_valid[i] && !s2_lane_next[i] && (s2_port[i] == 2'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_issue <= '0;
      s3_lane_valid <= '0;
      s3_port <= '0;
      s3_rank <= '0;
      s3_advance <= '0;
      s3_ahead <= '0;
      s3_count <= '0;
      s3_step <= '0;
      s3_closes <= 1'b0;
      s3_cross <= 1'b0;
      s3_last <= 1'b0;
      s3_frame <= '0;
      s3_deliver <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_issue <= s2_issue;
      s3_lane_valid <= s2_lane_valid;
      s3_port <= s2_port;
      s3_rank <= rank;
      s3_advance <= advance;
      s3_ahead <= ahead;
      for (int k = 0; k < 4; k++) begin
        s3_count[k] <= port_count[s2_calendar][k];
        s3_step[k] <= port_count[s2_calendar][k] + 5'(s2_cross);
      end
      s3_closes <= s2_closes;
      s3_cross <= s2_cross;
      s3_last <= s2_last;
      s3_frame <= s2_frame;
      s3_deliver <= s2_deliver;
    end
  end

  // request stage inputs
  logic                       s4_deliver;
  logic                       s4_cross;
  logic [2:0]                 s4_issue;
  logic [LANES-1:0]           s4_lane_valid;
  logic [LANES-1:0][1:0]      s4_port;
  logic [LANES-1:0][9:0]      s4_entry;
  logic [3:0][9:0]            s4_mark_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_deliver <= 1'b0;
      s4_cross <= 1'b0;
      s4_issue <= '0;
      s4_lane_valid <= '0;
      s4_port <= '0;
      s4_entry <= '0;
      s4_mark_entry <= '0;
    end else begin
      s4_deliver <= s3_deliver;
      s4_cross <= s3_cross;
      s4_issue <= s3_issue;
      s4_lane_valid <= s3_lane_valid;
      s4_port <= s3_port;
      for (int i = 0; i < LANES; i++) begin
        s4_entry[i] <= head[s3_port[i]] + 10'(s3_rank[i]);
      end
      for (int k = 0; k < 4; k++) begin
        s4_mark_entry[k] <= head[k] + 10'(s3_ahead[k]);
      end
    end
  end

  // a stale mark lost its frame, so the marks of that frame that still wait raise no alarm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_seen <= 1'b0;
    end else begin
      stale_seen <= searching && !restart_search && (stale_seen || (|stale_drop));
    end
  end

  // pointers, probes and search state per phy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      probe <= '0;
      round_start <= '0;
      at_mark <= '0;
      live <= '0;
      wait_time <= '0;
      clean <= '0;
      probe_tag_valid <= 1'b0;
      probe_tag_frame <= '0;
    end else begin
      probe_tag_valid <= (state == ST_ALIGNED) && s3_valid && s3_last;
      probe_tag_frame <= s3_frame;
      for (int k = 0; k < 4; k++) begin
        if (reset_q[k]) begin
          head[k] <= '0;
          probe[k] <= '0;
          round_start[k] <= '0;
          at_mark[k] <= 1'b0;
          live[k] <= 1'b0;
        end else if (check_drop[k]) begin
          head[k] <= head[k] + 10'd1;
          probe[k] <= head[k] + 10'd1;
          round_start[k] <= head[k] + 10'd1;
          at_mark[k] <= 1'b0;
          live[k] <= 1'b0;
        end else if (state == ST_ALIGNED || state == ST_DRAIN) begin
          at_mark[k] <= 1'b0;
          live[k] <= 1'b0;
          if (s3_valid) begin
            head[k] <= head[k] + 10'(s3_advance[k]);
          end
          if (s3_valid && s3_closes) begin
            round_start[k] <= round_start[k] + 10'(s3_step[k]);
          end
          if (state == ST_DRAIN) begin
            probe[k] <= head[k];
          end else begin
            probe[k] <= round_start[k] + 10'(s3_count[k]);
          end
        end else if (searching) begin
          if (at_mark[k]) begin
            live[k] <= 1'b0;
            if (drop_mark[k]) begin
              at_mark[k] <= 1'b0;
              head[k] <= head[k] + 10'd1;
              probe[k] <= head[k] + 10'd1;
            end else if (!all_marks) begin
              if (!timeout[k]) begin
                wait_time[k] <= wait_time[k] + 9'd1;
              end
              clean[k] <= clean[k] && group_ok && !(|stale_drop);
            end
          end else if (take_mark[k]) begin
            at_mark[k] <= 1'b1;
            head[k] <= {window_row_q[k], mark_place[k]};
            probe[k] <= {window_row_q[k], mark_place[k]};
            live[k] <= 1'b0;
            wait_time[k] <= window_age_q[k];
            clean[k] <= group_ok && !stale_seen && !(|stale_drop);
          end else begin
            // the probe has already moved past the window that was read
            if (result_valid[k]) begin
              head[k] <= probe[k];
            end
            probe[k] <= window_next[k];
            live[k] <= 1'b1;
          end
        end else begin
          live[k] <= 1'b0;
        end
      end
    end
  end

  // mark payloads at alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_word <= '0;
    end else if (state == ST_CAPTURE) begin
      for (int k = 0; k < 4; k++) begin
        mark_word[k] <= read_payload[k][head[k][1:0]][23:0];
      end
    end
  end

  // macro requests
  logic [3:0][3:0]      enable_next;
  logic [3:0][3:0][6:0] row_next;
  logic [3:0][3:0]      release_next;

  always_comb begin
    enable_next = '0;
    row_next = '0;
    release_next = '0;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < LANES; i++) begin
          if (s4_lane_valid[i] && (s4_port[i] == 2'(k)) && (s4_entry[i][1:0] == 2'(m))) begin
            release_next[k][m] = 1'b1;
            enable_next[k][m] = enable_next[k][m] | s4_deliver;
            row_next[k][m] = row_next[k][m] | s4_entry[i][8:2];
          end
        end
        if (s4_cross && (s4_mark_entry[k][1:0] == 2'(m))) begin
          release_next[k][m] = 1'b1;
        end
        if ((drop_release[k] || check_drop[k]) && (head[k][1:0] == 2'(m))) begin
          release_next[k][m] = 1'b1;
        end
        if (discard_entry[k][m]) begin
          release_next[k][m] = 1'b1;
        end
        if (start_read && (head[k][1:0] == 2'(m))) begin
          enable_next[k][m] = 1'b1;
          row_next[k][m] = row_next[k][m] | head[k][8:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_row <= '0;
      release_row <= '0;
    end else begin
      read_enable <= enable_next;
      read_row <= row_next;
      release_row <= release_next;
    end
  end

  // crossbar selects follow the read by two cycles
  logic [2:0][LANES-1:0][1:0] select_port;
  logic [2:0][LANES-1:0][1:0] select_macro;
  logic [2:0][2:0]            select_count;
  logic                       lane_mark;

  always_comb begin
    lane_mark = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (3'(i) < select_count[2]) begin
        lane_mark = lane_mark | read_mark[select_port[2][i]][select_macro[2][i]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_port <= '0;
      select_macro <= '0;
      select_count <= '0;
      lane_count <= '0;
      lane_block <= '0;
      lane_mark_error <= 1'b0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        select_port[0][i] <= s4_port[i];
        select_macro[0][i] <= s4_entry[i][1:0];
      end
      select_count[0] <= s4_deliver ? s4_issue : 3'd0;
      select_port[2:1] <= select_port[1:0];
      select_macro[2:1] <= select_macro[1:0];
      select_count[2:1] <= select_count[1:0];
      lane_count <= select_count[2];
      for (int i = 0; i < LANES; i++) begin
        lane_block[i] <= {read_payload[select_port[2][i]][select_macro[2][i]], read_header[select_port[2][i]][select_macro[2][i]]};
      end
      lane_mark_error <= lane_mark;
    end
  end

endmodule
