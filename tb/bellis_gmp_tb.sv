module bellis_gmp_tb;

  localparam int FRAME_WORDS = 476;
  localparam int FILL_TARGET = 72;
  localparam int FILL_BAND   = 40;
  // while a switch is pending the fill is pulled toward its aim, which moves Cm by up to 19 words
  localparam int AIM_CORRECTION = 19;
  localparam int SKEW_LIMIT  = 428;
  localparam int SLOT_CAP    = 77;
  localparam int FULL_FRAME  = 478;

  localparam int EV_SKEW     = 0;
  localparam int EV_MISMATCH = 1;
  localparam int EV_REALIGN  = 2;
  localparam int EV_OVERFLOW = 3;
  localparam int EV_UNDERFLOW = 4;
  localparam int EV_SEQUENCE = 5;
  localparam int EV_CAP      = 6;
  localparam int EV_PHY_NUMBER = 7;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_SPACING   = 8'h01;
  localparam logic [7:0] REG_PHY_MAP   = 8'h02;
  localparam logic [7:0] REG_PHY_NUMBER = 8'h03;
  localparam logic [7:0] REG_FILL_TARGET = 8'h04;
  localparam logic [7:0] REG_PHY_STATUS = 8'h08;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h09;
  localparam logic [7:0] REG_CALENDAR0 = 8'h0A;
  localparam logic [7:0] REG_CALENDAR_B_HIGH = 8'h0E;
  localparam logic [7:0] REG_GROUP     = 8'h10;
  localparam logic [7:0] REG_EVENTS    = 8'h11;

  typedef struct packed {
    logic [3:0][19:0] cal_a;
    logic [3:0][19:0] cal_b;
    logic             calendar;
    logic [3:0]       request;
    logic [15:0]      spacing;
    int               first_frame;
  } plan_t;

  // run options
  string test_name;
  int    seed;
  real   core_period;
  int    errors;
  longint unsigned random_state;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_test = 1'b0;
  logic clk_rx [4];
  logic rst_core_n = 1'b0;
  logic rst_rx_n [4];
  real  rx_half [4];
  real  rx_phase [4];
  bit   clocks_on = 1'b0;

  // pcs ports
  logic [263:0] pcs_data [4];
  logic         pcs_valid [4];

  // framer port
  logic         odu_req = 1'b0;
  logic [8:0]   odu_pos = '0;
  wire  [255:0] odu_data;
  wire          odu_valid;
  wire  [47:0]  odu_jc;

  // configuration ring
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_last = 1'b0;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  wire          cfg_out_last;
  logic         cfg_out_ready = 1'b1;
  wire  [15:0]  scan_out;

  bellis_gmp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx0       (clk_rx[0]),
    .clk_rx1       (clk_rx[1]),
    .clk_rx2       (clk_rx[2]),
    .clk_rx3       (clk_rx[3]),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .clk_test      (clk_test),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .pcs0_data     (pcs_data[0]),
    .pcs0_valid    (pcs_valid[0]),
    .pcs1_data     (pcs_data[1]),
    .pcs1_valid    (pcs_valid[1]),
    .pcs2_data     (pcs_data[2]),
    .pcs2_valid    (pcs_valid[2]),
    .pcs3_data     (pcs_data[3]),
    .pcs3_valid    (pcs_valid[3]),
    .odu_req       (odu_req),
    .odu_pos       (odu_pos),
    .odu_data      (odu_data),
    .odu_valid     (odu_valid),
    .odu_jc        (odu_jc),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_ready (cfg_out_ready)
  );

  // a case of a swept run keeps its own errors, so that one failing case does not end the run
  bit    case_open = 1'b0;
  int    case_errors = 0;
  string case_reason;

  // reporting

  function automatic void fail(input string message);
    if (case_open) begin
      case_errors++;
      if (case_errors == 1)
        case_reason = message;
      if (case_errors <= 3)
        $display("case error at %0.2f ns: %s", $realtime, message);
      return;
    end
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.2f ns: %s", $realtime, message);
    if (errors == 30)
      $display("ERROR further errors not printed");
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 0) ? 0 : int'(random32() % limit);
  endfunction

  // codes

  function automatic logic [15:0] crc16(input logic [47:0] message);
    logic [15:0] remainder = '0;
    for (int i = 47; i >= 0; i--) begin
      logic feedback = remainder[15] ^ message[i];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return remainder;
  endfunction

  function automatic logic [7:0] crc8(input logic [15:0] message);
    logic [7:0] remainder = '0;
    for (int i = 15; i >= 0; i--) begin
      logic feedback = remainder[7] ^ message[i];
      remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return remainder;
  endfunction

  function automatic logic [4:0] crc5(input logic [9:0] message);
    logic [4:0] remainder = '0;
    for (int i = 9; i >= 0; i--) begin
      logic feedback = remainder[4] ^ message[i];
      remainder = {remainder[3:0], 1'b0} ^ (feedback ? 5'h03 : 5'h00);
    end
    return remainder;
  endfunction

  function automatic logic [47:0] jc_encode(input int cm_previous, input int cm, input int sum_cnd);
    logic [13:0] value = 14'(cm);
    logic [9:0]  sum = 10'(sum_cnd);
    logic        increment = 1'b0;
    logic        decrement = 1'b0;
    logic [7:0]  jc1;
    logic [7:0]  jc2;
    logic [7:0]  jc5;
    if (cm == cm_previous + 1)
      increment = 1'b1;
    else if (cm == cm_previous - 1)
      decrement = 1'b1;
    else if (cm != cm_previous) begin
      increment = 1'b1;
      decrement = 1'b1;
    end
    jc1 = value[13:6];
    jc2 = {value[5:0], increment, decrement};
    jc5 = {sum[1:0], 1'b0, crc5(sum)};
    return {jc1, jc2, crc8({jc1, jc2}), sum[9:2], jc5, 8'h00};
  endfunction

  function automatic bit is_data_word(input int position, input int cm);
    int j = position + 1;
    return ((j * cm) % FRAME_WORDS) < cm;
  endfunction

  // blocks

  function automatic logic [63:0] mix(input logic [33:0] id);
    logic [63:0] x = {30'h2AC35F1D, id} ^ 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic logic [33:0] block_id(input int port, input int frame, input int round, input int slot);
    return {2'(port), 16'(frame), 11'(round), 5'(slot)};
  endfunction

  // a slot block: the id in payload bits 41..8, check bits around it; one block in control_period
  // (16 unless a step changes it) is a control block (type 1E) so that the sync header travels both ways
  int control_period = 16;

  function automatic logic [65:0] slot_block(input logic [33:0] id);
    logic [63:0] h = mix(id);
    logic        control = (int'(h[3:0]) % control_period == 0);
    logic [63:0] payload = {h[63:42], id, control ? 8'h1E : h[15:8]};
    return {payload, control ? 2'b10 : 2'b01};
  endfunction

  logic [7:0] phy_number_sent [4];

  function automatic logic [65:0] overhead_block(input int port, input int frame, input plan_t entry,
                                                 input bit corrupt);
    int          index = frame % 4;
    logic [63:0] payload = '0;
    logic [19:0] cal_a = entry.cal_a[port];
    logic [19:0] cal_b = entry.cal_b[port];
    payload[7:0]   = 8'h4B;
    payload[11:8]  = 4'h5;
    payload[12]    = entry.calendar;
    payload[13]    = (index == 0);
    payload[14]    = entry.request[port];
    payload[23:16] = phy_number_sent[port];
    payload[28:24] = cal_a[5*index +: 5];
    payload[33:29] = cal_b[5*index +: 5];
    payload[63:48] = crc16(payload[47:0]) ^ (corrupt ? 16'h0001 : 16'h0000);
    return {payload, 2'b10};
  endfunction

  // calendar plan

  plan_t plan [$];
  int    place_port [4];
  int    port_place [4];

  function automatic plan_t plan_at(input int frame);
    for (int i = plan.size() - 1; i > 0; i--)
      if (plan[i].first_frame <= frame)
        return plan[i];
    return plan[0];
  endfunction

  function automatic logic [19:0] calendar_in_use(input plan_t entry, input int port);
    return entry.calendar ? entry.cal_b[port] : entry.cal_a[port];
  endfunction

  function automatic int equipped_count(input logic [3:0][19:0] cal);
    int count = 0;
    for (int n = 0; n < 4; n++)
      count += $countones(cal[n]);
    return count;
  endfunction

  // rank of a list entry among the equipped places of its slot position
  function automatic int list_rank(input logic [3:0][19:0] cal, input int entry);
    int length = 0;
    for (int position = 0; position < 20; position++) begin
      int rank = 0;
      for (int place = 0; place < 4; place++)
        if (cal[place_port[place]][position]) begin
          if (length == entry)
            return rank;
          length++;
          rank++;
        end
    end
    return -1;
  endfunction

  // equips the first `slots` places of a fixed walk over the 80 (port, slot) places, so that
  // calendars of one salt are nested and a switch of a few slots only adds or removes those
  function automatic logic [3:0][19:0] make_calendar(input int slots, input int salt, input int skip_port);
    logic [3:0][19:0] cal = '0;
    int               place = salt % 80;
    int               count = 0;
    for (int i = 0; i < 80 && count < slots; i++) begin
      int port = place % 4;
      if (port != skip_port) begin
        cal[port][place / 4] = 1'b1;
        count++;
      end
      place = (place + 33) % 80;
    end
    return cal;
  endfunction

  // receive streams

  int    tx_frame [4];
  int    tx_position [4];
  int    tx_offset [4];
  int    tx_hold [4];
  int    hold_at [4];
  int    tx_cycle [4];
  plan_t tx_plan [4];
  bit    crc_bad [4][1024];
  bit    oh_removed [4][1024];
  int    gap_period = 0;
  int    gap_phase [4];
  int    frame_gap_at [4];
  int    frame_gap_taken [4];
  int    frame_gap_from = 0;
  int    frame_gap_to = -1;
  int    gap_cycles_seen [4];
  realtime emit_time [4];
  realtime rx_fall_time [4];
  bit    probe_on = 1'b0;
  int    decoy_frame [4];
  int    spacing_now = 241;
  bit    streams_on = 1'b0;

  function automatic void streams_start(input int spacing);
    plan_t entry = plan_at(0);
    for (int n = 0; n < 4; n++) begin
      int q = 64 * spacing - tx_offset[n];
      tx_frame[n]    = q / spacing;
      tx_position[n] = q % spacing;
      tx_plan[n]     = plan_at(tx_frame[n]);
      tx_cycle[n]    = 0;
      tx_hold[n]     = 0;
    end
  endfunction

  function automatic logic [65:0] emit_block(input int n);
    logic [65:0] block;
    if (tx_position[n] == 0) begin
      tx_plan[n] = plan_at(tx_frame[n]);
      if (oh_removed[n][tx_frame[n] % 1024])
        block = {64'h0, 2'b01};
      else
        block = overhead_block(n, tx_frame[n], tx_plan[n], crc_bad[n][tx_frame[n] % 1024]);
    end else begin
      int q = tx_position[n] - 1;
      block = slot_block(block_id(n, tx_frame[n], q / 20, q % 20));
    end
    tx_position[n]++;
    if (tx_position[n] >= int'(tx_plan[n].spacing)) begin
      tx_position[n] = 0;
      tx_frame[n]++;
    end
    return block;
  endfunction

  // blocks sent on port n since the streams started, counted from frame 0 at a fixed spacing
  function automatic int stream_index(input int n);
    return tx_frame[n] * int'(tx_plan[n].spacing) + tx_position[n];
  endfunction

  function automatic int frame_latest();
    int latest = tx_frame[0];
    for (int n = 1; n < 4; n++)
      if (tx_frame[n] > latest)
        latest = tx_frame[n];
    return latest;
  endfunction

  function automatic int frame_earliest();
    int earliest = tx_frame[0];
    for (int n = 1; n < 4; n++)
      if (tx_frame[n] < earliest)
        earliest = tx_frame[n];
    return earliest;
  endfunction

  // the next word of port n carries the overhead block of `frame`
  function automatic bit overhead_next(input int n, input int frame);
    if (tx_frame[n] == frame)
      return tx_position[n] == 0;
    return tx_frame[n] == frame - 1 && tx_position[n] + 4 > int'(tx_plan[n].spacing);
  endfunction

  function automatic bit overhead_sent(input int n, input int frame);
    return tx_frame[n] > frame || (tx_frame[n] == frame && tx_position[n] > 0);
  endfunction

  // a restarted bench sets new phases from a common time, at a falling edge
  bit      clock_rephase [4];
  realtime rephase_time;

  for (genvar n = 0; n < 4; n++) begin : gen_phy

    initial begin
      realtime edge_time;
      clk_rx[n] = 1'b0;
      wait (clocks_on);
      edge_time = rx_phase[n];
      forever begin
        #(edge_time - $realtime);
        clk_rx[n] = ~clk_rx[n];
        edge_time = edge_time + rx_half[n];
        if (clock_rephase[n] && !clk_rx[n]) begin
          clock_rephase[n] = 1'b0;
          edge_time = rephase_time + rx_phase[n];
        end
      end
    end

    always @(negedge clk_rx[n]) begin
      logic [263:0] word;
      logic         valid;
      if (!streams_on) begin
        pcs_valid[n] = 1'b0;
        pcs_data[n]  = '0;
      end else begin
        tx_cycle[n]++;
        valid = 1'b1;
        if (tx_hold[n] > 0) begin
          tx_hold[n]--;
          valid = 1'b0;
        end else if (hold_at[n] >= 0 && stream_index(n) >= hold_at[n]) begin
          valid = 1'b0;
        end else if (frame_gap_at[n] >= 0 && tx_frame[n] >= frame_gap_from && tx_frame[n] <= frame_gap_to &&
                     tx_frame[n] != frame_gap_taken[n] && tx_position[n] >= frame_gap_at[n]) begin
          frame_gap_taken[n] = tx_frame[n];
          tx_hold[n] = 4;
          valid = 1'b0;
        end else if (gap_period > 0 && ((tx_cycle[n] + gap_phase[n]) % gap_period) < 5) begin
          valid = 1'b0;
        end else if (decoy_frame[n] >= 0 && overhead_next(n, decoy_frame[n])) begin
          valid = 1'b0;
        end
        if (valid) begin
          emit_time[n] = $realtime;
          for (int k = 0; k < 4; k++)
            word[66*k +: 66] = emit_block(n);
        end else if (decoy_frame[n] >= 0 && overhead_next(n, decoy_frame[n])) begin
          // the overhead that follows, with CR set and a good CRC, in every lane
          plan_t decoy = plan_at(decoy_frame[n]);
          decoy.request[n] = 1'b1;
          for (int k = 0; k < 4; k++)
            word[66*k +: 66] = overhead_block(n, decoy_frame[n], decoy, 1'b0);
          decoy_frame[n] = -1;
        end else begin
          for (int k = 0; k < 9; k++)
            word[32*k +: 32] = random32();
        end
        pcs_data[n]  = word;
        pcs_valid[n] = valid;
        if (probe_on && !valid)
          gap_cycles_seen[n]++;
      end
      rx_fall_time[n] = $realtime;
    end

  end

  // clocks

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #2.5;
      clk_test = ~clk_test;
    end
  end

  function automatic void set_rx_ppm(input real ppm);
    for (int n = 0; n < 4; n++)
      rx_half[n] = 1.28 / (1.0 + ppm * 1.0e-6);
  endfunction

  // framer and answer checker

  int  framer_length = FULL_FRAME;
  bit  framer_on = 1'b0;
  bit  framer_restart = 1'b0;
  int  framer_cycle = 0;
  int  framer_frames = 0;
  int  framer_next = 0;
  int  framer_corrupt_pos = -1;
  bit  core_quiet = 1'b1;
  int  quiet_edges = 0;
  int  release_edges = 0;
  bit  manual_framer = 1'b0;
  bit  framer_paused = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n)
      release_edges <= 0;
    else if (release_edges < 1000)
      release_edges <= release_edges + 1;

  bit        request_history [1:6];
  int        position_history [1:6];
  logic [47:0] jc_previous;
  int        cm_frame = 0;
  int        cm_next = 0;
  int        frames_seen = 0;
  int        data_words = 0;
  int        stuff_words = 0;
  int        data_frames = 0;
  bit        cm_check_on = 1'b0;
  int        cm_low = 0;
  int        cm_high = FRAME_WORDS;

  // Cm after a calendar switch
  int        switch_check_from = -1;
  int        switch_cm_low = 0;
  int        switch_cm_high = FRAME_WORDS;
  real       switch_rate = 0.0;
  real       switch_cm_worst = 0.0;
  int        switch_cm_checked = 0;
  int        switch_cm_bad = 0;
  int        switch_frame_index = 0;
  int        switch_cm_from = 0;

  // stream checker
  logic [1023:0] stream_bits;
  int        stream_count = 0;
  bit        stream_locked = 1'b0;
  bit        restart_allowed = 1'b1;
  bit        clean_start = 1'b1;
  int        restarts = 0;
  int        restart_limit = 100;
  logic [33:0] last_id;
  int        last_port;
  int        last_frame;
  int        last_round;
  int        last_slot;
  longint    blocks_checked = 0;
  longint    good_run = 0;
  bit        figure_armed = 1'b0;
  bit        figure_running = 1'b0;
  bit        figure_stop = 1'b0;
  bit        figure_done = 1'b0;
  longint    figure_start_round;
  longint    figure_rounds;
  longint    figure_blocks;

  function automatic int rounds_of(input int frame);
    plan_t entry = plan_at(frame);
    return (int'(entry.spacing) - 1) / 20;
  endfunction

  function automatic bit slot_equipped(input int port, input int frame, input int slot);
    plan_t       entry = plan_at(frame);
    logic [19:0] cal = calendar_in_use(entry, port);
    return cal[slot];
  endfunction

  // next block in group order: round by round, position 0..19, then place 0..3
  function automatic bit next_expected(inout int port, inout int frame, inout int round, inout int slot);
    int    place = port_place[port];
    int    position = slot;
    int    rounds = rounds_of(frame);
    plan_t entry = plan_at(frame);
    for (int i = 0; i < 80 * 64; i++) begin
      logic [19:0] cal;
      place++;
      if (place == 4) begin
        place = 0;
        position++;
      end
      if (position == 20) begin
        position = 0;
        round++;
        if (round >= rounds) begin
          round = 0;
          frame++;
          entry = plan_at(frame);
          rounds = rounds_of(frame);
        end
      end
      cal = calendar_in_use(entry, place_port[place]);
      if (cal[position]) begin
        port = place_port[place];
        slot = position;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void figure_block(input int frame, input int round, input bit new_round);
    longint index = longint'(frame) * 4096 + round;
    if (!new_round) begin
      if (figure_running)
        figure_blocks++;
      return;
    end
    if (figure_running && figure_stop) begin
      figure_running = 1'b0;
      figure_done    = 1'b1;
      figure_rounds  = 0;
      for (int f = int'(figure_start_round / 4096); f < frame; f++)
        figure_rounds += rounds_of(f);
      figure_rounds += round - figure_start_round % 4096;
      return;
    end
    if (figure_armed && !figure_running && !figure_done) begin
      figure_running     = 1'b1;
      figure_start_round = index;
      figure_blocks      = 0;
    end
    if (figure_running)
      figure_blocks++;
  endfunction

  function automatic void accept_block(input logic [33:0] id);
    int  port  = int'(id[33:32]);
    int  frame = int'(id[31:16]);
    int  round = int'(id[15:5]);
    bit  new_round = stream_locked && !(frame == last_frame && round == last_round);
    last_id    = id;
    last_port  = port;
    last_frame = frame;
    last_round = round;
    last_slot  = int'(id[4:0]);
    blocks_checked++;
    good_run++;
    figure_block(frame, round, new_round);
  endfunction

  function automatic bit recognise(input logic [65:0] block, output logic [33:0] id);
    id = block[43:10];
    return block == slot_block(id) && id[4:0] < 20;
  endfunction

  function automatic bit first_in_round(input int frame, inout int port, inout int slot);
    plan_t entry = plan_at(frame);
    for (int position = 0; position < 20; position++)
      for (int place = 0; place < 4; place++) begin
        logic [19:0] cal = calendar_in_use(entry, place_port[place]);
        if (cal[position]) begin
          port = place_port[place];
          slot = position;
          return 1'b1;
        end
      end
    return 1'b0;
  endfunction

  function automatic void stream_push(input logic [255:0] word);
    stream_bits = stream_bits | ({768'b0, word} << stream_count);
    stream_count += 256;
    // after a reset the first data word starts with bit 0 of the first block of a round
    if (clean_start) begin
      logic [33:0] id;
      int          port = -1;
      int          slot = -1;
      clean_start = 1'b0;
      if (!recognise(stream_bits[65:0], id))
        fail($sformatf("first data word after a reset does not begin with a block: %h", word));
      else if (!first_in_round(int'(id[31:16]), port, slot) || port != int'(id[33:32]) || slot != int'(id[4:0]))
        fail($sformatf("first block after a reset is port %0d slot %0d, not the first of its round (port %0d slot %0d)",
                       id[33:32], id[4:0], port, slot));
    end
    while (stream_count >= 66) begin
      logic [65:0] block = stream_bits[65:0];
      logic [33:0] id;
      if (!stream_locked) begin
        if (recognise(block, id)) begin
          if (!slot_equipped(int'(id[33:32]), int'(id[31:16]), int'(id[4:0])))
            fail($sformatf("delivered block of unequipped slot: port %0d frame %0d round %0d slot %0d",
                           id[33:32], id[31:16], id[15:5], id[4:0]));
          accept_block(id);
          stream_locked = 1'b1;
          stream_bits   = stream_bits >> 66;
          stream_count -= 66;
        end else begin
          stream_bits   = stream_bits >> 1;
          stream_count -= 1;
        end
      end else begin
        int          port  = last_port;
        int          frame = last_frame;
        int          round = last_round;
        int          slot  = last_slot;
        logic [65:0] expected;
        bit          found = next_expected(port, frame, round, slot);
        expected = slot_block(block_id(port, frame, round, slot));
        if (found && block == expected) begin
          accept_block(block_id(port, frame, round, slot));
          stream_bits   = stream_bits >> 66;
          stream_count -= 66;
        end else begin
          if (restart_allowed) begin
            restarts++;
            if (restarts > restart_limit)
              fail($sformatf("stream restarted %0d times in one window", restarts));
          end else begin
            if (recognise(block, id))
              fail($sformatf("block out of order: expected port %0d frame %0d round %0d slot %0d, got port %0d frame %0d round %0d slot %0d",
                             port, frame, round, slot, id[33:32], id[31:16], id[15:5], id[4:0]));
            else
              fail($sformatf("corrupted block: expected port %0d frame %0d round %0d slot %0d, got %h",
                             port, frame, round, slot, block));
          end
          stream_locked  = 1'b0;
          good_run       = 0;
          figure_running = 1'b0;
        end
      end
    end
  endfunction

  function automatic void stream_reset();
    stream_bits    = '0;
    stream_count   = 0;
    stream_locked  = 1'b0;
    clean_start    = 1'b1;
    good_run       = 0;
    figure_running = 1'b0;
  endfunction

  realtime commit_time [$];
  int      commit_cm [$];

  function automatic void frame_start();
    int          cm_new;
    int          sum_cnd;
    logic [47:0] expected;
    cm_frame = cm_next;
    cm_new   = int'({odu_jc[47:40], odu_jc[39:34]});
    sum_cnd  = int'({odu_jc[23:16], odu_jc[15:14]});
    expected = jc_encode(cm_frame, cm_new, sum_cnd);
    if (odu_jc !== expected)
      fail($sformatf("odu_jc %h after Cm %0d: expected %h (Cm %0d, sum_cnd %0d)", odu_jc, cm_frame, expected,
                     cm_new, sum_cnd));
    if (cm_new > FRAME_WORDS)
      fail($sformatf("Cm %0d above %0d", cm_new, FRAME_WORDS));
    if (sum_cnd > 63)
      fail($sformatf("sum_cnd %0d above 63", sum_cnd));
    cm_next = cm_new;
    if (probe_on) begin
      commit_time.push_back($realtime);
      commit_cm.push_back(cm_new);
    end
    frames_seen++;
    if (cm_frame > 0)
      data_frames++;
    if (cm_check_on && (cm_frame < cm_low || cm_frame > cm_high))
      fail($sformatf("frame Cm %0d outside %0d..%0d", cm_frame, cm_low, cm_high));
    if (switch_check_from > 0 && frames_seen > switch_frame_index) begin
      bit outside = cm_frame < switch_cm_low || cm_frame > switch_cm_high;
      if (outside)
        switch_cm_from = frames_seen + 1;
      if (frames_seen >= switch_check_from) begin
        real deviation = real'(cm_frame) - switch_rate;
        switch_cm_checked++;
        if (deviation * deviation > switch_cm_worst * switch_cm_worst)
          switch_cm_worst = deviation;
        if (outside)
          switch_cm_bad++;
      end
    end
  endfunction

  // configuration output side
  logic [31:0] reply_words [$];
  bit          reply_last [$];
  bit          out_backpressure = 1'b0;
  bit          out_waiting = 1'b0;
  logic [31:0] out_waiting_data;
  logic        out_waiting_last;

  always @(negedge clk_core) begin
    bit   answer;
    int   position;
    bit   request;

    // core reset window
    if (!rst_core_n) begin
      quiet_edges++;
      if (quiet_edges > 1) begin
        if (cfg_in_ready !== 1'b0)
          fail("cfg_in_ready high during core reset");
        if (cfg_out_valid !== 1'b0)
          fail("cfg_out_valid high during core reset");
        if (odu_valid !== 1'b0)
          fail("odu_valid high during core reset");
        if (odu_data !== '0 || odu_jc !== '0)
          fail("odu_data or odu_jc not zero during core reset");
      end
    end else if (core_quiet) begin
      if (odu_valid !== 1'b0)
        fail("odu_valid high before the core left reset");
      // the next rising edge is the fourth after the pin rose, from which every request is answered
      if (release_edges == 3) begin
        core_quiet     = 1'b0;
        framer_restart = 1'b1;
        jc_previous    = odu_jc;
      end
    end

    // answers
    answer = request_history[6];
    position = position_history[6];
    for (int k = 6; k > 1; k--) begin
      request_history[k]  = request_history[k-1];
      position_history[k] = position_history[k-1];
    end
    if (!core_quiet && !manual_framer) begin
      if (odu_valid !== answer)
        fail($sformatf("odu_valid %b, expected %b (answer latency 6)", odu_valid, answer));
      if (answer && odu_valid === 1'b1) begin
        if (position == 0)
          frame_start();
        if (is_data_word(position, cm_frame)) begin
          data_words++;
          stream_push(odu_data);
        end else begin
          stuff_words++;
          if (odu_data !== '0)
            fail($sformatf("stuff word at position %0d (Cm %0d) is not zero", position, cm_frame));
        end
      end
      if (odu_jc !== jc_previous && !(answer && position == 0))
        fail($sformatf("odu_jc changed from %h to %h outside a position-0 answer", jc_previous, odu_jc));
      jc_previous = odu_jc;
    end

    // framer
    request = 1'b0;
    if (manual_framer) begin
      for (int k = 1; k <= 6; k++)
        request_history[k] = 1'b0;
    end else if (framer_on && !framer_paused && !(core_quiet && rst_core_n)) begin
      if (framer_restart) begin
        framer_restart = 1'b0;
        framer_cycle   = 0;
        framer_next    = 0;
      end
      if (framer_cycle >= framer_length) begin
        framer_cycle = 0;
        framer_next  = 0;
      end
      if (framer_next < FRAME_WORDS) begin
        int left_cycles;
        int left_words;
        left_cycles = framer_length - framer_cycle;
        left_words  = FRAME_WORDS - framer_next;
        if (framer_cycle == 0 || left_words >= left_cycles)
          request = 1'b1;
        else
          request = random_below(left_cycles) < left_words;
      end
      framer_cycle++;
    end
    if (!manual_framer) begin
      odu_req = request;
      odu_pos = request ? 9'(framer_next) : 9'(random32());
      if (request && framer_next == framer_corrupt_pos) begin
        odu_pos = 9'(framer_next + 1);
        framer_corrupt_pos = -1;
      end
      request_history[1]  = request && !core_quiet;
      position_history[1] = framer_next;
      if (request && framer_next == 0)
        framer_frames++;
      if (request)
        framer_next++;
    end

    // configuration responses
    cfg_out_ready = out_backpressure ? random32() % 3 != 0 : 1'b1;
    if (out_waiting && rst_core_n && !core_quiet) begin
      if (cfg_out_valid !== 1'b1 || cfg_out_data !== out_waiting_data || cfg_out_last !== out_waiting_last)
        fail($sformatf("configuration response changed while not accepted: %b %h %b after %h %b",
                       cfg_out_valid, cfg_out_data, cfg_out_last, out_waiting_data, out_waiting_last));
    end
    out_waiting = cfg_out_valid === 1'b1 && !cfg_out_ready;
    out_waiting_data = cfg_out_data;
    out_waiting_last = cfg_out_last;
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      reply_words.push_back(cfg_out_data);
      reply_last.push_back(cfg_out_last);
    end
  end

  // configuration packets

  int tag = 0;

  task automatic cfg_send(input logic [31:0] words [$], input int packet_words = 0);
    @(negedge clk_core);
    for (int i = 0; i < words.size(); i++) begin
      cfg_in_data  = words[i];
      cfg_in_last  = (packet_words > 0) ? ((i + 1) % packet_words == 0) : (i == words.size() - 1);
      cfg_in_valid = 1'b1;
      while (cfg_in_ready !== 1'b1)
        @(negedge clk_core);
      @(negedge clk_core);
    end
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_in_data  = 32'(random32());
  endtask

  task automatic cfg_reply(output logic [31:0] words [$]);
    bit last = 1'b0;
    words = {};
    while (!last) begin
      while (reply_words.size() == 0)
        @(negedge clk_core);
      words.push_back(reply_words.pop_front());
      last = reply_last.pop_front();
    end
  endtask

  function automatic logic [31:0] header(input int opcode, input int packet_tag, input int address, input int count);
    return {4'(opcode), 4'h0, 8'(packet_tag), 8'(address), 8'(count)};
  endfunction

  // sends one packet and checks the status word; data words of a read come back in `data`
  task automatic cfg_packet(input logic [31:0] words [$], input int expect_status, output logic [31:0] data [$]);
    logic [31:0] reply [$];
    logic [31:0] status;
    logic [3:0]  opcode = words[0][31:28];
    logic [3:0]  expect_code = (opcode == 4'd1 || opcode == 4'd2) ? (4'h8 | opcode) : 4'hF;
    fork
      cfg_send(words);
      cfg_reply(reply);
    join
    status = reply[0];
    if (status[31:28] !== expect_code || status[27:24] !== 4'(expect_status) || status[23:0] !== words[0][23:0])
      fail($sformatf("configuration status %h for header %h, expected code %h status %0d", status, words[0],
                     expect_code, expect_status));
    data = {};
    for (int i = 1; i < reply.size(); i++)
      data.push_back(reply[i]);
    if (opcode == 4'd2 && expect_status == 0 && data.size() != int'(words[0][7:0]))
      fail($sformatf("read of %0d registers returned %0d words", words[0][7:0], data.size()));
    if (!(opcode == 4'd2 && expect_status == 0) && data.size() != 0)
      fail($sformatf("response to %h carries %0d data words", words[0], data.size()));
  endtask

  task automatic reg_write(input int address, input logic [31:0] value, input int expect_status = 0);
    logic [31:0] data [$];
    tag = (tag + 1) % 256;
    cfg_packet('{header(1, tag, address, 1), value}, expect_status, data);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    logic [31:0] data [$];
    tag = (tag + 1) % 256;
    cfg_packet('{header(2, tag, address, 1)}, 0, data);
    value = (data.size() > 0) ? data[0] : 32'hx;
  endtask

  task automatic reg_check(input int address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic events_read(output logic [7:0] value);
    logic [31:0] word;
    reg_read(REG_EVENTS, word);
    value = word[7:0];
  endtask

  task automatic events_clear();
    reg_write(REG_EVENTS, 32'hFF);
  endtask

  task automatic events_expect_quiet(input string where);
    logic [7:0] value;
    events_read(value);
    if (value[5:0] != 0)
      fail($sformatf("%s: events %b, expected none", where, value));
  endtask

  task automatic group_read(output int aligned, output int equipped, output int cm, output int fill);
    logic [31:0] word;
    reg_read(REG_GROUP, word);
    aligned  = int'(word[0]);
    equipped = int'(word[7:1]);
    cm       = int'(word[16:8]);
    fill     = int'(word[24:17]);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // sequences

  function automatic int cm_rate(input int slots);
    return (framer_length * slots * 33) / 2560;
  endfunction

  // Cm lies within `margin` of the rate rounded down or up
  function automatic void cm_expect(input int slots_a, input int slots_b, input int margin);
    int a = cm_rate(slots_a);
    int b = cm_rate(slots_b);
    cm_low  = ((a < b) ? a : b) - margin;
    cm_high = ((a > b) ? a : b) + 1 + margin;
    if (cm_low < 0)
      cm_low = 0;
    if (cm_high > FRAME_WORDS)
      cm_high = FRAME_WORDS;
    cm_check_on = 1'b1;
  endfunction

  task automatic wait_blocks(input longint count, input string what);
    longint target = blocks_checked + count;
    while (blocks_checked < target)
      @(negedge clk_core);
  endtask

  task automatic wait_frames(input int count);
    int target = frames_seen + count;
    while (frames_seen < target)
      @(negedge clk_core);
  endtask

  task automatic wait_tx_frame(input int frame);
    while (frame_earliest() < frame)
      @(negedge clk_core);
  endtask

  task automatic setup_common(input int spacing, input logic [3:0][19:0] cal, input real ppm,
                              input logic [3:0][19:0] cal_b = cal);
    plan_t entry;
    entry.cal_a       = cal;
    entry.cal_b       = cal_b;
    entry.calendar    = 1'b0;
    entry.request     = '0;
    entry.spacing     = 16'(spacing);
    entry.first_frame = 0;
    plan.delete();
    plan.push_back(entry);
    spacing_now = spacing;
    set_rx_ppm(ppm);
    for (int n = 0; n < 4; n++)
      rx_phase[n] = (random32() % 2560) / 1000.0 + 0.3;
  endtask

  // releases all resets, programs the spacing and the framer, and waits for checked data
  task automatic power_up(input int settle_blocks, input logic [31:0] phy_map = 32'hE4,
                          input logic [31:0] phy_number = 32'h03020100);
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b0;
    rst_core_n = 1'b0;
    streams_start(spacing_now);
    streams_on = 1'b1;
    clocks_on  = 1'b1;
    #50;
    rst_core_n = 1'b1;
    framer_on  = 1'b1;
    restart_allowed = 1'b0;

    // the receive units leave reset only once the spacing is set, so that their first search
    // runs at the programmed spacing
    program_settings(phy_map, phy_number);
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b1;
    if (settle_blocks > 0)
      wait_blocks(settle_blocks, "first data");
  endtask

  task automatic program_settings(input logic [31:0] phy_map, input logic [31:0] phy_number);
    reg_write(REG_SPACING, 32'(spacing_now));
    if (phy_map != 32'hE4 || phy_number != 32'h03020100) begin
      reg_write(REG_PHY_MAP, phy_map);
      reg_write(REG_PHY_NUMBER, phy_number);
    end
  endtask

  // offered while the core is still in reset, so that the packet goes in the first cycle with
  // cfg_in_ready high
  task automatic settings_after_reset();
    core_cycles(3);
    program_settings(32'hE4, 32'h03020100);
  endtask

  function automatic void set_phy_map(input logic [7:0] map);
    for (int k = 0; k < 4; k++) begin
      place_port[k] = int'(map[2*k +: 2]);
      port_place[place_port[k]] = k;
    end
  endfunction

  // loads the new calendar into the one not in use, then switches every PHY at one frame
  task automatic switch_calendar(input logic [3:0][19:0] cal, output int switch_frame);
    plan_t now = plan[plan.size() - 1];
    plan_t load = now;
    plan_t flip;
    int    first = frame_latest() + 2;
    load.first_frame = first;
    load.request     = '1;
    if (now.calendar)
      load.cal_a = cal;
    else
      load.cal_b = cal;
    plan.push_back(load);
    flip = load;
    flip.first_frame = first + 6;
    flip.calendar    = !now.calendar;
    flip.request     = '0;
    plan.push_back(flip);
    switch_frame = first + 6;
    cm_low  = (cm_low > AIM_CORRECTION) ? cm_low - AIM_CORRECTION : 0;
    cm_high = (cm_high + AIM_CORRECTION < FRAME_WORDS) ? cm_high + AIM_CORRECTION : FRAME_WORDS;
  endtask

  // CR from some PHYs only requests no switch, so Cm must stay on the rate
  task automatic partial_request(input logic [3:0] ports, input logic [3:0][19:0] cal, input int frames);
    plan_t now = plan[plan.size() - 1];
    plan_t load = now;
    plan_t back;
    int    first = frame_latest() + 2;
    int    quiet = 0;
    int    decoy;
    load.first_frame = first;
    load.request     = ports;
    if (now.calendar)
      load.cal_a = cal;
    else
      load.cal_b = cal;
    plan.push_back(load);
    back = load;
    back.first_frame = first + frames;
    back.request     = '0;
    plan.push_back(back);

    // a quiet port offers CR only in a word with pcs_valid low, just ahead of an overhead, once its
    // copy of the new calendar is whole. its next two overheads are corrupt, so a CR taken from that
    // word would be held and complete the request
    while (ports[quiet])
      quiet++;
    decoy = first + frames / 2;
    decoy_frame[quiet] = decoy;
    crc_bad[quiet][decoy % 1024] = 1'b1;
    crc_bad[quiet][(decoy + 1) % 1024] = 1'b1;

    wait_tx_frame(first + frames + 2);
    crc_bad[quiet][decoy % 1024] = 1'b0;
    crc_bad[quiet][(decoy + 1) % 1024] = 1'b0;
    if (decoy_frame[quiet] >= 0)
      fail("the word with the ignored request was never sent");
  endtask

  task automatic change_spacing(input int spacing, output int change_frame);
    plan_t entry = plan[plan.size() - 1];
    entry.first_frame = frame_latest() + 2;
    entry.spacing     = 16'(spacing);
    plan.push_back(entry);
    change_frame = entry.first_frame;
    spacing_now  = spacing;
  endtask

  // lets the stream restart, then demands a run of checked blocks and a quiet event register
  task automatic settle(input longint blocks, input int quiet_cycles, input string where);
    logic [7:0] value;
    restart_allowed = 1'b1;
    restarts = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      realtime limit = $realtime + 40000.0;
      while (!(stream_locked && good_run >= blocks) && $realtime < limit)
        @(negedge clk_core);
      if ($realtime >= limit) begin
        logic [31:0] group;
        logic [31:0] status;
        events_read(value);
        reg_read(REG_GROUP, group);
        reg_read(REG_PHY_STATUS, status);
        fail($sformatf("%s: no data for 40 us: events %b, group_status %h, phy_status %h, %0d restarts, Cm %0d",
                       where, value, group, status, restarts, cm_frame));
        break;
      end
      events_clear();
      core_cycles(quiet_cycles);
      events_read(value);
      if (value[4:0] == 0 && stream_locked && good_run >= blocks) begin
        restart_allowed = 1'b0;
        $display("%s: settled, %0d restarts", where, restarts);
        return;
      end
    end
    fail($sformatf("%s: never settled (events %b)", where, value));
    restart_allowed = 1'b0;
  endtask

  task automatic reset_pulse(input bit core, input logic [3:0] rx, input realtime length);
    if (core) begin
      core_quiet  = 1'b1;
      quiet_edges = 0;
      rst_core_n  = 1'b0;
      for (int k = 1; k <= 6; k++)
        request_history[k] = 1'b0;
      cm_frame = 0;
      cm_next  = 0;
      stream_reset();
    end
    for (int n = 0; n < 4; n++)
      if (rx[n])
        rst_rx_n[n] = 1'b0;
    #(length);
    for (int n = 0; n < 4; n++)
      if (rx[n])
        rst_rx_n[n] = 1'b1;
    if (core)
      rst_core_n = 1'b1;
  endtask

  task automatic check_final(input string where);
    logic [7:0] value;
    events_read(value);
    if (value[5:0] != 0)
      fail($sformatf("%s: events %b at the end", where, value));
  endtask

  // vector cross-checks

  task automatic check_vectors();
    logic [95:0]  jc_vectors [0:63];
    logic [65:0]  oh_vectors [0:15];
    logic [487:0] gmp_vectors [0:15];
    int           handle;
    for (int i = 0; i < 64; i++)
      jc_vectors[i] = '1;
    for (int i = 0; i < 16; i++) begin
      oh_vectors[i]  = '1;
      gmp_vectors[i] = '1;
    end
    handle = $fopen("tests/cases/jc_vectors.hex", "r");
    if (handle == 0) begin
      $display("jc vector cross-check skipped: tests/cases/jc_vectors.hex absent");
    end else begin
      int count = 0;
      $fclose(handle);
      $readmemh("tests/cases/jc_vectors.hex", jc_vectors);
      for (int i = 0; i < 64; i++) begin
        if (jc_vectors[i] === '1)
          continue;
        if (jc_encode(int'(jc_vectors[i][95:80]), int'(jc_vectors[i][79:64]), int'(jc_vectors[i][63:48])) !==
            jc_vectors[i][47:0])
          fail($sformatf("jc encoder differs from vector %0d (%h)", i, jc_vectors[i]));
        count++;
      end
      if (count == 0)
        fail("jc vector file holds no vectors");
      $display("jc encoder checked against %0d vectors", count);
    end
    handle = $fopen("tests/cases/oh_vectors.hex", "r");
    if (handle == 0) begin
      $display("overhead vector cross-check skipped: tests/cases/oh_vectors.hex absent");
    end else begin
      int count = 0;
      $fclose(handle);
      $readmemh("tests/cases/oh_vectors.hex", oh_vectors);
      for (int i = 0; i < 16; i++) begin
        if (oh_vectors[i] === '1)
          continue;
        if (crc16(oh_vectors[i][49:2]) !== oh_vectors[i][65:50])
          fail($sformatf("crc-16 differs from overhead vector %0d (%h)", i, oh_vectors[i]));
        count++;
      end
      $display("crc-16 checked against %0d overhead vectors", count);
    end
    handle = $fopen("tests/cases/gmp_pattern.hex", "r");
    if (handle == 0) begin
      $display("gmp pattern cross-check skipped: tests/cases/gmp_pattern.hex absent");
    end else begin
      int count = 0;
      $fclose(handle);
      $readmemh("tests/cases/gmp_pattern.hex", gmp_vectors);
      for (int i = 0; i < 16; i++) begin
        if (gmp_vectors[i] === '1)
          continue;
        for (int j = 0; j < FRAME_WORDS; j++)
          if (is_data_word(j, int'(gmp_vectors[i][487:476])) != gmp_vectors[i][j])
            fail($sformatf("data/stuff rule differs from pattern %0d at position %0d", i, j));
        count++;
      end
      $display("data/stuff rule checked against %0d patterns", count);
    end
  endtask

  // tests

  task automatic test_workload();
    logic [3:0][19:0] cal = make_calendar(77, seed, -1);
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(481, cal, 0.0);
    power_up(4000);
    events_clear();
    cm_expect(77, 77, 1);
    figure_armed = 1'b1;
    wait_frames(24);
    figure_stop = 1'b1;
    while (!figure_done)
      @(negedge clk_core);
    check_final("workload");
    if (figure_rounds == 0) begin
      fail("no whole round measured");
    end else begin
      $display("workload: %0d blocks in %0d rounds", figure_blocks, figure_rounds);
      $display("FIGURE slots %0d", figure_blocks / figure_rounds);
    end
  endtask

  task automatic wait_overhead_next(input int n, input int frame);
    do
      @(posedge clk_rx[n]);
    while (!overhead_next(n, frame));
  endtask

  task automatic crc_errors_hold(input logic [31:0] expected, input int reads);
    for (int i = 0; i < reads; i++) begin
      reg_check(REG_CRC_ERRORS, expected);
      core_cycles(60);
    end
  endtask

  // two missing overhead blocks, then a gap just before the third, which is present
  task automatic misses_keep_lock(input int port);
    int          frame = tx_frame[port] + 2;
    logic [31:0] value;
    oh_removed[port][frame % 1024] = 1'b1;
    oh_removed[port][(frame + 1) % 1024] = 1'b1;
    fork
      begin
        wait_overhead_next(port, frame + 2);
        tx_hold[port] = 1;
      end
      while (!overhead_sent(port, frame + 4)) begin
        reg_read(REG_PHY_STATUS, value);
        if (value[7:0] !== 8'hFF)
          fail($sformatf("phy %0d: phy_status %h after two missing overhead blocks, expected locked and ready",
                         port, value));
        core_cycles(30);
      end
    join
    events_expect_quiet($sformatf("two missing overhead blocks on phy %0d", port));
  endtask

  task automatic misses_unlock(input int port);
    int          frame = tx_frame[port] + 2;
    logic [31:0] value;
    bit          lost = 1'b0;
    for (int i = 0; i < 3; i++)
      oh_removed[port][(frame + i) % 1024] = 1'b1;
    restart_allowed = 1'b1;
    while (!lost && !overhead_sent(port, frame + 5)) begin
      reg_read(REG_PHY_STATUS, value);
      lost = !value[port];
      if (lost && !overhead_sent(port, frame + 2))
        fail($sformatf("phy %0d unlocked before its third missing overhead block", port));
      core_cycles(30);
    end
    if (!lost)
      fail($sformatf("phy %0d still locked after three missing overhead blocks", port));
    settle(3000, 1500, $sformatf("relock of phy %0d", port));
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h0000_00FF);
  endtask

  task automatic test_lock();
    logic [3:0][19:0] cal = make_calendar(60, seed, -1);
    logic [31:0] value;
    int          frame;
    int          switch_frame;
    int          crc_count [4] = '{0, 0, 0, 0};
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(60);
    setup_common(261, cal, 0.0);
    power_up(3000);
    events_clear();
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_F0FF);

    // crc errors away from a switch
    frame = frame_latest() + 2;
    for (int i = 0; i < 6; i++) begin
      int port = (i * 3 + 1) % 4;
      crc_bad[port][(frame + 3 * i) % 1024] = 1'b1;
      crc_count[port]++;
    end
    wait_tx_frame(frame + 20);
    wait_blocks(2000, "after crc errors");
    crc_errors_hold({8'(crc_count[3]), 8'(crc_count[2]), 8'(crc_count[1]), 8'(crc_count[0])}, 8);
    events_expect_quiet("crc errors");
    $display("lock: %0d crc errors counted, data unbroken", 6);

    // lock kept after two misses, lost after exactly three
    for (int port = 0; port < 4; port++) begin
      misses_keep_lock(port);
      misses_unlock(port);
    end
    $display("lock: each phy kept its lock after two missing overhead blocks and lost it after three");

    // crc error on one phy at the switching frame
    switch_calendar(make_calendar(57, seed, -1), switch_frame);
    crc_bad[1][switch_frame % 1024] = 1'b1;
    crc_count[1]++;
    restart_allowed = 1'b1;
    wait_tx_frame(switch_frame + 1);
    core_cycles(400);
    reg_read(REG_EVENTS, value);
    if (!value[EV_MISMATCH])
      fail($sformatf("crc error at the switching frame raised no mark_mismatch (events %b)", value[7:0]));
    settle(3000, 1500, "switch with crc error");
    crc_errors_hold({8'(crc_count[3]), 8'(crc_count[2]), 8'(crc_count[1]), 8'(crc_count[0])}, 8);
    wait_blocks(2000, "after switch");
    check_final("lock");
    full_macro_tags();
  endtask

  // full macro at a tag row

  // mark bit and sync header that port n's deskew buffer stores for block `index` of its stream
  function automatic logic [2:0] stored_tag(input int n, input int index);
    int          frame = index / spacing_now;
    int          position = index % spacing_now;
    logic [65:0] block;
    if (position == 0)
      return {2'b10, plan_at(frame).calendar};
    block = slot_block(block_id(n, frame, (position - 1) / 20, (position - 1) % 20));
    return {1'b0, block[1:0]};
  endfunction

`ifdef BENCH_PROBES
  // macro 3 of port 3 writes row 89 beside a row-90 write of macro 0 while its own row 90 is unread
  // and holds another tag
  function automatic bit probe_tag_overwrite();
    return dut.gen_phy[3].u_deskew_buffer.bank_write[3] && dut.gen_phy[3].u_deskew_buffer.bank_row[3] == 7'd89 &&
           dut.gen_phy[3].u_deskew_buffer.bank_write[0] && dut.gen_phy[3].u_deskew_buffer.bank_row[0] == 7'd90 &&
           dut.gen_phy[3].u_deskew_buffer.read_rows[3][6:0] == 7'd90 &&
           dut.gen_phy[3].u_deskew_buffer.gen_row[90].row_tags[3] != dut.gen_phy[3].u_deskew_buffer.bank_tag[3];
  endfunction
`else
  function automatic bit probe_tag_overwrite();
    return 1'b0;
  endfunction
`endif

  // port 3 keeps every block, so its entry e is stream block first + e, in macro e mod 4 at row
  // (e / 4) mod 128. the other ports stop in the middle of a round, which stops the reader at port 3's
  // first entry of that round, and port 3 writes on until macro 3 holds all 128 rows. port 3 then
  // stops after the batch that writes macro 3 at row 89 and macros 0 to 2 at row 90, and the reader
  // reads macro 3's row 90 before port 3 goes on. port 3 and row 90 are those of finding 7 of the
  // review of the row search in the design review
  task automatic full_macro_tags();
    localparam int PORT = 3;
    localparam int ROW  = 90;
    localparam int LEAD = 380;
    localparam int START_LEAD = 120;
    logic [3:0][19:0] cal = make_calendar(57, seed, PORT);
    plan_t       entry = plan[plan.size() - 1];
    int          spacing = spacing_now;
    int          first = -1;
    int          lap = -1;
    int          round_start = -1;
    int          straddle_last = -1;
    int          hold_cycles = 0;
    bit          built = 1'b0;
    logic [31:0] status;
    cal[PORT] = 20'hFFFFF;

    // core reset with the new calendar, port 3 ahead of the others
    // port 3 leads by 120 blocks, under half the overhead spacing, so that the group aligns. once it
    // has, the lead is raised to 380 blocks, inside the tolerated skew, so that the other ports need to
    // stop for only about 25 receive cycles later. one slot block in two is a control block, so that
    // most pairs of entries differ in their tags
    core_quiet  = 1'b1;
    quiet_edges = 0;
    rst_core_n  = 1'b0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    restart_allowed = 1'b1;
    control_period = 2;
    entry.first_frame = frame_latest() + 1;
    entry.cal_a = cal;
    entry.cal_b = cal;
    entry.request = '0;
    plan.push_back(entry);
    for (int n = 0; n < 4; n++)
      if (n != PORT && stream_index(PORT) - stream_index(n) < START_LEAD)
        tx_hold[n] = (START_LEAD - stream_index(PORT) + stream_index(n)) / 4;
    wait_tx_frame(entry.first_frame + 4);

    // the write side starts at the first mark after the reset, so the reset ends about 30 receive
    // cycles before an overhead block of port 3 in lane 3. every later batch of port 3 then begins
    // with macro 1, and the batch of entries 357 to 360 writes rows 89 and 90 together
    while (first < 0) begin
      int index;
      int next_overhead;
      @(posedge clk_rx[PORT]);
      index = stream_index(PORT);
      next_overhead = (index + spacing - 1) / spacing * spacing;
      if ((next_overhead - index) % 4 == 3 && next_overhead - index >= 100 && next_overhead - index < 160)
        first = next_overhead;
    end
    rst_core_n = 1'b1;
    settings_after_reset();
    settle(2000, 600, "full macro set-up");

    // lead raised while aligned
    // the framer waits while the reader stands, because the elastic buffer would run empty
    restart_allowed = 1'b0;
    framer_paused = 1'b1;
    for (int n = 0; n < 4; n++)
      if (n != PORT)
        tx_hold[n] = (LEAD - START_LEAD) / 4;
    while (tx_hold[0] + tx_hold[1] + tx_hold[2] + tx_hold[3] > 0)
      @(posedge clk_core);
    framer_paused = 1'b0;
    restart_allowed = 1'b1;
    wait_blocks(1000, "full macro lead");

    // lap whose macro-3 entry at row 90 has another tag than the macro-3 entry at row 89 a lap later,
    // with a round of port 3 starting after row 90 of macros 0 to 2 and before row 90 of macro 3
    for (int j = 1; j < 400 && lap < 0; j++) begin
      int overwrite = first + 512 * (j + 1) + 4 * (ROW - 1) + 3;
      int last = 4 * ROW + 2 - (overwrite - stream_index(PORT)) % 4;
      int others = 0;
      for (int n = 0; n < 4; n++)
        if (n != PORT && stream_index(n) > others)
          others = stream_index(n);
      if (last == 4 * ROW - 1 || stored_tag(PORT, overwrite) == stored_tag(PORT, first + 512 * j + 4 * ROW + 3))
        continue;
      for (int entry_row = last + 1; entry_row <= 4 * ROW + 3 && lap < 0; entry_row++) begin
        int index = first + 512 * j + entry_row;
        int position = index % spacing;
        if (position > 20 && (position - 1) % 20 == 0 && index > others + 200) begin
          lap = j;
          round_start = index;
          straddle_last = first + 512 * (j + 1) + last;
        end
      end
    end
    if (lap < 0) begin
      fail("full macro: no lap with differing tags at a round start");
      return;
    end
    $display("full macro: entry 0 at block %0d, lap %0d, round start at entry %0d, tags %b and %b", first, lap,
             round_start - first - 512 * lap, stored_tag(PORT, first + 512 * lap + 4 * ROW + 3),
             stored_tag(PORT, first + 512 * (lap + 1) + 4 * (ROW - 1) + 3));

    // other ports held mid-round
    // the framer waits while the reader stands, because the elastic buffer would run empty. it waits
    // only 40 cycles after the first port stops, so that the reader reaches the round start before the
    // fill climbs to the high mark
    restart_allowed = 1'b0;
    for (int n = 0; n < 4; n++)
      if (n != PORT)
        hold_at[n] = round_start + 10;
    while (!framer_paused) begin
      @(posedge clk_core);
      for (int n = 0; n < 4; n++)
        if (n != PORT && stream_index(n) >= hold_at[n])
          framer_paused = 1'b1;
    end
    framer_paused = 1'b0;
    core_cycles(40);
    framer_paused = 1'b1;

    // port 3 held after the batch of rows 89 and 90, the others released three cycles later
    hold_at[PORT] = straddle_last + 1;
    while (stream_index(PORT) < hold_at[PORT]) begin
      @(posedge clk_rx[PORT]);
      hold_cycles++;
      built |= probe_tag_overwrite();
    end
    repeat (3) begin
      @(posedge clk_rx[PORT]);
      hold_cycles++;
      built |= probe_tag_overwrite();
    end
    for (int n = 0; n < 4; n++)
      if (n != PORT)
        hold_at[n] = -1;
    framer_paused = 1'b0;

    // port 3 held as long as the others, which restores the skew
    repeat (hold_cycles) begin
      @(posedge clk_rx[PORT]);
      built |= probe_tag_overwrite();
    end
    hold_at[PORT] = -1;

    wait_blocks(3000, "after the full macro");
    reg_read(REG_PHY_STATUS, status);
    $display("full macro: ports held %0d receive cycles, overwrite seen by the probe %0d, deskew overflow %b",
             hold_cycles, built, status[19:16]);
    if (PROBES_BUILT && !built)
      fail("full macro: no write beside an unread row of another tag");
    if (status[19:16] != 0)
      fail($sformatf("full macro: deskew overflow %b", status[19:16]));
    check_final("full macro");
  endtask

  // a change of E beyond the supported switch step is made while the core is in reset, so that
  // the group starts afresh on the new calendar
  task automatic restart_on_calendar(input logic [3:0][19:0] cal, input logic [31:0] phy_map,
                                     input logic [31:0] phy_number);
    int switch_frame;
    switch_calendar(cal, switch_frame);
    while (frame_latest() < switch_frame - 1)
      @(negedge clk_core);
    restart_allowed = 1'b1;
    core_quiet  = 1'b1;
    quiet_edges = 0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    rst_core_n = 1'b0;
    wait_tx_frame(switch_frame + 1);
    rst_core_n = 1'b1;
    program_settings(phy_map, phy_number);
  endtask

  task automatic test_calendars();
    logic [3:0][19:0] cal;
    int          aligned = 0;
    int          equipped;
    int          cm;
    int          fill;
    logic [7:0]  value;
    int          steps [5] = '{77, 40, 78, 75, 20};
    set_phy_map(8'h1B);
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(60);
    setup_common(241, '0, 0.0);
    power_up(0, 32'h1B, 32'h00010203);

    // nothing equipped
    for (int i = 0; i < 200 && aligned == 0; i++) begin
      core_cycles(100);
      group_read(aligned, equipped, cm, fill);
    end
    if (aligned != 1 || equipped != 0)
      fail($sformatf("E = 0: aligned %0d equipped %0d", aligned, equipped));
    cm_expect(0, 0, 0);
    wait_frames(4);
    if (data_words != 0)
      fail($sformatf("%0d data words delivered with no slot equipped", data_words));
    cm_check_on = 1'b0;
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h0000_F0FF);

    foreach (steps[i]) begin
      cal = make_calendar(steps[i], seed + i, -1);
      cm_check_on = 1'b0;
      restart_on_calendar(cal, 32'h1B, 32'h00010203);
      if (steps[i] > SLOT_CAP) begin
        core_cycles(6000);
        group_read(aligned, equipped, cm, fill);
        if (equipped != steps[i])
          fail($sformatf("group E reads %0d, expected %0d", equipped, steps[i]));
        events_read(value);
        if (!value[EV_CAP])
          fail($sformatf("calendar of %0d slots did not raise the cap event (events %b)", steps[i], value));
        $display("calendar of %0d slots: events %b, Cm %0d, fill %0d", steps[i], value, cm, fill);
        continue;
      end
      settle(2500, 1500, $sformatf("calendar of %0d slots", steps[i]));
      cm_expect(steps[i], steps[i], 1);
      group_read(aligned, equipped, cm, fill);
      if (aligned != 1 || equipped != steps[i])
        fail($sformatf("calendar of %0d slots: aligned %0d equipped %0d", steps[i], aligned, equipped));
      events_read(value);
      if (value[EV_CAP])
        fail($sformatf("cap event with %0d slots", steps[i]));
      wait_frames(3);
    end
    check_final("calendars");
  endtask

  task automatic switch_step(input int slots_from, input int slots_to, input int salt);
    int      switch_frame;
    int      aligned;
    int      equipped;
    int      cm;
    int      fill;
    realtime passed;
    switch_calendar(make_calendar(slots_to, salt, -1), switch_frame);
    wait_tx_frame(switch_frame);
    passed = $realtime;
    cm_expect(slots_from, slots_to, 1 + AIM_CORRECTION);
    while ($realtime < passed + (2 * framer_length + 64) * core_period)
      @(negedge clk_core);
    wait_frames(1);
    cm_expect(slots_to, slots_to, 1);
    wait_frames(3);
    group_read(aligned, equipped, cm, fill);
    if (equipped != slots_to || fill < FILL_TARGET - FILL_BAND || fill > FILL_TARGET + FILL_BAND)
      fail($sformatf("switch %0d to %0d: E %0d, fill %0d", slots_from, slots_to, equipped, fill));
    events_expect_quiet($sformatf("switch %0d to %0d", slots_from, slots_to));
    $display("switch %0d to %0d: Cm %0d, fill %0d", slots_from, slots_to, cm, fill);
  endtask

  // after a change of E beyond the supported step the fill can be far from its target, and the
  // next step of 3 slots would then leave the band, so the step waits until it is recentred
  task automatic recentre(input string where);
    int aligned;
    int equipped;
    int cm;
    int fill = 0;
    int frames = 0;
    while ((fill < FILL_TARGET - 6 || fill > FILL_TARGET + 6) && frames < 200) begin
      wait_frames(1);
      group_read(aligned, equipped, cm, fill);
      frames++;
    end
    if (frames >= 200)
      fail($sformatf("%s: fill %0d not back near its target after 200 frames", where, fill));
    wait_frames(2);
    events_clear();
    $display("%s: fill back near its target after %0d frames", where, frames);
  endtask

  task automatic test_switch();
    int switch_frame;
    int aligned;
    int equipped;
    int cm;
    int fill;
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(100);
    setup_common(481, make_calendar(74, seed, -1), 100.0);
    power_up(4000);
    events_clear();
    cm_expect(74, 74, 1);

    // the other calendar steps E away from the side of the target that the fill is on. a CR taken
    // from the decoy word then aims the fill at least 18 words from where it sits, and Cm leaves the
    // window by two or more, whatever fill the start left
    group_read(aligned, equipped, cm, fill);
    partial_request(4'b1110, make_calendar((fill < FILL_TARGET) ? 71 : 77, seed, -1), 8);
    switch_step(74, 77, seed);
    switch_step(77, 74, seed);
    set_rx_ppm(-100.0);
    switch_step(74, 77, seed);
    switch_step(77, 74, seed);

    cm_check_on = 1'b0;
    switch_calendar(make_calendar(6, seed, -1), switch_frame);
    wait_tx_frame(switch_frame);
    settle(300, 2000, "74 to 6");
    recentre("74 to 6");
    cm_expect(6, 6, 1);
    switch_step(6, 3, seed);
    switch_step(3, 6, seed);
    set_rx_ppm(100.0);
    switch_step(6, 3, seed);
    switch_step(3, 6, seed);
    check_final("switch");
  endtask

  task automatic skew_offsets(input int late_port, input int late);
    for (int n = 0; n < 4; n++)
      tx_offset[n] = (n == late_port) ? late : random_below(late);
  endtask

  // puts the late phy's clock edge 0.8 ns ahead of the earliest phy's, so that 428 blocks make
  // 426.75 core periods of skew, inside the range that always aligns
  task automatic skew_phases(input int late_port);
    for (int n = 0; n < 4; n++)
      if (tx_offset[n] == 0)
        rx_phase[n] = rx_phase[late_port] + 0.8;
  endtask

  task automatic wait_aligned(input int cycles, output int aligned);
    int      equipped;
    int      cm;
    int      fill;
    realtime limit = $realtime + cycles * core_period;
    aligned = 0;
    while (aligned == 0 && $realtime < limit)
      group_read(aligned, equipped, cm, fill);
  endtask

  task automatic test_skew();
    int               late_port = random_below(4);
    int               early_port = (late_port + 1) % 4;
    int               salt = seed;
    logic [3:0][19:0] cal = make_calendar(77, salt, -1);
    int               aligned;
    int               equipped;
    int               cm;
    int               fill;
    logic [7:0]       value;
    logic [31:0]      status;
    bit               overflow_seen;
    skew_offsets(late_port, SKEW_LIMIT);
    tx_offset[early_port] = 0;

    // the earliest phy keeps every block, so that its buffer fills fastest
    while (cal[early_port] != 20'hFFFFF) begin
      salt++;
      cal = make_calendar(77, salt, -1);
    end
    setup_common(1001, cal, 0.0);
    skew_phases(late_port);
    power_up(5000);
    events_clear();
    wait_blocks(8000, "skew at the limit");
    check_final("skew at the limit");
    group_read(aligned, equipped, cm, fill);
    $display("skew %0d: late port %0d, Cm %0d, fill %0d", SKEW_LIMIT, late_port, cm, fill);

    // marker gaps of 20 blocks in every frame, the latest phy's in the first round after its mark
    // and the others' just before their marks, so that the skew at the marks stays the same. a
    // core reset makes the group align again with the gaps running, and they stop two frames later
    for (int n = 0; n < 4; n++)
      frame_gap_at[n] = (n == late_port) ? 1 : 990;
    frame_gap_from = frame_latest() + 1;
    frame_gap_to   = frame_gap_from + 1000;
    wait_tx_frame(frame_gap_from + 1);
    restart_allowed = 1'b1;
    fork
      reset_pulse(1'b1, 4'b0000, 50.0);
      settings_after_reset();
    join
    wait_aligned(20000, aligned);
    if (aligned == 0)
      fail("no alignment at the limit with marker gaps");
    frame_gap_to = frame_latest() + 2;
    wait_tx_frame(frame_gap_to + 2);
    events_read(value);
    reg_read(REG_PHY_STATUS, status);
    $display("skew %0d with marker gaps: events %b, overflow %b", SKEW_LIMIT, value, status[19:16]);
    if (value[EV_SKEW] || value[EV_MISMATCH] || value[EV_REALIGN] || status[19:16] != 0)
      fail($sformatf("marker gaps at the limit: events %b, deskew overflow %b", value, status[19:16]));
    restart_allowed = 1'b0;
    wait_blocks(4000, "after the marker gaps");
    check_final("skew with marker gaps");

    // sixty blocks more on the late phy while aligned overflow the earliest phy's buffer, which is
    // flagged and makes the group realign. holding the other phys as long restores the skew
    events_clear();
    restart_allowed = 1'b1;
    tx_hold[late_port] = 15;
    overflow_seen = 1'b0;
    for (int i = 0; i < 30 && !overflow_seen; i++) begin
      core_cycles(100);
      reg_read(REG_PHY_STATUS, status);
      overflow_seen = status[16 + early_port];
    end
    events_read(value);
    $display("skew %0d while aligned: events %b, overflow seen %0d", SKEW_LIMIT + 60, value, overflow_seen);
    if (!overflow_seen || !value[EV_REALIGN])
      fail($sformatf("skew %0d while aligned: events %b, deskew overflow seen %0d", SKEW_LIMIT + 60, value,
                     overflow_seen));
    for (int n = 0; n < 4; n++)
      if (n != late_port)
        tx_hold[n] = 15;
    settle(3000, 1500, "skew restored");

    // four blocks more on the late phy: the next search raises skew_alarm, and the buffers never
    // overflow even if a later search aligns
    tx_hold[late_port] = 1;
    core_cycles(2000);
    restart_allowed = 1'b1;
    reset_pulse(1'b1, 4'b0000, 50.0);
    program_settings(32'hE4, 32'h03020100);
    core_cycles(25000);
    events_read(value);
    reg_read(REG_PHY_STATUS, status);
    $display("skew %0d: events %b, overflow %b, %0d restarts", SKEW_LIMIT + 4, value, status[19:16], restarts);
    if (!value[EV_SKEW])
      fail($sformatf("skew just above the limit raised no skew_alarm (events %b)", value));
    if (value[EV_REALIGN] || status[19:16] != 0)
      fail($sformatf("skew just above the limit overflowed: events %b, deskew overflow %b", value, status[19:16]));

    // 24 blocks more: skew_alarm, and no search ever aligns
    tx_hold[late_port] = 6;
    core_cycles(2000);
    reset_pulse(1'b1, 4'b0000, 50.0);
    program_settings(32'hE4, 32'h03020100);
    for (int i = 0; i < 50; i++) begin
      core_cycles(500);
      group_read(aligned, equipped, cm, fill);
      if (aligned != 0) begin
        fail($sformatf("skew %0d aligned", SKEW_LIMIT + 28));
        break;
      end
    end
    events_read(value);
    $display("skew %0d: events %b", SKEW_LIMIT + 28, value);
    if (!value[EV_SKEW])
      fail($sformatf("skew far above the limit raised no skew_alarm (events %b)", value));
    restart_allowed = 1'b0;
  endtask

  task automatic test_late_phy();
    logic [3:0][19:0] cal = '0;
    int               late_port = random_below(4);
    int               switch_frame;
    for (int n = 0; n < 4; n++)
      if (n != late_port)
        cal[n] = 20'hFFFFF;
    skew_offsets(late_port, SKEW_LIMIT);
    setup_common(1001, cal, 0.0);
    skew_phases(late_port);
    power_up(5000);
    events_clear();
    cm_expect(60, 60, 1);
    wait_frames(8);
    events_expect_quiet("late phy without slots");
    cal[late_port] = 20'h04081;
    switch_calendar(cal, switch_frame);
    wait_tx_frame(switch_frame);
    cm_expect(60, 63, 1 + AIM_CORRECTION);
    wait_frames(3);
    cm_expect(63, 63, 1);
    wait_frames(6);
    wait_blocks(3000, "late phy equipped");
    check_final("late phy");
  endtask

  task automatic poll_fill(input int frames, input string where);
    int target = frames_seen + frames;
    int aligned;
    int equipped;
    int cm;
    int fill;
    while (frames_seen < target) begin
      group_read(aligned, equipped, cm, fill);
      if (fill < FILL_TARGET - FILL_BAND || fill > FILL_TARGET + FILL_BAND)
        fail($sformatf("%s: fill %0d outside the band", where, fill));
      core_cycles(150);
    end
  endtask

  task automatic test_ppm();
    int salt = seed;
    for (int n = 0; n < 4; n++) begin
      tx_offset[n] = random_below(40);
      gap_phase[n] = 8192 - 3000 - n * 1500 - random_below(200);
    end
    gap_period = 8192;
    // a calendar whose list entry 72 is the third place of its slot position
    while (list_rank(make_calendar(77, salt, -1), 72) != 2)
      salt++;
    setup_common(2001, make_calendar(77, salt, -1), 100.0);
    power_up(4000);
    events_clear();
    cm_expect(77, 77, 1);
    poll_fill(12, "+100 ppm");
    events_expect_quiet("+100 ppm");
    set_rx_ppm(-100.0);
    poll_fill(12, "-100 ppm");
    check_final("ppm");
  endtask

  task automatic test_framer();
    logic [3:0][19:0] cal_low = make_calendar(9, seed, -1);
    logic [3:0][19:0] cal_high = make_calendar(40, seed + 1, -1);
    logic [7:0]  value;
    int          switch_frame;
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(241, cal_low, 0.0, cal_high);
    framer_length = 3690;
    power_up(1500);
    events_clear();
    cm_expect(9, 9, 1);
    wait_frames(2);
    check_final("low framer rate");

    // one request with a wrong position
    framer_corrupt_pos = 100;
    wait_frames(2);
    events_read(value);
    if (!value[EV_SEQUENCE])
      fail($sformatf("wrong odu_pos did not set the sequence error (events %b)", value));
    events_clear();

    // request gaps at a higher rate; the switch happens while the core is in reset
    cm_check_on = 1'b0;
    core_quiet  = 1'b1;
    quiet_edges = 0;
    stream_reset();
    rst_core_n  = 1'b0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    begin
      plan_t entry = plan[plan.size() - 1];
      entry.first_frame = frame_latest() + 1;
      entry.calendar    = 1'b1;
      plan.push_back(entry);
      wait_tx_frame(entry.first_frame + 1);
    end
    framer_length = 560;
    #5;
    rst_core_n = 1'b1;
    program_settings(32'hE4, 32'h03020100);
    wait_blocks(3000, "after framer change");
    events_clear();
    cm_expect(40, 40, 1);
    wait_frames(10);
    check_final("framer gaps");
  endtask

  task automatic resets_round(input string where);
    logic [3:0] single;
    for (int which = 1; which <= 5; which++) begin
      core_cycles(200 + random_below(300));
      #((random32() % 640) / 1000.0);
      restart_allowed = 1'b1;
      if (which == 5) begin
        fork
          reset_pulse(1'b1, 4'b0000, 41.0);
          settings_after_reset();
        join
      end else begin
        single = 4'b0001 << (which - 1);
        reset_pulse(1'b0, single, 41.0);
      end
      settle(2500, 1000, $sformatf("%s, reset %0d", where, which));
    end
  endtask

  task automatic test_resets();
    int change_frame;
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(241, make_calendar(50, seed, -1), 0.0);
    power_up(3000);
    events_clear();
    resets_round("after one spacing write");

    // a second transfer of the spacing setting, so that the toggle count is even
    change_spacing(261, change_frame);
    restart_allowed = 1'b1;
    reg_write(REG_SPACING, 32'd261);
    settle(2500, 1000, "spacing 261");
    resets_round("after two spacing writes");

    restart_allowed = 1'b1;
    fork
      reset_pulse(1'b1, 4'b1111, 41.0);
      settings_after_reset();
    join
    settle(2500, 1000, "all resets");
    check_final("resets");
  endtask

  task automatic replay_config_vectors();
    logic [39:0] vectors [0:255];
    logic [31:0] packet [$];
    logic [31:0] expected [$];
    bit          expected_last [$];
    int          handle = $fopen("tests/cases/config_vectors.hex", "r");
    int          compared = 0;
    if (handle == 0) begin
      $display("configuration vector replay skipped: tests/cases/config_vectors.hex absent");
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 256; i++)
      vectors[i] = '1;
    $readmemh("tests/cases/config_vectors.hex", vectors);
    for (int i = 0; i < 256; i++) begin
      if (vectors[i] === '1)
        continue;
      if (vectors[i][39:36] == 4'd1) begin
        expected.push_back(vectors[i][31:0]);
        expected_last.push_back(vectors[i][32]);
      end
    end
    fork
      begin
        for (int i = 0; i < 256; i++) begin
          if (vectors[i] === '1 || vectors[i][39:36] != 4'd0)
            continue;
          packet.push_back(vectors[i][31:0]);
          if (vectors[i][32]) begin
            cfg_send(packet);
            packet = {};
          end
        end
      end
      begin
        while (expected.size() > 0) begin
          logic [31:0] word;
          bit          last;
          while (reply_words.size() == 0)
            @(negedge clk_core);
          word = reply_words.pop_front();
          last = reply_last.pop_front();
          if (word !== expected[0] || last !== expected_last[0])
            fail($sformatf("configuration vector %0d: response %h last %b, expected %h last %b", compared,
                           word, last, expected[0], expected_last[0]));
          void'(expected.pop_front());
          void'(expected_last.pop_front());
          compared++;
        end
      end
    join
    $display("configuration vectors: %0d response words compared", compared);
  endtask

  task automatic test_config();
    logic [31:0] data [$];
    logic [31:0] value;
    logic [3:0][19:0] cal = make_calendar(30, seed, -1);
    logic [3:0][19:0] cal_b = make_calendar(45, seed + 7, -1);
    logic [7:0]  read_only [9] = '{REG_ID, REG_PHY_STATUS, REG_CRC_ERRORS, 8'h0A, 8'h0B, 8'h0C, 8'h0D,
                                   REG_CALENDAR_B_HIGH, REG_GROUP};
    int          frame;
    // first at the reset spacing, each first overhead block some 50 receive cycles in
    for (int n = 0; n < 4; n++)
      tx_offset[n] = 180 + random_below(40);
    setup_common(20461, cal, 0.0, cal_b);
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b0;
    streams_start(spacing_now);
    streams_on = 1'b1;
    clocks_on  = 1'b1;
    #50;
    for (int n = 0; n < 4; n++)
      if (n != 2)
        rst_rx_n[n] = 1'b1;
    rst_core_n = 1'b1;

    // phy 2 released just before the edge that samples its first overhead block, which the
    // unit must ignore, so that it locks one overhead later than the others
    frame = tx_frame[2] + 1;
    wait_overhead_next(2, frame);
    @(negedge clk_rx[2]);
    #0.2;
    rst_rx_n[2] = 1'b1;

    // reset values
    reg_check(REG_ID, 32'hBE11_0004);
    reg_check(REG_SPACING, 32'd20461);
    reg_check(REG_PHY_MAP, 32'h0000_00E4);
    reg_check(REG_PHY_NUMBER, 32'h0302_0100);
    reg_check(REG_FILL_TARGET, 32'd72);

    // lock after three overhead blocks, the one at the release not counted
    for (int k = 2; k <= 3; k++) begin
      while (tx_frame[2] < frame + k || (tx_frame[2] == frame + k && tx_position[2] < 4000))
        core_cycles(50);
      if (tx_frame[2] != frame + k)
        fail("lock after a receive reset: checked too late");
      reg_check(REG_PHY_STATUS, (k == 2) ? 32'h0000_000B : 32'h0000_000F, 32'h0000_00FF);
    end
    plan[0].spacing = 16'd241;
    spacing_now = 241;
    streams_start(spacing_now);
    replay_config_vectors();

    // write and read back
    reg_write(REG_FILL_TARGET, 32'd70);
    reg_check(REG_FILL_TARGET, 32'd70);
    reg_write(REG_FILL_TARGET, 32'd72);
    reg_write(REG_PHY_NUMBER, 32'hA5C3_5A3C);
    reg_check(REG_PHY_NUMBER, 32'hA5C3_5A3C);
    reg_write(REG_PHY_NUMBER, 32'h0302_0100);
    reg_write(REG_SPACING, 32'd242, 2);
    reg_write(REG_SPACING, 32'd61, 2);
    reg_check(REG_SPACING, 32'd20461);
    reg_write(REG_SPACING, 32'd40961, 2);
    reg_write(REG_SPACING, 32'd40941);
    reg_check(REG_SPACING, 32'd40941);
    reg_write(REG_SPACING, 32'h0001_0051);
    reg_check(REG_SPACING, 32'd81);

    // bits outside the fields
    reg_write(REG_FILL_TARGET, 32'hFFFF_FF48);
    reg_check(REG_FILL_TARGET, 32'h0000_0048);
    reg_write(REG_PHY_MAP, 32'hFFFF_FFE4);
    reg_check(REG_PHY_MAP, 32'h0000_00E4);

    // read-only registers
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF, 2);
    reg_check(REG_ID, 32'hBE11_0004);

    // undefined addresses and ranges
    tag = (tag + 1) % 256;
    cfg_packet('{header(2, tag, 8'h05, 1)}, 2, data);
    cfg_packet('{header(2, tag, 8'h0F, 1)}, 2, data);
    cfg_packet('{header(2, tag, 8'h12, 1)}, 2, data);
    cfg_packet('{header(2, tag, 8'hFF, 1)}, 2, data);
    cfg_packet('{header(2, tag, 8'h00, 6)}, 2, data);
    cfg_packet('{header(1, tag, 8'h03, 3), 32'h1, 32'h2, 32'h3}, 2, data);
    cfg_packet('{header(1, tag, 8'h04, 5), 32'd10, 32'h0, 32'h0, 32'h0, 32'h0}, 2, data);
    reg_check(REG_FILL_TARGET, 32'd72);
    reg_check(REG_PHY_NUMBER, 32'h0302_0100);

    // unknown opcodes
    cfg_packet('{header(0, tag, 8'h00, 1)}, 1, data);
    cfg_packet('{header(3, tag, 8'h01, 1)}, 1, data);
    cfg_packet('{header(15, tag, 8'h01, 2), 32'h5, 32'h6}, 1, data);

    // length errors
    cfg_packet('{header(1, tag, 8'h03, 2), 32'h0302_0100}, 3, data);
    cfg_packet('{header(1, tag, 8'h04, 1), 32'd51, 32'd52}, 3, data);
    cfg_packet('{header(1, tag, 8'h04, 1)}, 3, data);
    cfg_packet('{header(2, tag, 8'h04, 1), 32'h0}, 3, data);
    cfg_packet('{header(2, tag, 8'h04, 0)}, 3, data);
    cfg_packet('{header(1, tag, 8'h04, 0), 32'h0}, 3, data);
    reg_check(REG_FILL_TARGET, 32'd72);

    // multi-register access
    cfg_packet('{header(1, tag, 8'h02, 3), 32'h1B, 32'h0001_0203, 32'd72}, 0, data);
    cfg_packet('{header(2, tag, 8'h00, 5)}, 0, data);
    if (data.size() == 5 && (data[0] !== 32'hBE11_0004 || data[1] !== 32'd81 || data[2][7:0] !== 8'h1B ||
                             data[3] !== 32'h0001_0203 || data[4][7:0] !== 8'd72))
      fail($sformatf("read of 0x00..0x04: %h %h %h %h %h", data[0], data[1], data[2], data[3], data[4]));
    cfg_packet('{header(1, tag, 8'h02, 2), 32'hE4, 32'h0302_0100}, 0, data);

    // back to back, with the response stream held back
    out_backpressure = 1'b1;
    begin
      logic [31:0] words [$];
      logic [31:0] reply [$];
      for (int i = 0; i < 8; i++)
        words.push_back(header(2, 8'h40 + i, REG_ID, 1));
      fork
        cfg_send(words, 1);
        for (int i = 0; i < 8; i++) begin
          cfg_reply(reply);
          if (reply.size() != 2 || reply[0] !== {4'hA, 4'h0, 8'(8'h40 + i), 8'h00, 8'h01} || reply[1] !== 32'hBE11_0004)
            fail($sformatf("back-to-back read %0d answered %p", i, reply));
        end
      join
    end

    // status of a running group
    reg_write(REG_SPACING, 32'(spacing_now));
    framer_on = 1'b1;
    wait_blocks(1000, "config traffic");
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_F0FF);
    crc_errors_hold(32'h0, 6);
    for (int n = 0; n < 4; n++)
      reg_check(8'(REG_CALENDAR0 + n), {cal_b[n][11:0], cal[n]});
    reg_check(REG_CALENDAR_B_HIGH, {cal_b[3][19:12], cal_b[2][19:12], cal_b[1][19:12], cal_b[0][19:12]});
    reg_check(REG_GROUP, {7'h0, 8'h0, 9'h0, 7'(equipped_count(cal)), 1'b1}, 32'h0000_00FF);

    // phy number mismatch for every place and port, a wrong number on each place in turn,
    // every bit of the numbers both ways
    restart_allowed = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      logic [7:0] base [4] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3};
      for (int n = 0; n < 4; n++)
        phy_number_sent[n] = phase ? ~base[n] : base[n];
      for (int shift = 0; shift < 4; shift++) begin
        logic [7:0]  map;
        logic [31:0] numbers;
        for (int k = 0; k < 4; k++) begin
          map[2*k +: 2]     = 2'((k + shift) % 4);
          numbers[8*k +: 8] = phy_number_sent[(k + shift) % 4];
        end
        set_phy_map(map);
        reg_write(REG_PHY_MAP, 32'(map));
        reg_write(REG_PHY_NUMBER, numbers);
        core_cycles((shift == 0) ? 800 : 100);
        events_clear();
        reg_check(REG_PHY_STATUS, 32'h0000_000F, 32'h0000_F00F);
        reg_check(REG_EVENTS, 32'h00, 32'h80);
        for (int place = 0; place < 4; place++) begin
          reg_write(REG_PHY_NUMBER, numbers ^ (32'h1 << (8 * place + (3 * place + phase + shift) % 8)));
          core_cycles(100);
          reg_check(REG_PHY_STATUS, 32'h0000_000F | (32'h1000 << ((place + shift) % 4)), 32'h0000_F00F);
        end
        reg_check(REG_EVENTS, 32'h80, 32'h80);
      end
    end
    for (int n = 0; n < 4; n++)
      phy_number_sent[n] = 8'(n);
    set_phy_map(8'hE4);
    reg_write(REG_PHY_MAP, 32'hE4);
    reg_write(REG_PHY_NUMBER, 32'h0302_0100);
    settle(1000, 1000, "phy map restored");
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h0000_F0FF);
    reg_check(REG_EVENTS, 32'h00, 32'hBF);
    out_backpressure = 1'b0;
    check_final("config");
  endtask

  // frame start requests as the block samples them
  realtime frame_request_time = -1.0;

  always @(posedge clk_core)
    if (odu_req === 1'b1 && odu_pos == 9'd0)
      frame_request_time = $realtime;

  // a write whose last word goes out at the falling edge after rising edge c takes effect at rising
  // edge c + WRITE_TAKEN_CYCLES. This is the config unit's pipeline, which the interface leaves open,
  // so it only names the placement; the precondition is checked from register reads
  localparam int WRITE_TAKEN_CYCLES = 5;

  // phy_map and the matching phy_number in one packet. The last word waits at the pins for the
  // framer's next position-384 request, so that the new map is taken WRITE_TAKEN_CYCLES + delay
  // cycles after the block samples that request
  task automatic map_write_at_prepare(input logic [7:0] map, input int delay, output realtime request_time);
    logic [31:0] numbers;
    logic [31:0] words [3];
    logic [31:0] reply [$];
    for (int k = 0; k < 4; k++)
      numbers[8*k +: 8] = phy_number_sent[map[2*k +: 2]];
    tag = (tag + 1) % 256;
    words[0] = header(1, tag, REG_PHY_MAP, 2);
    words[1] = 32'(map);
    words[2] = numbers;
    @(negedge clk_core);
    for (int i = 0; i < 2; i++) begin
      cfg_in_data  = words[i];
      cfg_in_last  = 1'b0;
      cfg_in_valid = 1'b1;
      while (cfg_in_ready !== 1'b1)
        @(negedge clk_core);
      @(negedge clk_core);
    end
    cfg_in_valid = 1'b0;

    do
      @(posedge clk_core);
    while (!(odu_req === 1'b1 && odu_pos == 9'd384));
    request_time = $realtime;
    repeat (delay + 1)
      @(negedge clk_core);
    cfg_in_data  = words[2];
    cfg_in_last  = 1'b1;
    cfg_in_valid = 1'b1;
    if (cfg_in_ready !== 1'b1)
      fail("map write: cfg_in_ready low for the last word");
    @(negedge clk_core);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_in_data  = 32'(random32());
    cfg_reply(reply);
    if (reply.size() != 1 || reply[0] !== {4'h9, 4'h0, 8'(tag), REG_PHY_MAP, 8'd2})
      fail($sformatf("map write answered %p", reply));
    set_phy_map(map);
  endtask

  // core reset on a new calendar, in both calendars, which the PHYs send from the reset on
  task automatic reset_on_calendar(input logic [3:0][19:0] cal);
    plan_t entry = plan[plan.size() - 1];
    restart_allowed = 1'b1;
    core_quiet  = 1'b1;
    quiet_edges = 0;
    rst_core_n  = 1'b0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    entry.first_frame = frame_latest() + 1;
    entry.cal_a = cal;
    entry.cal_b = cal;
    entry.request = '0;
    plan.push_back(entry);
    wait_tx_frame(entry.first_frame + 4);
    rst_core_n = 1'b1;
    set_phy_map(8'hE4);
    settings_after_reset();
  endtask

  // the framer is held through a core reset and let go so that, ten frames on, the overheads of one
  // frame reach the ports around its position-384 request. A new map taken just after that request
  // realigns the group inside the arithmetic for the next commit, and the reader aligns again on
  // those overheads' marks before the arithmetic ends
  task automatic realign_case(input int slots, input int delay, input logic [7:0] map, input int salt);
    localparam int FRAMES = 10;
    localparam int LEAD = 2;
    logic [3:0][19:0] cal = make_calendar(slots, seed + salt, -1);
    int          rate = cm_rate(slots);
    int          target_frame = -1;
    realtime     release_time;
    realtime     predicted;
    realtime     request_time;
    realtime     limit;
    realtime     unaligned_at = -1.0;
    realtime     aligned_by = -1.0;
    realtime     frame_at;
    realtime     first_mark;
    realtime     last_mark;
    int          aligned;
    int          equipped;
    int          cm;
    int          fill;
    int          fill_reads = 0;
    int          fill_high = 0;
    int          frames;
    int          sent [5];
    int          words_from;
    longint      blocks_from;
    int          first_blocks;
    int          floor_blocks;
    logic [7:0]  value;
    string       reads_note;
    string       where = $sformatf("realign E %0d write at c+%0d", slots, WRITE_TAKEN_CYCLES + delay);

    // core reset on the new calendar with the framer held
    framer_paused = 1'b1;
    reset_on_calendar(cal);

    // framer release, from the earliest port's overhead of the frame chosen. The framer asks for
    // position 384 between 384 and 386 cycles into its frame, so the request is predicted at 385 and
    // that overhead comes LEAD cycles before it
    core_cycles(20);
    for (int frame = frame_latest() + 1; target_frame < 0 && frame < frame_latest() + 30; frame++) begin
      realtime mark = -1.0;
      for (int n = 0; n < 4; n++) begin
        realtime port_time = overhead_port_time(n, frame);
        if (port_time >= 0.0 && (mark < 0.0 || port_time < mark))
          mark = port_time;
      end
      release_time = mark + (LEAD - 0.5 - FULL_FRAME * FRAMES - 385) * core_period;
      if (mark >= 0.0 && release_time > $realtime + 4 * core_period)
        target_frame = frame;
    end
    if (target_frame < 0) begin
      fail($sformatf("%s: no overhead found for the framer's release", where));
      return;
    end
    while ($realtime < release_time - core_period / 2.0)
      @(negedge clk_core);
    framer_paused = 1'b0;
    predicted = $realtime + (FULL_FRAME * FRAMES + 385.5) * core_period;

    // group delivering, then the write
    while ($realtime < predicted - 700 * core_period)
      @(negedge clk_core);
    if (!stream_locked || good_run < 500 || cm_frame == 0)
      fail($sformatf("%s: group not delivering before the write (Cm %0d, %0d blocks in order)", where, cm_frame,
                     good_run));
    events_clear();
    while ($realtime < predicted - 40 * core_period)
      @(negedge clk_core);
    frames = frames_seen;
    map_write_at_prepare(map, delay, request_time);
    if (request_time < predicted - 4 * core_period || request_time > predicted + 4 * core_period)
      fail($sformatf("%s: position-384 request at %0.1f cycles from its prediction", where,
                     (request_time - predicted) / core_period));

    // realignment and alignment again, both seen in reads answered before the arithmetic ends
    limit = request_time + 120 * core_period;
    while (aligned_by < 0.0 && $realtime < limit) begin
      group_read(aligned, equipped, cm, fill);
      if (aligned == 0 && unaligned_at < 0.0)
        unaligned_at = $realtime;
      else if (aligned == 1 && unaligned_at >= 0.0)
        aligned_by = $realtime;
    end
    first_mark = -1.0;
    last_mark = -1.0;
    for (int n = 0; n < 4; n++)
      if (frame_mark_seen[n][target_frame % 16] == target_frame) begin
        realtime mark = frame_mark_time[n][target_frame % 16];
        if (first_mark < 0.0 || mark < first_mark)
          first_mark = mark;
        if (mark > last_mark)
          last_mark = mark;
      end
    reads_note = $sformatf("unaligned read by %s, aligned read by %s",
                           (unaligned_at < 0.0) ? "none" : $sformatf("%0.1f", (unaligned_at - request_time) / core_period),
                           (aligned_by < 0.0) ? "none" : $sformatf("%0.1f", (aligned_by - request_time) / core_period));
    if (unaligned_at < 0.0 || aligned_by < 0.0 || aligned_by > request_time + 58 * core_period)
      fail($sformatf("%s: precondition not met, group not seen to realign and align again within 58 cycles of the position-384 request (%s)",
                     where, reads_note));

    // no release in the frame after the realignment, so the elastic buffer stays empty. Only reads
    // answered before the next frame start request count
    while (frames_seen < frames + 1)
      @(negedge clk_core);
    sent[0] = cm_next;
    frame_at = frame_request_time;
    while (frames_seen < frames + 2) begin
      group_read(aligned, equipped, cm, fill);
      if (frame_request_time == frame_at) begin
        fill_reads++;
        if (fill > fill_high)
          fill_high = fill;
      end
    end
    sent[1] = cm_next;

    // data from the first frame with Cm_ff. The gearbox keeps up to 255 bits of the run before the
    // realignment, which lead its first word, so the checker may restart within two words
    while (frames_seen < frames + 3)
      @(negedge clk_core);
    sent[2] = cm_next;
    blocks_from = blocks_checked;
    words_from = data_words;
    while (data_words < words_from + 2 && frames_seen < frames + 4)
      @(negedge clk_core);
    restart_allowed = 1'b0;
    while (frames_seen < frames + 4)
      @(negedge clk_core);
    first_blocks = stream_locked ? int'((good_run < blocks_checked - blocks_from) ? good_run :
                                       blocks_checked - blocks_from) : 0;
    sent[3] = cm_next;
    while (frames_seen < frames + 5)
      @(negedge clk_core);
    sent[4] = cm_next;
    events_read(value);

    $display("%s: map %h; overheads at the ports from %0.1f to %0.1f, %s cycles from the position-384 request; Cm sent %0d %0d %0d %0d %0d (Cm_ff %0d); fill in the frame after the realignment up to %0d in %0d reads; %0d blocks in order in the first data frame; events %b",
             where, map, (first_mark - request_time) / core_period, (last_mark - request_time) / core_period, reads_note,
             sent[0], sent[1], sent[2], sent[3], sent[4], (FULL_FRAME * slots * 33) / 2560, fill_high, fill_reads,
             first_blocks, value);
    if (sent[0] != 0)
      fail($sformatf("%s: Cm %0d committed at the first frame start after the realignment, expected 0", where, sent[0]));
    if (fill_reads == 0 || fill_high != 0)
      fail($sformatf("%s: elastic buffer fill up to %0d in %0d reads of the frame after the realignment, expected no release",
                     where, fill_high, fill_reads));
    if (sent[1] != (FULL_FRAME * slots * 33) / 2560)
      fail($sformatf("%s: Cm %0d committed after the first whole frame aligned, expected Cm_ff %0d", where, sent[1],
                     (FULL_FRAME * slots * 33) / 2560));
    for (int i = 2; i < 5; i++)
      if (sent[i] < rate - 1 || sent[i] > rate + 2)
        fail($sformatf("%s: Cm %0d committed %0d frames after the realignment, outside %0d..%0d", where, sent[i], i + 1,
                       rate - 1, rate + 2));
    floor_blocks = (sent[1] * 256 - 255) / 66 - 1;
    if (first_blocks < floor_blocks)
      fail($sformatf("%s: %0d blocks in order in the first data frame (Cm %0d), expected %0d or more", where,
                     first_blocks, sent[1], floor_blocks));
    if (value[EV_UNDERFLOW] || value[EV_OVERFLOW] || !value[EV_REALIGN])
      fail($sformatf("%s: events %b, expected the realignment without an elastic buffer error", where, value));
  endtask

  task automatic test_realign_commit();
    int          slots [8] = '{10, 40, 17, 33, 24, 29, 14, 37};
    logic [7:0]  maps [8] = '{8'h1B, 8'h4E, 8'h93, 8'hD8, 8'h39, 8'h8D, 8'h72, 8'hB1};
    int          late = random_below(4);
    int          early = (late + 1 + random_below(3)) % 4;
    // the latest phy 8 blocks and 2.4 ns behind the earliest, about 12 core periods at the ports
    for (int n = 0; n < 4; n++)
      tx_offset[n] = (n == late) ? 8 : (n == early) ? 0 : random_below(9);
    setup_common(481, make_calendar(slots[0], seed, -1), 0.0);
    rx_phase[early] = 0.3;
    rx_phase[late]  = 2.7;
    power_up(2000);
    foreach (slots[i])
      realign_case(slots[i], i % 4, maps[i], i);
  endtask

  // deskew overflow flags as the core sees them, for the runs built with the probes
  logic [3:0] overflow_flags = '0;

`ifdef BENCH_PROBES
  always @(posedge clk_core)
    if (rst_core_n)
      overflow_flags |= dut.deskew_overflow_seen;
`endif

  // the framer stops for 3,000 cycles, so the reader holds at the high mark and the fully equipped
  // port's deskew buffer overflows. phy_status is read every 30 cycles until 3,000 cycles after the
  // framer goes on, with group_status between, and a core reset ends the case
  task automatic overflow_case(input int slots, input int full_port, input int salt);
    localparam int PAUSE = 3000;
    logic [3:0][19:0] cal = make_calendar(slots - 20, seed + salt, full_port);
    string       where = $sformatf("overflow E %0d, phy %0d full", slots, full_port);
    realtime     start;
    realtime     next;
    int          first_set [4] = '{-1, -1, -1, -1};
    int          cleared [4] = '{-1, -1, -1, -1};
    int          reads = 0;
    int          unaligned = -1;
    int          aligned_again = -1;
    int          aligned;
    int          equipped;
    int          cm;
    int          fill;
    logic [31:0] status;
    logic [7:0]  value;
    logic [3:0]  read_set = '0;
    int          fill_high = 0;
    cal[full_port] = 20'hFFFFF;
    reset_on_calendar(cal);
    settle(3000, 1000, where);
    events_clear();
    reg_read(REG_PHY_STATUS, status);
    if (status[19:16] != 0)
      fail($sformatf("%s: deskew overflow %b before the framer stops", where, status[19:16]));

    overflow_flags = '0;
    restart_allowed = 1'b1;
    restarts = 0;
    start = $realtime;
    fork
      begin
        framer_paused = 1'b1;
        core_cycles(PAUSE);
        framer_paused = 1'b0;
      end
      while ($realtime < start + 2 * PAUSE * core_period) begin
        int cycle;
        next = $realtime + 30 * core_period;
        reg_read(REG_PHY_STATUS, status);
        cycle = int'(($realtime - start) / core_period);
        reads++;
        for (int n = 0; n < 4; n++)
          if (status[16 + n] && first_set[n] < 0)
            first_set[n] = cycle;
          else if (!status[16 + n] && first_set[n] >= 0 && cleared[n] < 0)
            cleared[n] = cycle;
        read_set |= status[19:16];
        group_read(aligned, equipped, cm, fill);
        cycle = int'(($realtime - start) / core_period);
        if (read_set == 0 && fill > fill_high)
          fill_high = fill;
        if (aligned == 0 && read_set != 0 && unaligned < 0)
          unaligned = cycle;
        else if (aligned == 1 && unaligned >= 0 && aligned_again < 0)
          aligned_again = cycle;
        while ($realtime < next)
          @(negedge clk_core);
      end
    join
    events_read(value);

    $display("%s: %0d reads of phy_status; overflow bits first read set at cycles %0d %0d %0d %0d of the stop (phys 0 to 3, -1 never), read clear again at %0d %0d %0d %0d; fill up to %0d before the overflow; group unaligned by %0d, aligned again by %0d; events %b",
             where, reads, first_set[0], first_set[1], first_set[2], first_set[3], cleared[0], cleared[1], cleared[2],
             cleared[3], fill_high, unaligned, aligned_again, value);
    if (first_set[full_port] < 0)
      fail($sformatf("%s: precondition not met, the full phy's deskew overflow was never read set", where));
    if (unaligned < 0 || aligned_again < 0 || !value[EV_REALIGN])
      fail($sformatf("%s: precondition not met, the group was not seen to realign and align again after the overflow (unaligned by %0d, aligned by %0d, events %b)",
                     where, unaligned, aligned_again, value));
    for (int n = 0; n < 4; n++)
      if (cleared[n] >= 0)
        fail($sformatf("%s: phy %0d deskew overflow read set at cycle %0d and clear at cycle %0d, before any core reset",
                       where, n, first_set[n], cleared[n]));
    if (PROBES_BUILT && read_set != overflow_flags)
      fail($sformatf("%s: deskew overflow read %b, flags seen by the core %b", where, read_set, overflow_flags));
    $display("%s: deskew overflow read set for phys %b%s", where, read_set,
             PROBES_BUILT ? $sformatf(", flags seen by the core %b", overflow_flags) : "");

    // cleared by a core reset
    fork
      reset_pulse(1'b1, 4'b0000, 41.0);
      settings_after_reset();
    join
    reg_read(REG_PHY_STATUS, status);
    if (status[19:16] != 0)
      fail($sformatf("%s: deskew overflow %b after a core reset", where, status[19:16]));
  endtask

  task automatic test_overflow_held();
    int slots [3] = '{20, 48, 77};
    int full_port = random_below(4);
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(1001, make_calendar(20, seed, -1), 0.0);
    power_up(0);
    foreach (slots[i])
      overflow_case(slots[i], (full_port + i) % 4, i);
    settle(3000, 1000, "after the last overflow");
  endtask

  task automatic start_check(input string where);
    int aligned;
    int equipped;
    int cm;
    int fill;
    int first = data_frames;
    while (data_frames == first)
      group_read(aligned, equipped, cm, fill);
    group_read(aligned, equipped, cm, fill);
    $display("%s: fill %0d at the first data frame", where, fill);
    if (fill < FILL_TARGET - FILL_BAND || fill > FILL_TARGET + FILL_BAND)
      fail($sformatf("%s: fill %0d at the first data frame, outside the band", where, fill));
    poll_fill(4, where);
  endtask

  task automatic test_start();
    int         late_port = random_below(4);
    int         rank [4];
    logic [7:0] value;
    logic [31:0] status;
    skew_offsets(late_port, SKEW_LIMIT);
    for (int n = 0; n < 4; n++) begin
      rank[n] = 0;
      for (int m = 0; m < 4; m++)
        if (tx_offset[m] < tx_offset[n] || (tx_offset[m] == tx_offset[n] && m < n))
          rank[n]++;
    end
    // the earliest phy takes its gap first, so the gaps never add to the largest skew
    for (int n = 0; n < 4; n++)
      gap_phase[n] = 4096 - 1200 - 40 * rank[n];
    gap_period = 4096;
    setup_common(1001, make_calendar(77, seed, -1), 0.0);
    skew_phases(late_port);
    power_up(0);
    start_check("power-up");
    wait_blocks(3000, "after power-up");
    events_read(value);
    reg_read(REG_PHY_STATUS, status);
    if (value[EV_OVERFLOW] || value[EV_UNDERFLOW] || status[19:16] != 0)
      fail($sformatf("power-up: events %b, deskew overflow %b", value, status[19:16]));

    restart_allowed = 1'b1;
    fork
      reset_pulse(1'b1, 4'b0000, 41.0);
      settings_after_reset();
    join
    start_check("core reset");
    wait_blocks(3000, "after core reset");
    events_read(value);
    reg_read(REG_PHY_STATUS, status);
    if (value[EV_OVERFLOW] || value[EV_UNDERFLOW] || status[19:16] != 0)
      fail($sformatf("core reset: events %b, deskew overflow %b", value, status[19:16]));
    restart_allowed = 1'b0;
  endtask

  task automatic test_marks();
    int         order [4];
    logic [7:0] value;
    int         first;
    int         last;
    int         frame;
    for (int n = 0; n < 4; n++)
      order[n] = n;
    for (int n = 3; n > 0; n--) begin
      int m = random_below(n + 1);
      int t = order[n];
      order[n] = order[m];
      order[m] = t;
    end
    for (int n = 0; n < 4; n++)
      tx_offset[order[n]] = 100 * n;
    first = order[0];
    last  = order[3];
    setup_common(1001, make_calendar(60, seed, -1), 0.0);
    power_up(4000);
    events_clear();

    // every receive reset released between the earliest and the latest overhead block
    frame = tx_frame[first] + 1;
    while (tx_frame[first] < frame)
      @(negedge clk_core);
    restart_allowed = 1'b1;
    reset_pulse(1'b0, 4'b1111, 96.0);
    settle(3000, 2000, "released between overhead blocks");
    events_read(value);

    // only the earliest phy reset, released just after its overhead block
    frame = tx_frame[first] + 1;
    restart_allowed = 1'b1;
    rst_rx_n[first] = 1'b0;
    while (tx_frame[first] < frame)
      @(negedge clk_core);
    core_cycles(4);
    rst_rx_n[first] = 1'b1;
    settle(3000, 2000, "earliest phy released after its overhead");

    // only the latest phy reset, released just before its overhead block
    frame = tx_frame[last] + 1;
    restart_allowed = 1'b1;
    rst_rx_n[last] = 1'b0;
    core_cycles(70);
    while (tx_position[last] < 990)
      @(negedge clk_core);
    rst_rx_n[last] = 1'b1;
    settle(3000, 2000, "latest phy released before its overhead");
    wait_blocks(3000, "marks");
    check_final("marks");
  endtask

  // short overhead spacings

  // every reset asserted and the streams started again at `spacing` on calendar `cal`, with a framer
  // frame of `length` cycles. the core leaves reset and the spacing is programmed, then port `early`
  // leaves its receive reset `lead` overhead frames before the others
  task automatic short_start(input int spacing, input logic [3:0][19:0] cal, input int length, input int early,
                             input int lead);
    plan_t entry;
    core_quiet  = 1'b1;
    quiet_edges = 0;
    rst_core_n  = 1'b0;
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    entry.cal_a       = cal;
    entry.cal_b       = cal;
    entry.calendar    = 1'b0;
    entry.request     = '0;
    entry.spacing     = 16'(spacing);
    entry.first_frame = 0;
    plan.delete();
    plan.push_back(entry);
    spacing_now   = spacing;
    framer_length = length;
    streams_start(spacing);
    streams_on = 1'b1;
    clocks_on  = 1'b1;
    #50;
    rst_core_n = 1'b1;
    framer_on  = 1'b1;
    restart_allowed = 1'b1;
    program_settings(32'hE4, 32'h03020100);
    rst_rx_n[early] = 1'b1;
    repeat (lead * spacing / 4)
      @(posedge clk_rx[early]);
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b1;
  endtask

  // group skew at the ports in core periods, between the edges that sample the overheads of the next
  // frame, which must stay below `limit`
  task automatic short_skew(input string where, input real limit);
    int      frame = frame_latest() + 1;
    realtime seen [4];
    realtime first;
    realtime last;
    real     skew;
    fork
      begin wait_overhead_next(0, frame); seen[0] = $realtime; end
      begin wait_overhead_next(1, frame); seen[1] = $realtime; end
      begin wait_overhead_next(2, frame); seen[2] = $realtime; end
      begin wait_overhead_next(3, frame); seen[3] = $realtime; end
    join
    first = seen[0];
    last  = seen[0];
    for (int n = 1; n < 4; n++) begin
      if (seen[n] < first)
        first = seen[n];
      if (seen[n] > last)
        last = seen[n];
    end
    skew = (last - first) / core_period;
    $display("%s: group skew %0.2f core periods", where, skew);
    if (skew >= limit)
      fail($sformatf("%s: group skew %0.2f core periods, not below %0.1f", where, skew, limit));
  endtask

  task automatic short_ready(input int frames, input string where);
    logic [31:0] status;
    realtime     limit = $realtime + frames * spacing_now * core_period;
    do
      reg_read(REG_PHY_STATUS, status);
    while (status[7:0] != 8'hFF && $realtime < limit);
    if (status[7:0] != 8'hFF)
      fail($sformatf("%s: phy_status %h after %0d overhead frames, not all locked and ready", where, status,
                     frames));
  endtask

  task automatic short_aligned(input int frames, input string where, output bit aligned);
    int          group_aligned;
    logic [31:0] group;
    logic [31:0] status;
    logic [7:0]  value;
    realtime     start = $realtime;
    wait_aligned(frames * spacing_now, group_aligned);
    aligned = group_aligned != 0;
    if (aligned) begin
      $display("%s: aligned %0.0f core periods after every phy was ready", where, ($realtime - start) / core_period);
      return;
    end
    reg_read(REG_GROUP, group);
    reg_read(REG_PHY_STATUS, status);
    events_read(value);
    fail($sformatf("%s: not aligned %0d overhead frames after every phy was ready: group_status %h, Cm %0d, phy_status %h, events %b",
                   where, frames, group, group[16:8], status, value));
  endtask

  // the gearbox remainder from before a realignment leads the first data word, so the checker may
  // find its place anew in the first two words of the first data frame. from the third word on every
  // block must follow in order without an event. the check stops at its first error, so that a step
  // that pairs the wrong frames does not flood the log
  task automatic short_data(input string where, input int blocks);
    int      first = data_frames;
    int      words;
    int      errors_before;
    longint  checked;
    realtime limit = $realtime + 20000.0;
    restart_allowed = 1'b1;
    restarts = 0;
    while (data_frames == first && $realtime < limit)
      @(negedge clk_core);
    words = data_words;
    while (data_words < words + 2 && $realtime < limit)
      @(negedge clk_core);
    restart_allowed = 1'b0;
    if (data_words < words + 2) begin
      fail($sformatf("%s: no data within 20 us", where));
      return;
    end
    events_clear();
    checked = blocks_checked;
    errors_before = errors;
    while (blocks_checked < checked + blocks && errors == errors_before && $realtime < limit)
      @(negedge clk_core);
    if (errors != errors_before) begin
      restart_allowed = 1'b1;
      restarts = 0;
      $display("%s: data check stopped at its first error", where);
      return;
    end
    if (blocks_checked < checked + blocks)
      fail($sformatf("%s: %0d of %0d blocks checked within 20 us", where, blocks_checked - checked, blocks));
    events_expect_quiet(where);
    $display("%s: %0d blocks checked after %0d restarts, Cm %0d", where, blocks_checked - checked, restarts,
             cm_frame);
  endtask

  // port 1 leaves its receive reset four frames before the others, so that its first mark could wait
  // for their marks of the frame with the same frame index four frames later
  task automatic short_lead(input int spacing, input real skew_limit, input string where);
    bit aligned;
    short_start(spacing, make_calendar(7, 0, -1), FULL_FRAME, 1, 4);
    short_ready(24, where);
    short_aligned(10, where, aligned);
    if (aligned)
      short_data(where, 400);
    short_skew(where, skew_limit);
  endtask

  task automatic test_short_spacing();
    bit          aligned;
    int          frame;
    bit          lost;
    logic [31:0] status;

    // equal clock phases, so that an offset of 4N blocks is a skew of 4N core periods
    set_rx_ppm(0.0);
    for (int n = 0; n < 4; n++)
      rx_phase[n] = 1.1;

    // one slot a port at 201 blocks
    tx_offset = '{0, 8, 20, 32};
    short_start(201, make_calendar(4, 0, -1), 477, 0, 0);
    short_ready(16, "201 blocks");
    short_aligned(10, "201 blocks", aligned);
    if (aligned)
      short_data("201 blocks", 400);
    short_skew("201 blocks", 40.0);

    // port 3 in receive reset for 30 frames
    // the reset starts at port 3's overhead of a frame of index 3, after which release 3.0's reader never
    // aligned again. a start 200 to 600 blocks later made it pair frames 16 apart instead
    frame = (tx_frame[3] + 5) / 4 * 4 + 3;
    restart_allowed = 1'b1;
    while (stream_index(3) < frame * 201)
      @(posedge clk_rx[3]);
    rst_rx_n[3] = 1'b0;
    while (stream_index(3) < (frame + 30) * 201)
      @(posedge clk_rx[3]);
    rst_rx_n[3] = 1'b1;
    short_ready(16, "port 3 reset for 30 frames");
    // the newest marks of one frame pair within two frames, so ten leave room for a lost search
    short_aligned(10, "port 3 reset for 30 frames", aligned);
    if (aligned)
      short_data("port 3 reset for 30 frames", 400);

    // three missing overheads of port 1 at 201 blocks
    tx_offset = '{0, 8, 20, 32};
    short_start(201, make_calendar(4, 0, -1), 1265, 0, 0);
    short_ready(16, "201 blocks, framer frame 1265");
    short_aligned(10, "201 blocks, framer frame 1265", aligned);
    if (aligned)
      short_data("201 blocks, framer frame 1265", 400);
    frame = (tx_frame[1] + 5) / 4 * 4;
    for (int i = 0; i < 3; i++)
      oh_removed[1][(frame + i) % 1024] = 1'b1;
    restart_allowed = 1'b1;
    lost = 1'b0;
    while (!lost && !overhead_sent(1, frame + 5)) begin
      reg_read(REG_PHY_STATUS, status);
      lost = !status[1];
      core_cycles(30);
    end
    if (!lost)
      fail("phy 1 still locked after three missing overhead blocks");
    wait_tx_frame(frame + 3);
    for (int i = 0; i < 3; i++)
      oh_removed[1][(frame + i) % 1024] = 1'b0;
    short_ready(16, "port 1 relocked");
    short_aligned(10, "port 1 relocked", aligned);
    if (aligned)
      short_data("port 1 relocked", 400);

    // port 1 four frames early at 81 and 101 blocks
    tx_offset = '{8, 8, 0, 4};
    short_lead(81, 20.0, "81 blocks, port 1 early");
    short_lead(101, 20.0, "101 blocks, port 1 early");

    // port 3 40 blocks behind, just under half the spacing
    tx_offset = '{0, 0, 0, 40};
    short_lead(81, 40.5, "81 blocks, port 3 late by 40");
  endtask

  // the largest group skew at the ports over four frames, each taken as short_skew takes it. four
  // frames put the overhead in every lane of its word at an odd spacing. each port follows its own
  // frames, because a late port's overhead can share a word time with the others' next one. the
  // first frame is two ahead, so that no port's word of it can go out before the wait starts
  task automatic short_skew_largest(output real largest);
    int      first = frame_latest() + 2;
    realtime seen [4][4];
    realtime earliest;
    realtime latest;
    fork
      for (int i = 0; i < 4; i++) begin wait_overhead_next(0, first + i); seen[0][i] = $realtime; end
      for (int i = 0; i < 4; i++) begin wait_overhead_next(1, first + i); seen[1][i] = $realtime; end
      for (int i = 0; i < 4; i++) begin wait_overhead_next(2, first + i); seen[2][i] = $realtime; end
      for (int i = 0; i < 4; i++) begin wait_overhead_next(3, first + i); seen[3][i] = $realtime; end
    join
    largest = 0.0;
    for (int i = 0; i < 4; i++) begin
      earliest = seen[0][i];
      latest   = seen[0][i];
      for (int n = 1; n < 4; n++) begin
        if (seen[n][i] < earliest)
          earliest = seen[n][i];
        if (seen[n][i] > latest)
          latest = seen[n][i];
      end
      if ((latest - earliest) / core_period > largest)
        largest = (latest - earliest) / core_period;
    end
  endtask

  // one port +skew_blocks behind the other three at +spacing, with its clock edge +skew_phase ns
  // before theirs, as +test=skew_point puts it. the group must align from power-up and again after a
  // receive reset of the fully equipped port
  task automatic test_short_skew();
    int               spacing = 81;
    int               blocks = -1;
    real              phase = 0.0;
    int               late;
    int               early;
    logic [3:0][19:0] cal;
    int               frame;
    int               start;
    int               held;
    string            where;
    bit               aligned;
    bit               all_aligned = 1'b1;
    bit               data_ok = 1'b1;
    int               errors_before;
    real              skew;
    real              largest = 0.0;
    string            alignment;
    string            data;
    logic [31:0]      status;
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("skew_blocks=%d", blocks));
    void'($value$plusargs("skew_phase=%f", phase));
    if (blocks < 0)
      blocks = spacing / 2 / 4 * 4;
    if (spacing < 81 || spacing > 20461 || spacing % 20 != 1 || phase <= -2.5 ||
        phase >= 2.5) begin
      fail($sformatf("short_skew: spacing %0d, skew %0d blocks, phase %0.2f ns out of range", spacing, blocks,
                     phase));
      return;
    end

    // the late port and the calendar follow the seed. E is 40, and the port after the late one
    // carries 20 of them
    late  = random_below(4);
    early = (late + 1) % 4;
    cal = make_calendar(20, seed, early);
    cal[early] = 20'hFFFFF;
    set_rx_ppm(0.0);
    for (int n = 0; n < 4; n++) begin
      tx_offset[n] = (n == late) ? blocks : 0;
      rx_phase[n]  = (n == late) ? 2.6 : 2.6 + phase;
    end
    $display("short_skew: port %0d late by %0d blocks, phase %0.2f ns, port %0d fully equipped, E %0d", late,
             blocks, phase, early, equipped_count(cal));

    // from power-up
    short_start(spacing, cal, FULL_FRAME, early, 0);
    where = "power-up";
    short_ready(16, where);
    short_aligned(10, where, aligned);
    all_aligned &= aligned;
    errors_before = errors;
    if (aligned)
      short_data(where, 400);
    data_ok &= aligned && errors == errors_before;
    reg_read(REG_PHY_STATUS, status);
    if (status[19:16] != 0)
      fail($sformatf("%s: deskew overflow seen, phy_status %h", where, status));
    short_skew_largest(skew);
    if (skew > largest)
      largest = skew;

    // receive reset of the fully equipped port for three to five frames, from a point in the frame
    // drawn from the seed
    held  = 3 + random_below(3);
    frame = tx_frame[early] + 2;
    start = frame * spacing + random_below(spacing);
    where = $sformatf("port %0d reset for %0d frames", early, held);
    restart_allowed = 1'b1;
    while (stream_index(early) < start)
      @(posedge clk_rx[early]);
    rst_rx_n[early] = 1'b0;
    while (stream_index(early) < start + held * spacing)
      @(posedge clk_rx[early]);
    rst_rx_n[early] = 1'b1;
    short_ready(16, where);
    short_aligned(10, where, aligned);
    all_aligned &= aligned;
    errors_before = errors;
    if (aligned)
      short_data(where, 400);
    data_ok &= aligned && errors == errors_before;
    reg_read(REG_PHY_STATUS, status);
    if (status[19:16] != 0)
      fail($sformatf("%s: deskew overflow seen, phy_status %h", where, status));
    short_skew_largest(skew);
    if (skew > largest)
      largest = skew;

    // words set apart from the display, because Verilator pads the shorter literal of a choice with
    // spaces to the width of the longer, and the line must parse
    alignment = "not aligned";
    if (all_aligned)
      alignment = "aligned";
    data = "data error";
    if (data_ok)
      data = "data ok";
    $display("short_skew: spacing %0d skew %0.2f core periods: %s, %s", spacing, largest, alignment, data);
  endtask

  // head marks at short spacings

  // the receive clocks run at `ppm` with their first edges `phases` ns after a common core clock edge,
  // so that a case meets the same clock phases whether it runs alone or after another test
  task automatic release_clocks(input real ppm, input real phases [4]);
    set_rx_ppm(ppm);
    rx_phase  = phases;
    clocks_on = 1'b1;
    rephase_time = 2.56 * $floor($realtime / 2.56) + 20.48;
    for (int n = 0; n < 4; n++)
      clock_rephase[n] = 1'b1;
    #(rephase_time + 10.0 - $realtime);
  endtask

  // the first frame of port n after its current one whose frame index is `index`
  function automatic int release_frame(input int n, input int index);
    int frame = tx_frame[n] + 1;
    return frame + (index - frame % 4 + 4) % 4;
  endfunction

  // waits for port n to send block `at` of `frame`
  task automatic release_wait(input int n, input int frame, input int at);
    while (tx_frame[n] < frame || (tx_frame[n] == frame && tx_position[n] < at))
      @(posedge clk_rx[n]);
  endtask

  // the group must align within two overhead frames of `start`, raise no skew_alarm, and deliver
  // checked data after its start sequence
  task automatic release_check(input string where, input realtime start,
                               input string reference = "every phy was ready");
    int          aligned;
    logic [31:0] group;
    logic [31:0] status;
    logic [7:0]  value;
    realtime     limit;
    wait_aligned(int'((start - $realtime) / core_period) + 2 * spacing_now, aligned);
    events_read(value);
    if (aligned != 0) begin
      $display("%s: aligned %0.0f core periods after %s", where, ($realtime - start) / core_period, reference);
    end else begin
      reg_read(REG_GROUP, group);
      reg_read(REG_PHY_STATUS, status);
      fail($sformatf("%s: not aligned two overhead frames after %s: group_status %h, Cm %0d, phy_status %h, events %b",
                     where, reference, group, group[16:8], status, value));
    end
    if (value[EV_SKEW])
      fail($sformatf("%s: skew_alarm raised, events %b", where, value));
    if (aligned == 0)
      return;

    // a frame whose Cm went out before the realignment carries zero words in its data positions, so
    // the data check waits for the frame of Cm 0 that follows every realignment
    limit = $realtime + 3 * framer_length * core_period;
    while (cm_frame != 0 && $realtime < limit)
      @(negedge clk_core);
    short_data(where, 400);
    reg_read(REG_PHY_STATUS, status);
    if (status[19:16] != 0)
      fail($sformatf("%s: deskew overflow seen, phy_status %h", where, status));
  endtask

  task automatic release_ready(input string where);
    short_ready(16, where);
    release_check(where, $realtime);
  endtask

  // the group skew must stay below half the spacing
  task automatic release_skew(input string where);
    real skew;
    short_skew_largest(skew);
    $display("%s: group skew %0.2f core periods", where, skew);
    if (skew >= spacing_now / 2.0)
      fail($sformatf("%s: group skew %0.2f core periods, not below half the spacing", where, skew));
  endtask

  // every reset asserted and the group brought up at `spacing` with E = `slots` and the given offsets
  // and clocks
  task automatic release_start(input int spacing, input int slots, input int length, input real ppm,
                               input int offsets [4], input real phases [4], input string where);
    release_clocks(ppm, phases);
    tx_offset = offsets;
    short_start(spacing, make_calendar(slots, 0, -1), length, 0, 0);
    release_ready(where);
  endtask

  // receive reset of port n for `frames` frames from block `at` of a frame with frame index `index`
  task automatic release_reset(input int n, input int index, input int at, input int frames, input string where);
    int frame = release_frame(n, index);
    events_clear();
    restart_allowed = 1'b1;
    release_wait(n, frame, at);
    rst_rx_n[n] = 1'b0;
    release_wait(n, frame + frames, at);
    rst_rx_n[n] = 1'b1;
    release_ready(where);
  endtask

  // phy_status still reads ready for a while after the spacing write, so the group counts as ready
  // again only once a port has been seen searching
  task automatic release_spacing(input int spacing, input int index, input int at, input string where);
    int          change_frame;
    logic [31:0] status;
    realtime     limit;
    events_clear();
    restart_allowed = 1'b1;
    release_wait(0, release_frame(0, index), at);
    change_spacing(spacing, change_frame);
    reg_write(REG_SPACING, 32'(spacing));
    limit = $realtime + 4 * spacing * core_period;
    do
      reg_read(REG_PHY_STATUS, status);
    while (status[7:0] == 8'hFF && $realtime < limit);
    if (status[7:0] == 8'hFF)
      fail($sformatf("%s: phy_status %h four frames after the spacing write", where, status));
    release_ready(where);
  endtask

  // the phys stay ready through a change of the phy map, so the two frames count from the write.
  // group_status still reads aligned until the realignment, which the events register shows first
  task automatic release_map(input logic [7:0] map, input int index, input int at, input string where);
    logic [31:0] numbers;
    logic [31:0] data [$];
    logic [7:0]  value;
    realtime     start;
    realtime     limit;
    for (int k = 0; k < 4; k++)
      numbers[8*k +: 8] = phy_number_sent[map[2*k +: 2]];
    events_clear();
    restart_allowed = 1'b1;
    release_wait(0, release_frame(0, index), at);
    start = $realtime;
    tag = (tag + 1) % 256;
    cfg_packet('{header(1, tag, REG_PHY_MAP, 2), 32'(map), numbers}, 0, data);
    set_phy_map(map);
    limit = start + spacing_now * core_period;
    do
      events_read(value);
    while (!value[EV_REALIGN] && $realtime < limit);
    if (!value[EV_REALIGN])
      fail($sformatf("%s: no realignment within an overhead frame of the map write, events %b", where, value));
    release_check(where, start, "the map write");
  endtask

  // every reset and write comes at a fixed block of a frame with a fixed frame index, so that the phys
  // come back ready at the same point of the others' wait whatever the seed. at 201 and 101 blocks the
  // earliest port then returns while the others hold heads two frames behind its first mark, and
  // release 3.1's reader, which kept such a head past its phy's next mark, never aligned again
  task automatic test_head_release();
    int  offsets [4];
    real phases [4];

    // port 0 early by 67 blocks at 201 blocks, rx clocks at -52 ppm
    offsets = '{0, 67, 68, 69};
    phases  = '{1.0, 1.5, 1.5, 1.5};
    release_start(201, 12, 477, -52.0, offsets, phases, "201 blocks, power-up");
    release_skew("201 blocks");
    release_reset(0, 0, 190, 3, "201 blocks, port 0 reset for 3 frames");
    release_reset(0, 0, 190, 8, "201 blocks, port 0 reset for 8 frames");
    release_reset(0, 0, 190, 5, "201 blocks, port 0 reset for 5 frames");
    release_reset(0, 0, 190, 6, "201 blocks, port 0 reset for 6 frames");

    // port 1 early by 28 blocks at 101 blocks
    offsets = '{28, 0, 29, 30};
    phases  = '{2.0, 1.0, 2.0, 2.0};
    release_start(101, 12, 477, -52.0, offsets, phases, "101 blocks, power-up");
    release_skew("101 blocks");
    release_reset(1, 1, 5, 4, "101 blocks, port 1 reset for 4 frames");
    release_reset(1, 1, 5, 7, "101 blocks, port 1 reset for 7 frames");
    release_reset(1, 1, 5, 3, "101 blocks, port 1 reset for 3 frames");
    release_reset(1, 1, 5, 6, "101 blocks, port 1 reset for 6 frames");

    // ports 2 and 3 early by 67 blocks at 201 blocks in turn, so that each port is once the earliest
    // port that returns to heads a frame behind its first mark
    offsets = '{67, 68, 0, 69};
    phases  = '{1.5, 1.5, 1.0, 1.5};
    release_start(201, 12, 477, -52.0, offsets, phases, "201 blocks, port 2 early, power-up");
    release_reset(2, 0, 190, 3, "201 blocks, port 2 reset for 3 frames");
    offsets = '{67, 68, 69, 0};
    phases  = '{1.5, 1.5, 1.5, 1.0};
    release_start(201, 12, 477, -52.0, offsets, phases, "201 blocks, port 3 early, power-up");
    release_reset(3, 0, 190, 3, "201 blocks, port 3 reset for 3 frames");

    // 401 to 101 blocks with a skew of 2 blocks
    offsets = '{0, 2, 1, 2};
    phases  = '{1.0, 1.5, 1.0, 1.0};
    release_start(401, 6, FULL_FRAME, 0.0, offsets, phases, "401 blocks, power-up");
    release_spacing(101, 0, 0, "401 to 101 blocks");
    release_skew("101 blocks after 401");

    // 81 blocks with a skew of 6 blocks, receive reset of the earliest port
    offsets = '{0, 6, 5, 6};
    release_start(81, 4, FULL_FRAME, 0.0, offsets, phases, "81 blocks, power-up");
    release_skew("81 blocks");
    release_reset(0, 0, 40, 4, "81 blocks, port 0 reset for 4 frames");

    // change of the phy map at 141 blocks with a skew of a third of the spacing
    offsets = '{0, 47, 20, 36};
    phases  = '{1.0, 1.0, 1.0, 1.0};
    release_start(141, 12, FULL_FRAME, 0.0, offsets, phases, "141 blocks, power-up");
    release_skew("141 blocks");
    release_map(8'h1B, 0, 100, "141 blocks, phy map 1B");
  endtask

  // overhead sampling times at the pcs ports, for the skew of the sweep
  realtime oh_sampled [4];
  real     port_skew = 0.0;
  int      skew_early = 0;
  int      skew_late = 0;

  // the group skew of each frame while a case records them: from the first to the last of the
  // four overheads of one frame, with the time of the last and whether the reader's group was ready
  // at every one of them. The marker gaps can put any phy first or last
  bit      mark_log_on = 1'b0;
  real     mark_log_skew [$];
  realtime mark_log_time [$];
  bit      mark_log_ready [$];
  int      mark_log_frame [$];
  realtime frame_mark_time [4][16];
  bit      frame_mark_ready [4][16];
  int      frame_mark_seen [4][16] = '{default: '{default: -1}};

  function automatic void frame_mark(input int n);
    int      frame = tx_frame[n];
    int      slot = frame % 16;
    realtime first;
    bit      ready = 1'b1;
    frame_mark_time[n][slot] = $realtime;
    frame_mark_ready[n][slot] = reader_group_ready();
    frame_mark_seen[n][slot] = frame;
    if (!mark_log_on)
      return;
    first = $realtime;
    for (int k = 0; k < 4; k++) begin
      if (frame_mark_seen[k][slot] != frame)
        return;
      if (frame_mark_time[k][slot] < first)
        first = frame_mark_time[k][slot];
      ready &= frame_mark_ready[k][slot];
    end
    mark_log_skew.push_back(($realtime - first) / core_period);
    mark_log_time.push_back($realtime);
    mark_log_ready.push_back(ready);
    mark_log_frame.push_back(frame);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : gen_oh_time
    always @(posedge clk_rx[n]) begin
      if (pcs_valid[n] === 1'b1)
        for (int k = 0; k < 4; k++)
          if (pcs_data[n][66*k +: 14] == {4'h5, 8'h4B, 2'b10}) begin
            oh_sampled[n] = $realtime;
            frame_mark(n);
            if (n == skew_late)
              port_skew = ($realtime - oh_sampled[skew_early]) / core_period;
          end
    end
  end

  // one point of the skew sweep: the late phy +skew_blocks behind the fully equipped earliest
  // phy, whose clock edge comes +skew_phase ns after the late phy's, with the marker gaps of
  // +test=skew from the start when +skew_gaps=1
  task automatic test_skew_point();
    int               blocks = SKEW_LIMIT;
    real              phase = 0.8;
    int               gaps = 0;
    int               salt = seed;
    logic [3:0][19:0] cal;
    int               aligned;
    int               equipped;
    int               cm;
    int               fill;
    logic [7:0]       value;
    logic [31:0]      status;
    void'($value$plusargs("skew_blocks=%d", blocks));
    void'($value$plusargs("skew_phase=%f", phase));
    void'($value$plusargs("skew_gaps=%d", gaps));
    skew_late  = random_below(4);
    skew_early = (skew_late + 1) % 4;
    skew_offsets(skew_late, blocks);
    tx_offset[skew_early] = 0;
    cal = make_calendar(77, salt, -1);
    while (cal[skew_early] != 20'hFFFFF) begin
      salt++;
      cal = make_calendar(77, salt, -1);
    end
    setup_common(1001, cal, 0.0);
    rx_phase[skew_late]  = 2.6;
    rx_phase[skew_early] = 2.6 + phase;
    if (gaps != 0) begin
      for (int n = 0; n < 4; n++)
        frame_gap_at[n] = (n == skew_late) ? 1 : 990;
      frame_gap_from = 65;
      frame_gap_to   = 1 << 30;
    end
    power_up(0);
    restart_allowed = 1'b1;
    restart_limit   = 1000;
    core_cycles(20000);
    events_read(value);
    reg_read(REG_PHY_STATUS, status);
    group_read(aligned, equipped, cm, fill);
    $display("skew point: blocks %0d phase %0.2f gaps %0d skew %0.2f aligned %0d events %b checked %0d", blocks,
             phase, gaps, port_skew, aligned, value, blocks_checked);
    restart_allowed = 1'b0;
  endtask

  // elastic buffer fill and events in every core cycle. the probe reads nets inside the block, so
  // it is built only where the run asks for it and the swept runs refuse to start without it
  int  probe_fill_low;
  int  probe_fill_high;
  int  probe_fill_bad;
  int  probe_overflows;
  int  probe_underflows;
  int  probe_deskew_overflows;
  realtime underflow_time [$];

`ifdef BENCH_PROBES
  localparam bit PROBES_BUILT = 1'b1;

  function automatic int probe_fill();
    return $isunknown(dut.eb_fill) ? -1 : int'(dut.eb_fill);
  endfunction

  always @(negedge clk_core)
    if (probe_on && rst_core_n) begin
      int fill = probe_fill();
      if (fill < 0 || fill > 128)
        probe_fill_bad++;
      else begin
        if (fill < probe_fill_low)
          probe_fill_low = fill;
        if (fill > probe_fill_high)
          probe_fill_high = fill;
      end
      if (dut.eb_overflow !== 1'b0)
        probe_overflows++;
      if (dut.eb_underflow !== 1'b0) begin
        probe_underflows++;
        underflow_time.push_back($realtime);
      end
      if (dut.deskew_overflow_seen !== '0)
        probe_deskew_overflows++;
    end
`else
  localparam bit PROBES_BUILT = 1'b0;

  function automatic int probe_fill();
    return -1;
  endfunction
`endif

  function automatic void probe_clear();
    probe_fill_low   = 1 << 20;
    probe_fill_high  = -1;
    probe_fill_bad   = 0;
    probe_overflows  = 0;
    probe_underflows = 0;
    probe_deskew_overflows = 0;
    underflow_time.delete();
    commit_time.delete();
    commit_cm.delete();
  endfunction

  // calendar switch sweep

  int switch_nodes [$];

  function automatic int slot_capacity(input int length);
    int slots = 0;
    while (slots < SLOT_CAP && length * (slots + 1) * 33 < FRAME_WORDS * 2560)
      slots++;
    return slots;
  endfunction

  // a closed walk over E = 0..capacity that takes every step size once upwards and once
  // downwards: first a zigzag inwards from 0, then a spiral outwards back to 0
  function automatic void build_walk(input int capacity);
    int node;
    switch_nodes.delete();
    switch_nodes.push_back(0);
    for (int i = 1; i <= capacity; i++)
      switch_nodes.push_back((i % 2 == 1) ? capacity - (i - 1) / 2 : i / 2);
    node = switch_nodes[capacity];
    for (int step = 1; step <= capacity; step++) begin
      node = ((capacity - step + 1) % 2 == 0) ? node + step : node - step;
      switch_nodes.push_back(node);
    end
  endfunction

  function automatic real overhead_wait(input int n, input int frame);
    int blocks = (frame - tx_frame[n]) * spacing_now - tx_position[n];
    return (blocks / 4.0) * 2.0 * rx_half[n] / core_period;
  endfunction

  // switching frame by its arrival phase in the odu frame
  function automatic int frame_at_phase(input int earliest, input int phase);
    int best = earliest;
    int best_distance = 1 << 30;
    for (int frame = earliest; frame < earliest + 48; frame++) begin
      real arrival = 0.0;
      int  at;
      int  distance;
      for (int n = 0; n < 4; n++)
        if (overhead_wait(n, frame) > arrival)
          arrival = overhead_wait(n, frame);
      at = (framer_cycle + int'(arrival)) % framer_length;
      distance = (at > phase) ? at - phase : phase - at;
      if (framer_length - distance < distance)
        distance = framer_length - distance;
      if (distance < best_distance) begin
        best = frame;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  task automatic group_aligned(output int aligned);
    int equipped;
    int cm;
    int fill;
    group_read(aligned, equipped, cm, fill);
  endtask

  // steady state
  task automatic steady_state(input int slots, input int frames, output bit reached);
    int limit = frames_seen + frames;
    int aligned = 0;
    reached = 1'b0;
    while (frames_seen < limit) begin
      core_cycles(framer_length / 4);
      if (slots == 0) begin
        group_aligned(aligned);
        reached = aligned == 1;
      end else begin
        int fill = probe_fill();
        reached = stream_locked && good_run >= 200 && cm_frame > 0 && fill >= FILL_TARGET - 6 &&
                  fill <= FILL_TARGET + 6;
      end
      if (reached)
        break;
    end
    if (reached)
      wait_frames(2);
  endtask

  // one switch of the sweep
  task automatic switch_case(input int step, input int late_port, input int salt, output bit passed);
    int          slots_from = switch_nodes[step - 1];
    int          slots_to = switch_nodes[step];
    int          phases [4];
    int          target;
    real         ppm = (random_below(2) == 1) ? 100.0 : -100.0;
    bit          gap_early = random_below(2) == 1;
    int          flip;
    int          phase;
    int          switch_frame;
    int          fill_start;
    int          settle_frames = (framer_length < 2000) ? 60 : 12;
    logic [7:0]  events;
    logic [31:0] status;
    string       reasons;
    string       line;
    bit          reached;
    bit          recentred;
    plan_t       now = plan[plan.size() - 1];
    plan_t       load = now;
    plan_t       turn;

    phases = '{framer_length / 8, 384 * framer_length / FRAME_WORDS - 12, 384 * framer_length / FRAME_WORDS + 24,
               framer_length - 24};
    target = phases[(step / 2) % 4];
    set_rx_ppm(ppm);
    events_clear();
    reg_read(REG_PHY_STATUS, status);
    case_open   = 1'b1;
    case_errors = 0;
    case_reason = "";
    restart_allowed = 1'b0;
    probe_clear();
    probe_on   = 1'b1;
    fill_start = probe_fill();

    // load, then flip
    load.first_frame = frame_latest() + 2;
    load.request     = '1;
    if (now.calendar)
      load.cal_a = make_calendar(slots_to, salt, -1);
    else
      load.cal_b = make_calendar(slots_to, salt, -1);
    plan.push_back(load);
    flip = frame_at_phase(load.first_frame + 6, target);
    turn = load;
    turn.first_frame = flip;
    turn.calendar    = !now.calendar;
    turn.request     = '0;
    plan.push_back(turn);
    // the other ports take the same gap just before their next mark, so that the skew stays
    for (int n = 0; n < 4; n++)
      frame_gap_at[n] = (n != late_port) ? spacing_now - 11 : gap_early ? 1 : spacing_now - 25;
    frame_gap_from = flip;
    frame_gap_to   = flip;

    // the switch reaches the ports when the last of them has sent its switching overhead
    for (int n = 0; n < 4; n++)
      while (!overhead_sent(n, flip))
        @(negedge clk_core);
    phase = framer_cycle;
    switch_frame = frames_seen + ((framer_cycle <= 6) ? 1 : 0);
    switch_rate = real'(framer_length * slots_to * 33) / 2560.0;
    switch_cm_low  = int'($floor(switch_rate)) - 1;
    switch_cm_high = int'($ceil(switch_rate)) + 1;
    if (switch_cm_low < 0)
      switch_cm_low = 0;
    if (switch_cm_high > FRAME_WORDS)
      switch_cm_high = FRAME_WORDS;
    switch_cm_worst   = 0.0;
    switch_cm_checked = 0;
    switch_cm_bad     = 0;
    switch_frame_index = switch_frame;
    switch_cm_from    = switch_frame + 1;
    switch_check_from = switch_frame + 2;

    // checked frames and recentring
    while (frames_seen < switch_frame + 5)
      @(negedge clk_core);
    recentred = slots_to == 0;
    for (int frame = 0; frame < settle_frames && !recentred; frame++) begin
      int fill = probe_fill();
      recentred = fill >= FILL_TARGET - 6 && fill <= FILL_TARGET + 6;
      if (!recentred)
        wait_frames(1);
    end
    for (int n = 0; n < 4; n++)
      frame_gap_at[n] = -1;
    events_read(events);
    reg_read(REG_PHY_STATUS, status);
    probe_on = 1'b0;
    switch_check_from = -1;

    // verdict
    reasons = "";
    if (probe_fill_bad > 0)
      reasons = {reasons, $sformatf(", fill outside 0..128 in %0d cycles", probe_fill_bad)};
    if (probe_overflows > 0 || events[EV_OVERFLOW])
      reasons = {reasons, $sformatf(", overflow %0d words", probe_overflows)};
    if (probe_underflows > 0 || events[EV_UNDERFLOW])
      reasons = {reasons, $sformatf(", underflow %0d words", probe_underflows)};
    if (events[EV_REALIGN])
      reasons = {reasons, ", realignment"};
    if (events[EV_MISMATCH] || events[EV_SKEW])
      reasons = {reasons, $sformatf(", events %b", events)};
    if (status[19:16] != 0 || probe_deskew_overflows > 0)
      reasons = {reasons, $sformatf(", deskew overflow in %0d cycles", probe_deskew_overflows)};
    if (switch_cm_bad > 0)
      reasons = {reasons, $sformatf(", Cm outside %0d..%0d in %0d of %0d frames", switch_cm_low, switch_cm_high,
                                    switch_cm_bad, switch_cm_checked)};
    if (switch_cm_checked < 4)
      reasons = {reasons, $sformatf(", Cm checked in %0d frames only", switch_cm_checked)};
    if (case_errors > 0)
      reasons = {reasons, $sformatf(", %0d data errors (%s)", case_errors, case_reason)};
    passed = reasons.len() == 0;
    line = $sformatf("fill %0d..%0d, Cm err %s%0.1f, Cm in range from s+%0d (phase %0d of %0d, gap %s, %s ppm, fill %0d at the start)",
                     probe_fill_low, probe_fill_high, (switch_cm_worst >= 0.0) ? "+" : "", switch_cm_worst,
                     switch_cm_from - switch_frame, phase, framer_length, gap_early ? "early" : "late",
                     (ppm > 0.0) ? "+100" : "-100", fill_start);
    if (!recentred)
      line = {line, $sformatf(", fill %0d after %0d frames, core reset", probe_fill(), settle_frames)};
    if (passed)
      $display("case L%0d %0d->%0d: PASS %s", framer_length, slots_from, slots_to, line);
    else
      $display("case L%0d %0d->%0d: FAIL %s; %s", framer_length, slots_from, slots_to,
               reasons.substr(2, reasons.len() - 1), line);

    // a failed case, or a fill left far from its target, is followed by a core reset, so that the
    // next case starts from a steady state
    if (!passed || !recentred) begin
      restart_allowed = 1'b1;
      fork
        reset_pulse(1'b1, 4'b0000, 41.0);
        settings_after_reset();
      join
    end
    steady_state(slots_to, settle_frames, reached);
    case_open = 1'b0;
    restart_allowed = 1'b0;
    if (!reached) begin
      logic [31:0] group;
      reg_read(REG_EVENTS, status);
      reg_read(REG_GROUP, group);
      events = status[7:0];
      reg_read(REG_PHY_STATUS, status);
      fail($sformatf("no steady state at %0d slots after the case %0d->%0d: events %b, group_status %h, phy_status %h, fill %0d",
                     slots_to, slots_from, slots_to, events, group, status, probe_fill()));
    end
  endtask

  task automatic test_calendar_switch();
    int length = FULL_FRAME;
    int first = 1;
    int count = 0;
    int capacity;
    int late_port = 0;
    int failed = 0;
    int ran = 0;
    int salt = seed;
    bit reached;
    void'($value$plusargs("frame=%d", length));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));
    if (!PROBES_BUILT) begin
      fail("the fill probe is not built in (BENCH_PROBES)");
      return;
    end
    framer_length = length;
    capacity = slot_capacity(length);
    build_walk(capacity);
    if (count <= 0 || first + count - 1 > 2 * capacity)
      count = 2 * capacity - first + 1;
    if (first < 1 || count < 1 || switch_nodes[2 * capacity] != 0) begin
      fail($sformatf("bad sweep range: first %0d count %0d of %0d steps", first, count, 2 * capacity));
      return;
    end
    $display("calendar switch: L%0d, capacity %0d slots, steps %0d to %0d of %0d", length, capacity, first,
             first + count - 1, 2 * capacity);

    for (int n = 0; n < 4; n++) begin
      tx_offset[n] = random_below(100);
      if (tx_offset[n] > tx_offset[late_port])
        late_port = n;
    end
    setup_common(1001, make_calendar(switch_nodes[first - 1], salt, -1), 100.0);
    power_up(0);
    restart_allowed = 1'b1;
    steady_state(switch_nodes[first - 1], (length < 2000) ? 60 : 12, reached);
    restart_allowed = 1'b0;
    if (!reached) begin
      fail($sformatf("no steady state at %0d slots after power-up", switch_nodes[first - 1]));
      return;
    end

    for (int step = first; step < first + count; step++) begin
      bit passed;
      switch_case(step, late_port, salt, passed);
      ran++;
      if (!passed)
        failed++;
      if (errors > 0)
        break;
    end
    $display("calendar switch L%0d: %0d cases, %0d passed, %0d failed", length, ran, ran - failed, failed);
    if (ran != count)
      fail($sformatf("%0d of %0d cases ran", ran, count));
  endtask

  // reset runs

  real   reset_length = 41.0;
  string bad_input = "";
  int    cases_run = 0;
  int    cases_failed = 0;

  function automatic void case_start();
    case_open   = 1'b1;
    case_errors = 0;
    case_reason = "";
  endfunction

  function automatic void case_end(input string name, input string detail);
    cases_run++;
    case_open = 1'b0;
    if (case_errors == 0) begin
      $display("case %s: PASS %s", name, detail);
    end else begin
      cases_failed++;
      $display("case %s: FAIL %0d errors, first: %s; %s", name, case_errors, case_reason, detail);
    end
  endfunction

  // the reset runs start from random register and macro contents, which a four-state run would
  // leave unknown
`ifdef BENCH_PROBES
  task automatic start_state_check();
    #0.01;
    if ($isunknown(dut.eb_fill) || $isunknown(dut.gen_phy[0].u_deskew_buffer.write_gray) ||
        $isunknown(dut.u_elastic_buffer.gen_bank[0].u_sram.u_macro.mem[5]))
      fail("the start state is unknown, not random");
    else
      $display("start state: elastic buffer fill %0d, write pointers of phy 0 %h, macro row 5 %h", dut.eb_fill,
               dut.gen_phy[0].u_deskew_buffer.write_gray, dut.u_elastic_buffer.gen_bank[0].u_sram.u_macro.mem[5]);
  endtask

  function automatic logic crossing_toggle(input string kind);
    case (kind)
      "settings": return dut.gen_phy[1].u_settings_sync.request;
      "status":   return dut.gen_phy[1].u_status_sync.request;
      default:    return ^dut.gen_phy[1].u_deskew_buffer.write_gray[0];
    endcase
  endfunction

  function automatic bit crossing_idle(input string kind);
    case (kind)
      "settings": return dut.gen_phy[1].u_settings_sync.acknowledge_sync == dut.gen_phy[1].u_settings_sync.request;
      "status":   return dut.gen_phy[1].u_status_sync.acknowledge_sync == dut.gen_phy[1].u_status_sync.request;
      default:    return 1'b1;
    endcase
  endfunction
`else
  task automatic start_state_check();
    fail("the start state probe is not built in (BENCH_PROBES)");
  endtask

  function automatic logic crossing_toggle(input string kind);
    return 1'b0;
  endfunction

  function automatic bit crossing_idle(input string kind);
    return 1'b1;
  endfunction
`endif

  // the pins start low, which gives the reset synchronizers no edge at time zero, so every reset
  // pin is taken high and low again to assert them at once as a level would
  task automatic reset_pins_fall();
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b1;
    #0.001;
    rst_core_n = 1'b0;
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b0;
  endtask

  function automatic void reset_options();
    int length_ns;
    if ($value$plusargs("rst_ns=%d", length_ns))
      reset_length = real'(length_ns);
    void'($value$plusargs("bad=%s", bad_input));
    if (bad_input != "")
      $display("bad input: %s", bad_input);
  endfunction

  task automatic core_reset(input logic [3:0] rx);
    fork
      reset_pulse(1'b1, rx, reset_length);
      settings_after_reset();
    join
  endtask

  // minimum reset length
  task automatic test_reset_min();
    string group = $sformatf("reset_min/s%0d", seed);
    reset_options();
    start_state_check();
    reset_pins_fall();
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(241, make_calendar(50, seed, -1), 0.0);

    case_start();
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b0;
    rst_core_n = 1'b0;
    streams_start(spacing_now);
    streams_on = 1'b1;
    clocks_on  = 1'b1;
    #(reset_length);
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++)
      rst_rx_n[n] = 1'b1;
    framer_on = 1'b1;
    restart_allowed = 1'b1;
    settings_after_reset();
    settle(2500, 1000, "power-up");
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_00FF);
    case_end({group, ":start"}, $sformatf("every reset %0.1f ns from a random start", reset_length));

    case_start();
    restart_allowed = 1'b1;
    core_reset(4'b0000);
    settle(2500, 1000, "core reset");
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_00FF);
    case_end({group, ":core"}, $sformatf("%0.1f ns", reset_length));

    for (int n = 0; n < 4; n++) begin
      case_start();
      core_cycles(200 + random_below(300));
      restart_allowed = 1'b1;
      reset_pulse(1'b0, 4'b0001 << n, reset_length);
      settle(2500, 1000, $sformatf("receive reset %0d", n));
      reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_00FF);
      case_end($sformatf("%s:rx%0d", group, n), $sformatf("%0.1f ns", reset_length));
    end

    case_start();
    restart_allowed = 1'b1;
    core_reset(4'b1111);
    settle(2500, 1000, "all resets");
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_00FF);
    case_end({group, ":all"}, $sformatf("%0.1f ns", reset_length));
    check_final("reset_min");
    $display("reset_min: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed, cases_failed);
  endtask

  // transfers on phy 1
  int crc_expected = 0;
  int crc_frame = -1;

  task automatic crossing_trigger(input string kind);
    int frame;
    if (kind == "settings") begin
      logic [31:0] words [$];
      change_spacing((spacing_now == 241) ? 261 : 241, frame);
      tag = (tag + 1) % 256;
      words = '{header(1, tag, REG_SPACING, 1), 32'(spacing_now)};
      fork
        cfg_send(words);
      join_none
    end else if (kind == "status") begin
      crc_frame = tx_frame[1] + 2;
      crc_bad[1][crc_frame % 1024] = 1'b1;
      crc_expected++;
    end
  endtask

  task automatic crossing_length(input string kind, output int length);
    logic previous = crossing_toggle(kind);
    restart_allowed = 1'b1;
    crossing_trigger(kind);
    while (crossing_toggle(kind) === previous)
      @(negedge clk_core);
    length = 0;
    if (kind == "status")
      crc_bad[1][crc_frame % 1024] = 1'b0;
    while (!crossing_idle(kind) && length < 400) begin
      @(negedge clk_core);
      length++;
    end
    if (length >= 400)
      fail($sformatf("%s transfer never completed", kind));
    if (kind == "settings")
      reply_flush(1'b1);
    settle(2500, 1000, $sformatf("%s transfer", kind));
  endtask

  task automatic reply_flush(input bit expect_one);
    logic [31:0] reply [$];
    if (expect_one) begin
      cfg_reply(reply);
      if (reply[0][31:24] !== 8'h90)
        fail($sformatf("spacing write answered %h", reply[0]));
    end
    core_cycles(50);
    reply_words.delete();
    reply_last.delete();
  endtask

  task automatic crossing_point(input string kind, input string side, input int delay);
    logic previous = crossing_toggle(kind);
    bit   stale = bad_input == "stale";
    crossing_trigger(kind);
    while (crossing_toggle(kind) === previous)
      @(negedge clk_core);
    if (kind == "status")
      crc_bad[1][crc_frame % 1024] = 1'b0;
    core_cycles(delay);
    restart_allowed = 1'b1;
    if (side == "core") begin
      // a response offered in the cycle of the reset still reaches the ring, and is dropped here
      // before the settings are written again
      fork
        if (kind == "settings" && stale)
          reset_pulse(1'b1, 4'b0000, reset_length);
        else
          core_reset(4'b0000);
        begin
          core_cycles(2);
          reply_words.delete();
          reply_last.delete();
        end
      join
      if (kind == "status" && stale)
        crc_expected = 0;
    end else begin
      reset_pulse(1'b0, 4'b0010, reset_length);
      if (!(kind == "status" && stale))
        crc_expected = 0;
      if (kind == "settings")
        reply_flush(1'b1);
    end
    settle(2500, 1000, $sformatf("%s %s %0d", kind, side, delay));
    reg_check(REG_PHY_STATUS, 32'h0000_00FF, 32'h000F_00FF);
    reg_check(REG_SPACING, 32'(spacing_now));
    reg_check(REG_CRC_ERRORS, 32'(crc_expected) << 8, 32'h0000_FF00);
  endtask

  task automatic test_reset_crossing();
    string kind = "settings";
    int    length;
    int    delays;
    reset_options();
    void'($value$plusargs("kind=%s", kind));
    start_state_check();
    reset_pins_fall();
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(241, make_calendar(50, seed, -1), 0.0);
    power_up(3000);
    restart_allowed = 1'b1;
    settle(2500, 1000, "power-up");
    crossing_length(kind, length);
    // a pointer step has crossed some eight core cycles after it is written
    delays = (kind == "pointer") ? 12 : length + 2;
    if (kind == "pointer")
      $display("pointer step: %0d delays swept", delays);
    else
      $display("%s transfer: %0d core cycles from the toggle to the acknowledge at the source, %0d delays swept",
               kind, length, delays);
    for (int side = 0; side < 2; side++)
      for (int delay = 0; delay < delays; delay++) begin
        string name = side ? "rx" : "core";
        case_start();
        crossing_point(kind, name, delay);
        case_end($sformatf("reset_crossing/s%0d/%s/%s:%0d", seed, kind, name, delay),
                 $sformatf("reset %0.1f ns asserted %0d core cycles after the toggle", reset_length, delay));
      end
    $display("reset_crossing %s: %0d cases, %0d passed, %0d failed", kind, cases_run, cases_run - cases_failed,
             cases_failed);
  endtask

  // accesses at the end of a reset, edges counted from the pin's rise
  int access_edge = 4;

  task automatic access_config(input string name);
    logic [31:0] reply [$];
    int          taken = 0;
    tag = (tag + 1) % 256;
    cfg_in_data  = header(2, tag, REG_ID, 1);
    cfg_in_last  = 1'b1;
    cfg_in_valid = 1'b1;
    for (int edge_count = 1; edge_count <= 12 && taken == 0; edge_count++) begin
      @(negedge clk_core);
      if (cfg_in_ready === 1'b1)
        taken = edge_count + 1;
    end
    @(negedge clk_core);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    if (taken == 0)
      fail("config word not taken within 12 edges of the core reset");
    else if (taken < access_edge || taken > access_edge + 1)
      fail($sformatf("config word taken at edge %0d after the pin rose, expected %0d or %0d", taken, access_edge,
                     access_edge + 1));
    cfg_reply(reply);
    if (reply.size() != 2 || reply[0] !== {4'hA, 4'h0, 8'(tag), REG_ID, 8'h01} || reply[1] !== 32'hBE11_0004)
      fail($sformatf("config read at the reset's end answered %p", reply));
    $display("%s: config word taken at edge %0d", name, taken);
  endtask

  task automatic access_framer(input string name);
    int answers = 0;
    int answered_at = 0;
    for (int edge_count = 1; edge_count <= access_edge + 10; edge_count++) begin
      @(negedge clk_core);
      odu_req = edge_count == access_edge - 1;
      odu_pos = 9'd0;
      if (odu_valid === 1'b1) begin
        answers++;
        answered_at = edge_count;
      end
    end
    if (answers != 1 || answered_at != access_edge + 5)
      fail($sformatf("request at edge %0d: %0d answers, the last at the negedge after edge %0d", access_edge,
                     answers, answered_at));
    $display("%s: request at edge %0d answered %0d times", name, access_edge, answers);
    framer_cycle    = access_edge + 11;
    framer_next     = 1;
    framer_restart  = 1'b0;
    manual_framer   = 1'b0;
  endtask

  task automatic access_core(input string name, input logic [3:0] rx);
    core_quiet  = 1'b1;
    quiet_edges = 0;
    manual_framer = 1'b1;
    odu_req = 1'b0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    reply_words.delete();
    reply_last.delete();
    rst_core_n = 1'b0;
    for (int n = 0; n < 4; n++)
      if (rx[n])
        rst_rx_n[n] = 1'b0;
    #(reset_length);
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++)
      if (rx[n])
        rst_rx_n[n] = 1'b1;
    fork
      access_framer(name);
      begin
        core_cycles(0);
        access_config(name);
      end
    join
    program_settings(32'hE4, 32'h03020100);
  endtask

  function automatic int words_to_overhead(input int n, input int frame);
    return ((frame - tx_frame[n]) * spacing_now - tx_position[n]) / 4 + 1;
  endfunction

  // the overhead block sampled at edge `access_edge` is the first of the three hits that lock
  task automatic access_pcs(input int n, input string name);
    int          frame = tx_frame[n] + 2;
    logic [31:0] status;
    rst_rx_n[n] = 1'b0;
    #(reset_length);
    do
      @(posedge clk_rx[n]);
    while (words_to_overhead(n, frame) != access_edge);
    @(negedge clk_rx[n]);
    #0.2;
    rst_rx_n[n] = 1'b1;
    for (int k = 1; k <= 2; k++) begin
      while (tx_frame[n] < frame + k || tx_position[n] < spacing_now / 2)
        core_cycles(20);
      reg_read(REG_PHY_STATUS, status);
      if (status[n] !== ((k == 2) ? 1'b1 : 1'b0))
        fail($sformatf("phy %0d: locked %b in the middle of the overhead frame %0d after the one at edge %0d",
                       n, status[n], k, access_edge));
    end
    $display("%s: locked from the overhead block at edge %0d", name, access_edge);
  endtask

  task automatic test_reset_access();
    string group = $sformatf("reset_access/s%0d", seed);
    reset_options();
    void'($value$plusargs("edge=%d", access_edge));
    start_state_check();
    reset_pins_fall();
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(40);
    setup_common(1001, make_calendar(50, seed, -1), 0.0);
    power_up(3000);
    restart_allowed = 1'b1;
    settle(2500, 1000, "power-up");

    case_start();
    restart_allowed = 1'b1;
    access_core("core reset", 4'b0000);
    settle(2500, 1000, "after the core reset");
    case_end({group, ":core"}, $sformatf("config word and request from edge %0d", access_edge));

    for (int n = 0; n < 4; n++) begin
      case_start();
      restart_allowed = 1'b1;
      access_pcs(n, $sformatf("receive reset %0d", n));
      settle(2500, 1000, $sformatf("after the receive reset %0d", n));
      case_end($sformatf("%s:rx%0d", group, n), $sformatf("overhead block at edge %0d", access_edge));
    end

    case_start();
    restart_allowed = 1'b1;
    access_core("every reset", 4'b1111);
    settle(2500, 1000, "after every reset");
    case_end({group, ":all"}, $sformatf("config word and request from edge %0d", access_edge));
    check_final("reset_access");
    $display("reset_access: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed, cases_failed);
  endtask

  // marker gaps at the spacing of the specification, 20 blocks of each phy in every 16,384 x 20
  // block times at an overhead spacing of 20,461, with the latest phy +skew_blocks behind the fully
  // equipped earliest phy as in the skew sweep. +gap_frames=1 puts the gaps of +test=skew into
  // every overhead frame instead
  task automatic test_marker_gaps();
    int               blocks = SKEW_LIMIT;
    real              phase = 0.8;
    int               spacing = 20461;
    int               gap_frames = 0;
    int               periods = 3;
    int               period_cycles = 16384 * 20 / 4;
    real              ppm = (seed % 2 == 1) ? 100.0 : -100.0;
    int               salt = seed;
    int               window_start;
    int               fill_start;
    int               settle_frames;
    bit               reached;
    logic [3:0][19:0] cal;
    logic [7:0]       events;
    logic [31:0]      status;
    string            reasons;
    string            line;
    void'($value$plusargs("skew_blocks=%d", blocks));
    void'($value$plusargs("skew_phase=%f", phase));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("gap_frames=%d", gap_frames));
    void'($value$plusargs("periods=%d", periods));
    void'($value$plusargs("ppm=%f", ppm));
    if (!PROBES_BUILT) begin
      fail("the fill probe is not built in (BENCH_PROBES)");
      return;
    end

    skew_late  = random_below(4);
    skew_early = (skew_late + 1) % 4;
    skew_offsets(skew_late, blocks);
    tx_offset[skew_early] = 0;
    cal = make_calendar(77, salt, -1);
    while (cal[skew_early] != 20'hFFFFF) begin
      salt++;
      cal = make_calendar(77, salt, -1);
    end
    setup_common(spacing, cal, ppm);
    rx_phase[skew_late]  = 2.6;
    rx_phase[skew_early] = 2.6 + phase;
    if (gap_frames != 0) begin
      for (int n = 0; n < 4; n++)
        frame_gap_at[n] = (n == skew_late) ? 1 : 990;
      frame_gap_from = 65;
      frame_gap_to   = 1 << 30;
    end else begin
      for (int n = 0; n < 4; n++)
        gap_phase[n] = random_below(period_cycles);
      gap_period = period_cycles;
    end

    // lock, calendars, alignment and the start sequence take up to some 16 overhead frames
    settle_frames = 16 * spacing / framer_length + 60;
    power_up(0);
    restart_allowed = 1'b1;
    restart_limit   = 1000;
    steady_state(77, settle_frames, reached);
    if (!reached) begin
      fail($sformatf("no steady state within %0d frames", settle_frames));
      return;
    end

    events_clear();
    probe_clear();
    for (int n = 0; n < 4; n++)
      gap_cycles_seen[n] = 0;
    case_start();
    restart_allowed = 1'b0;
    probe_on     = 1'b1;
    fill_start   = probe_fill();
    window_start = tx_cycle[skew_late];
    while (tx_cycle[skew_late] < window_start + periods * period_cycles)
      @(negedge clk_core);
    events_read(events);
    reg_read(REG_PHY_STATUS, status);
    probe_on = 1'b0;

    reasons = "";
    if (probe_fill_bad > 0)
      reasons = {reasons, $sformatf(", fill outside 0..128 in %0d cycles", probe_fill_bad)};
    if (probe_overflows > 0 || events[EV_OVERFLOW])
      reasons = {reasons, $sformatf(", overflow %0d words", probe_overflows)};
    if (probe_underflows > 0 || events[EV_UNDERFLOW])
      reasons = {reasons, $sformatf(", underflow %0d words", probe_underflows)};
    if (events[EV_REALIGN])
      reasons = {reasons, ", realignment"};
    if (events[EV_MISMATCH] || events[EV_SKEW])
      reasons = {reasons, $sformatf(", events %b", events)};
    if (status[19:16] != 0 || probe_deskew_overflows > 0)
      reasons = {reasons, $sformatf(", deskew overflow in %0d cycles", probe_deskew_overflows)};
    if (case_errors > 0)
      reasons = {reasons, $sformatf(", %0d data errors (%s)", case_errors, case_reason)};
    if (gap_cycles_seen[skew_late] == 0)
      reasons = {reasons, ", no marker gap on the latest phy"};
    line = $sformatf("fill %0d..%0d, %0d at the start; gap cycles per phy %0d %0d %0d %0d in %0d receive cycles (latest phy %0d); skew %0.2f, %s ppm, %0d blocks checked",
                     probe_fill_low, probe_fill_high, fill_start, gap_cycles_seen[0], gap_cycles_seen[1],
                     gap_cycles_seen[2], gap_cycles_seen[3], periods * period_cycles, skew_late, port_skew,
                     (ppm > 0.0) ? "+100" : "-100", blocks_checked);
    cases_run++;
    case_open = 1'b0;
    if (reasons.len() == 0) begin
      $display("case marker_gaps/S%0d%s:s%0d: PASS %s", spacing, (gap_frames != 0) ? "F" : "", seed, line);
    end else begin
      cases_failed++;
      $display("case marker_gaps/S%0d%s:s%0d: FAIL %s; %s", spacing, (gap_frames != 0) ? "F" : "", seed,
               reasons.substr(2, reasons.len() - 1), line);
    end
    $display("marker_gaps: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed, cases_failed);
  endtask

  // restarted searches

  int      reader_alarms;
  int      reader_realigns;
  realtime reader_realign_time;
  realtime reader_aligned_time;
  realtime realign_time [$];
  bit      realign_in_late_gap;
  realtime map_change_time [$];
  realtime late_mark_taken;
  int      late_mark_age;
  int      set_wait;
  logic [7:0] map_seen;
  int      step_failures;
  bit      step_check_on = 1'b0;

`ifdef BENCH_PROBES
  function automatic bit reader_aligned();
    return dut.u_deskew_reader.aligned === 1'b1;
  endfunction

  function automatic bit reader_group_ready();
    return dut.u_deskew_reader.group_ok === 1'b1;
  endfunction

  function automatic void map_watch_start();
    map_seen = dut.phy_map;
    map_change_time.delete();
  endfunction

  always @(posedge clk_core)
    if (probe_on && rst_core_n) begin
      if (dut.u_deskew_reader.skew_alarm === 1'b1)
        reader_alarms++;
      if (dut.u_deskew_reader.realign === 1'b1) begin
        reader_realigns++;
        realign_time.push_back($realtime);
        if (reader_realign_time < 0.0) begin
          reader_realign_time = $realtime;
          realign_in_late_gap = pcs_valid[skew_late] === 1'b0;
        end
      end
      if (dut.phy_map !== map_seen) begin
        map_change_time.push_back($realtime);
        map_seen = dut.phy_map;
      end

      // the restarted search's first mark of the latest phy, and the longest wait of its first set
      if (reader_realign_time >= 0.0 && late_mark_taken < 0.0 &&
          dut.u_deskew_reader.at_mark[skew_late] === 1'b1) begin
        late_mark_taken = $realtime;
        late_mark_age = dut.u_deskew_reader.wait_time[skew_late];
      end
      if (reader_realign_time >= 0.0 && set_wait < 0 && dut.u_deskew_reader.all_marks === 1'b1)
        for (int k = 0; k < 4; k++)
          if (int'(dut.u_deskew_reader.wait_time[k]) > set_wait)
            set_wait = dut.u_deskew_reader.wait_time[k];
    end

  // the step rule of the read row pointers on the write side, as the deskew buffer states it, so
  // that each case can count its own failures
  for (genvar n = 0; n < 4; n++) begin : gen_step_check
    for (genvar m = 0; m < 4; m++) begin : gen_macro
      assert property (@(posedge clk_rx[n]) disable iff (dut.gen_phy[n].u_deskew_buffer.write_clear)
        8'(dut.gen_phy[n].u_deskew_buffer.read_rows_seen[m] - $past(dut.gen_phy[n].u_deskew_buffer.read_rows_seen[m]))
          <= 8'd5)
      else if (step_check_on) begin
        step_failures++;
        $display("read step: phy %0d macro %0d from %0d to %0d at %0.3f ns", n, m,
                 $past(dut.gen_phy[n].u_deskew_buffer.read_rows_seen[m]),
                 dut.gen_phy[n].u_deskew_buffer.read_rows_seen[m], $realtime);
      end
    end
  end
`else
  function automatic bit reader_aligned();
    return 1'b0;
  endfunction

  function automatic bit reader_group_ready();
    return 1'b0;
  endfunction

  function automatic void map_watch_start();
    map_change_time.delete();
  endfunction
`endif

  function automatic int blocks_past_overhead(input int n, input int frame);
    return (tx_frame[n] - frame) * spacing_now + tx_position[n];
  endfunction

  // waits until +blocks core periods after the port samples the earliest phy's overhead of
  // `frame`. the overhead can sit in any lane of its word, so the time is taken from the sampling
  // edge, predicted from the words still to go where it lies ahead
  task automatic wait_past_overhead(input int frame, input int blocks);
    int      remaining;
    realtime rx_period = 2.0 * rx_half[skew_early];
    realtime target;
    while (frame_mark_seen[skew_early][frame % 16] != frame &&
           blocks_past_overhead(skew_early, frame) < blocks - 8)
      @(negedge clk_core);
    remaining = -blocks_past_overhead(skew_early, frame);
    if (frame_mark_seen[skew_early][frame % 16] == frame)
      target = frame_mark_time[skew_early][frame % 16];
    else if (remaining < 0)
      target = emit_time[skew_early] + rx_period / 2.0;
    else
      target = emit_time[skew_early] + (remaining / 4 + 1.5) * rx_period;
    target += blocks * core_period;
    while ($realtime < target)
      @(negedge clk_core);
  endtask

  // the reference cycle of a restart timed to the latest phy's mark: the first rising edge of
  // clk_core after the rising edge of that phy's receive clock at which its port samples the word
  // holding its overhead of reference_frame
  realtime core_rise_time;
  int      reference_frame = -1;
  realtime reference_edge = -1.0;

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    if (reference_frame >= 0 && reference_edge < 0.0 &&
        frame_mark_seen[skew_late][reference_frame % 16] == reference_frame &&
        frame_mark_time[skew_late][reference_frame % 16] < $realtime)
      reference_edge = $realtime;
  end

  function automatic bit overhead_on_port(input int n);
    if (pcs_valid[n] !== 1'b1)
      return 1'b0;
    for (int k = 0; k < 4; k++)
      if (pcs_data[n][66*k +: 14] == {4'h5, 8'h4B, 2'b10})
        return 1'b1;
    return 1'b0;
  endfunction

  // the time at which port n will sample the word holding its overhead of `frame`, stepped on from
  // the stream's state after its last receive clock fall through held words and marker gaps.
  // negative once that word has been sampled
  function automatic realtime overhead_port_time(input int n, input int frame);
    int cycle = tx_cycle[n];
    int hold = tx_hold[n];
    int at_frame = tx_frame[n];
    int position = tx_position[n];
    int spacing = int'(tx_plan[n].spacing);

    // the stream state has already passed a word driven at the last fall, and the port samples it
    // half a receive cycle later. a map write due in that half cycle would otherwise wait for the
    // sample and land up to two core cycles late
    if (at_frame == frame && frame_mark_seen[n][frame % 16] != frame && overhead_on_port(n))
      return rx_fall_time[n] + rx_half[n];

    for (int c = 1; c <= 4096; c++) begin
      cycle++;
      if (hold > 0) begin
        hold--;
        continue;
      end
      if (gap_period > 0 && ((cycle + gap_phase[n]) % gap_period) < 5)
        continue;
      if (at_frame > frame || (at_frame == frame && position > 0))
        return -1.0;
      if (at_frame == frame || (at_frame == frame - 1 && position + 4 > spacing))
        return rx_fall_time[n] + (2 * c + 1) * rx_half[n];
      position += 4;
      if (position >= spacing) begin
        position -= spacing;
        at_frame++;
      end
    end
    return -1.0;
  endfunction

  // a map write started at a falling core edge shows as the reader's realign this many core
  // periods later
  localparam real MAP_RESTART_DELAY = 9.5;

  // returns at the falling core edge at which a map write must start for the realign to fall
  // `cycle` core cycles after the reference edge of `frame`, or at once if that falling edge has
  // passed
  task automatic wait_restart_cycle(input int frame, input int cycle, output realtime port_time,
                                    output realtime edge_time);
    realtime call_time;
    longint  steps;
    while (blocks_past_overhead(skew_late, frame) < -400)
      @(negedge clk_core);
    forever begin
      port_time = overhead_port_time(skew_late, frame);
      if (port_time < 0.0 && frame_mark_seen[skew_late][frame % 16] == frame)
        port_time = frame_mark_time[skew_late][frame % 16];
      if (port_time >= 0.0) begin
        steps = longint'($floor((port_time - core_rise_time) / core_period + 1.0e-6)) + 1;
        edge_time = core_rise_time + steps * core_period;
        call_time = edge_time + (cycle - MAP_RESTART_DELAY) * core_period;
        if ($realtime > call_time - core_period / 4.0)
          return;
      end else if (blocks_past_overhead(skew_late, frame) > 400) begin
        edge_time = -1.0;
        return;
      end
      @(negedge clk_core);
    end
  endtask

  // slots 0 to count-1 of one port
  function automatic logic [19:0] first_slots(input int count);
    return 20'((64'd1 << count) - 1);
  endfunction

  // after a realignment the commit at the next frame start must send Cm = 0, and the elastic buffer
  // may underflow only in frames whose Cm went out before it. a frame start counts for either side
  // within 16 core cycles, which covers the answer latency
  function automatic void judge_start_sequence(inout string reasons, output string note);
    realtime margin = 16 * core_period;
    realtime allowed_until [$];
    int      outside = 0;
    note = "first commits after a realignment";
    foreach (realign_time[r]) begin
      int first = -1;
      foreach (commit_time[c])
        if (first < 0 && commit_time[c] > realign_time[r] + margin)
          first = c;
      if (first < 0) begin
        allowed_until.push_back(1.0e18);
        note = {note, " none"};
        continue;
      end
      note = {note, $sformatf(" %0d", commit_cm[first])};
      if (commit_cm[first] != 0)
        reasons = {reasons, $sformatf(", Cm %0d committed %0.1f periods after a realignment", commit_cm[first],
                                      (commit_time[first] - realign_time[r]) / core_period)};
      allowed_until.push_back((first + 1 < commit_time.size()) ? commit_time[first + 1] + margin : 1.0e18);
    end
    foreach (underflow_time[u]) begin
      bit allowed = 1'b0;
      foreach (realign_time[r])
        if (underflow_time[u] >= realign_time[r] && underflow_time[u] <= allowed_until[r])
          allowed = 1'b1;
      if (!allowed)
        outside++;
    end
    note = {note, $sformatf("; %0d underflow cycles, %0d outside the frames sent before a realignment",
                            underflow_time.size(), outside)};
    if (outside > 0)
      reasons = {reasons, $sformatf(", %0d underflow cycles in frames committed after a realignment", outside)};
  endfunction

  // phy 0 earliest and fully equipped, the others 404 to 424 blocks behind. a map change restarts
  // the search +late_restart core periods after phy 0's port samples its overhead, so that phy 0's
  // newest mark is older than the wait when the search finds it while the other phys' marks of that
  // frame are still unread. that frame is lost without skew_alarm, and the group aligns at the next.
  // the map writes from 430 to 467 periods found phy 0's mark stale with these skews. earlier ones
  // keep the frame, and later ones come after the reader has passed the marks
  task automatic test_late_restart();
    int               late_blocks = 424;
    int               restart_after = 448;
    logic [3:0][19:0] cal = '0;
    int               restart_frame;
    real              write_offset;
    realtime          limit;
    int               aligned;
    int               equipped;
    int               cm;
    int               fill;
    int               early_ports = 0;
    int               late_ports = 0;
    bit               frame_kept = 1'b0;
    string            kept_word;
    logic [7:0]       value;
    logic [31:0]      status;
    void'($value$plusargs("late_restart=%d", restart_after));
    skew_early = 0;
    skew_late  = 1 + random_below(3);
    tx_offset[0] = 0;
    for (int n = 1; n < 4; n++)
      tx_offset[n] = (n == skew_late) ? late_blocks : late_blocks - random_below(21);
    cal[0] = first_slots(20);
    for (int n = 1; n < 4; n++)
      cal[n] = first_slots(19);
    setup_common(1001, cal, 0.0);
    rx_phase[skew_late] = 2.6;
    rx_phase[0] = 3.4;
    power_up(3000);
    events_clear();

    // restart
    restart_frame = tx_frame[0] + 2;
    restart_allowed = 1'b1;
    restarts = 0;
    wait_past_overhead(restart_frame, restart_after);
    write_offset = ($realtime - oh_sampled[0]) / core_period;
    reg_write(REG_PHY_MAP, 32'hD8);
    reg_write(REG_PHY_MAP, 32'hE4);

    // the group must align again only once every phy's overhead of the next frame has reached its
    // port, and no block of the lost frame may come out
    limit = $realtime + 3 * spacing_now * core_period;
    aligned = 0;
    while (aligned == 0 && $realtime < limit) begin
      group_read(aligned, equipped, cm, fill);
      if (stream_locked && last_frame == restart_frame)
        frame_kept = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      if (frame_mark_seen[n][(restart_frame + 1) % 16] != restart_frame + 1)
        early_ports++;
      if (frame_mark_seen[n][(restart_frame + 2) % 16] == restart_frame + 2)
        late_ports++;
    end
    limit = $realtime + 4 * spacing_now * core_period;
    while (!(restarts > 0 && stream_locked && good_run >= 2000) && $realtime < limit) begin
      @(negedge clk_core);
      if (stream_locked && last_frame == restart_frame)
        frame_kept = 1'b1;
    end
    restart_allowed = 1'b0;
    events_read(value);
    reg_read(REG_PHY_STATUS, status);
    kept_word = frame_kept ? "delivered" : "none";
    $display("late restart: map write %0.1f periods after phy 0's overhead of frame %0d (latest phy %0d); aligned %0d, with %0d overheads of frame %0d still to come and %0d of frame %0d seen; blocks of frame %0d %s; events %b, deskew overflow %b",
             write_offset, restart_frame, skew_late, aligned, early_ports, restart_frame + 1, late_ports,
             restart_frame + 2, restart_frame, kept_word, value, status[19:16]);
    if (aligned == 0 || early_ports > 0 || late_ports > 0)
      fail($sformatf("late restart: aligned %0d, not at frame %0d (%0d of its overheads still to come, %0d of the frame after seen)",
                     aligned, restart_frame + 1, early_ports, late_ports));
    if (frame_kept)
      fail($sformatf("late restart: blocks of frame %0d delivered after phy 0's mark was found stale", restart_frame));
    if (!(restarts > 0 && stream_locked && good_run >= 2000))
      fail("late restart: no data after the realignment");
    if (value[EV_SKEW])
      fail($sformatf("late restart: skew_alarm for the lost frame (events %b)", value));
    if (!value[EV_REALIGN] || value[EV_MISMATCH] || value[EV_OVERFLOW] || status[19:16] != 0)
      fail($sformatf("late restart: events %b, deskew overflow %b", value, status[19:16]));
    events_clear();
    wait_blocks(3000, "after the late restart");
    check_final("late restart");
  endtask

  // the group aligns from reset with the latest phy +start_blocks behind the earliest, the skew is
  // then raised to +skew_blocks while aligned if that is larger, and the search is restarted
  // +restart_at core periods after the port samples the earliest phy's overhead of a later frame
  // (that phy's blocks with +early_gap), by a receive reset of a phy that is neither the earliest
  // nor the latest (+restart=rx) or by a change of the phy map and back (+restart=map).
  // +restart_second puts the map back that many periods after the overhead instead of at once,
  // and +late_gap restarts in a marker gap that the latest phy takes that many blocks before its
  // overhead. +restart_cycle places the realign of a map change at that core cycle from the
  // reference edge of the latest phy's overhead, and the case then fails when that frame is lost.
  // +clock_draw takes the clock phase and ppm from the seed
  task automatic test_restart_skew();
    int               blocks = SKEW_LIMIT;
    int               start_blocks = -1;
    real              phase = 0.8;
    real              ppm = 0.0;
    int               spacing = 20461;
    int               late_slots = 20;
    int               early_slots = 20;
    int               spread = -1;
    string            restart = "rx";
    int               restart_at = 0;
    int               restart_second = 0;
    bit               second_given;
    real              restart_near = 0.0;
    bit               near_given;
    int               late_gap = 0;
    bit               aligned_at_restart;
    int               early_gap = 0;
    int               gaps = 1;
    int               window = 20;
    string            group = "restart";
    int               restart_cycle = 0;
    bit               cycle_given;
    int               cycle_reached = 0;
    realtime          predicted_port = -1.0;
    realtime          predicted_edge = -1.0;
    realtime          late_port = -1.0;
    real              reference_skew = -1.0;
    bit               frame_lost = 1'b0;
    bit               alarm_seen;
    string            window_note = "";
    int               middle [2];
    int               total;
    int               restart_frame;
    int               settle_frames;
    bit               reached;
    bit               reset_aligned;
    logic [7:0]       reset_events;
    logic [3:0][19:0] cal;
    logic [7:0]       events;
    logic [31:0]      status;
    realtime          mark_time;
    realtime          limit;
    real              frames_taken = -1.0;
    real              restart_offset = 0.0;
    real              second_offset = 0.0;
    string            restart_note;
    string            commit_note;
    real              band_skew;
    real              highest_skew;
    int               marks_judged;
    int               marks_missed;
    int               last_mark = -1;
    real              lowest_missed;
    realtime          aligned_time;
    bit               aligned_again;
    longint           checked_from;
    string            reasons;
    string            line;
    void'($value$plusargs("skew_blocks=%d", blocks));
    void'($value$plusargs("start_blocks=%d", start_blocks));
    void'($value$plusargs("skew_phase=%f", phase));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("late_slots=%d", late_slots));
    void'($value$plusargs("early_slots=%d", early_slots));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("restart=%s", restart));
    void'($value$plusargs("restart_at=%d", restart_at));
    second_given = $value$plusargs("restart_second=%d", restart_second);
    near_given = $value$plusargs("restart_near=%f", restart_near);
    void'($value$plusargs("late_gap=%d", late_gap));
    void'($value$plusargs("bad=%s", bad_input));
    void'($value$plusargs("early_gap=%d", early_gap));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("group=%s", group));
    cycle_given = $value$plusargs("restart_cycle=%d", restart_cycle);
    if ($test$plusargs("clock_draw")) begin
      phase = -0.96 + random_below(2561) / 1000.0;
      ppm = random_below(201) - 100;
      $display("clock draw from seed %0d: phase %0.3f ns, %0.0f ppm", seed, phase, ppm);
    end
    if (cycle_given && restart != "map") begin
      fail("+restart_cycle needs +restart=map");
      return;
    end
    if (!PROBES_BUILT) begin
      fail("the reader probe is not built in (BENCH_PROBES)");
      return;
    end
    if (bad_input != "")
      $display("bad input: %s", bad_input);
    if (start_blocks < 0 || start_blocks > blocks || bad_input == "unaligned")
      start_blocks = blocks;

    // the skew is raised in whole receive cycles, so the start keeps the case's skew modulo 4
    start_blocks += (blocks - start_blocks) % 4;
    if (spread < 0 || spread > start_blocks)
      spread = start_blocks;

    // phys and calendars
    skew_late  = random_below(4);
    skew_early = (skew_late + 1) % 4;
    middle[0]  = (skew_late + 2) % 4;
    middle[1]  = (skew_late + 3) % 4;
    tx_offset[skew_late]  = start_blocks;
    tx_offset[skew_early] = 0;
    for (int i = 0; i < 2; i++)
      tx_offset[middle[i]] = start_blocks - random_below(spread + 1);
    cal = '0;
    cal[skew_late]  = first_slots(late_slots);
    cal[skew_early] = first_slots(early_slots);
    total = late_slots + early_slots;
    for (int i = 1; i >= 0; i--) begin
      int slots = (SLOT_CAP - total - 20 * i > 20) ? 20 : SLOT_CAP - total - 20 * i;
      cal[middle[i]] = first_slots(slots);
      total += slots;
    end
    setup_common(spacing, cal, ppm);
    rx_phase[skew_late]  = 2.6;
    rx_phase[skew_early] = 2.6 + phase;
    if (gaps != 0) begin
      for (int n = 0; n < 4; n++)
        gap_phase[n] = random_below(16384 * 20 / 4);
      gap_period = 16384 * 20 / 4;
    end
    $display("restart: latest phy %0d (%0d slots), earliest phy %0d (%0d slots), middle phys %0d and %0d (%0d and %0d slots, %0d and %0d blocks behind)",
             skew_late, late_slots, skew_early, early_slots, middle[0], middle[1], $countones(cal[middle[0]]),
             $countones(cal[middle[1]]), tx_offset[middle[0]], tx_offset[middle[1]]);

    // alignment from reset
    settle_frames = 16 * spacing / framer_length + 60;
    power_up(0);
    restart_allowed = 1'b1;
    restart_limit   = 100000;
    steady_state(total, settle_frames, reached);
    reset_aligned = reader_aligned();
    events_read(reset_events);
    $display("from reset: skew %0.2f, aligned %0d, steady %0d, events %b", port_skew, reset_aligned, reached,
             reset_events);

    // skew raised while aligned, the earliest phy alone keeping its pace
    if (blocks > start_blocks) begin
      for (int n = 0; n < 4; n++)
        if (n != skew_early)
          tx_hold[n] = (blocks - start_blocks) / 4;
      wait_tx_frame(frame_latest() + 3);
      $display("skew raised to %0d blocks: %0.2f periods, aligned %0d", blocks, port_skew, reader_aligned());
    end

    restart_frame = frame_latest() + 2;
    // the earliest phy's gap follows its mark, and the others take theirs before their next marks
    // so that the skew at the marks stays the same
    if (early_gap != 0) begin
      for (int n = 0; n < 4; n++)
        frame_gap_at[n] = (n == skew_early) ? 1 : spacing - 40;
      frame_gap_from = restart_frame;
      frame_gap_to   = restart_frame;
    end

    // every phy takes a gap before its mark of the restart frame, the latest phy last
    if (late_gap > 0) begin
      for (int n = 0; n < 4; n++)
        frame_gap_at[n] = spacing - ((n == skew_late) ? late_gap : 40);
      frame_gap_from = restart_frame - 1;
      frame_gap_to   = restart_frame - 1;
    end
    events_clear();
    probe_clear();
    reader_alarms = 0;
    reader_realigns = 0;
    reader_realign_time = -1.0;
    late_mark_taken = -1.0;
    late_mark_age = -1;
    set_wait = -1;
    realign_time.delete();
    realign_in_late_gap = 1'b0;
    map_watch_start();
    case_start();
    probe_on = 1'b1;

    // a map write restarts the search about eight core cycles after it starts, and the reader sees
    // the gap some cycles after the port, so the write goes out four cycles into the gap
    if (late_gap > 0) begin
      while (frame_gap_taken[skew_late] != restart_frame - 1)
        @(negedge clk_core);
      core_cycles(4);
    end else if (cycle_given) begin
      // the frame is logged from here, so that it counts whichever side of the restart its last
      // mark falls
      while (blocks_past_overhead(skew_late, restart_frame) < -400)
        @(negedge clk_core);
      mark_log_skew.delete();
      mark_log_time.delete();
      mark_log_ready.delete();
      mark_log_frame.delete();
      mark_log_on = 1'b1;
      reference_edge = -1.0;
      reference_frame = restart_frame;
      wait_restart_cycle(restart_frame, restart_cycle + ((bad_input == "offcycle") ? 1 : 0), predicted_port,
                         predicted_edge);
    end else if (early_gap != 0) begin
      // counted in the earliest phy's blocks, so that the restart follows its gap
      while (blocks_past_overhead(skew_early, restart_frame) < restart_at)
        @(negedge clk_core);
    end else begin
      wait_past_overhead(restart_frame, restart_at);
    end

    // restart
    if (!cycle_given) begin
      mark_log_skew.delete();
      mark_log_time.delete();
      mark_log_ready.delete();
      mark_log_frame.delete();
      mark_log_on = 1'b1;
    end
    aligned_at_restart = reader_aligned() && reader_realigns == 0;
    if (bad_input == "norestart") begin
      core_cycles(40);
    end else if (restart == "map") begin
      reg_write(REG_PHY_MAP, 32'hD8);
      if (second_given)
        wait_past_overhead(restart_frame, restart_second);
      reg_write(REG_PHY_MAP, 32'hE4);
    end else begin
      reset_pulse(1'b0, 4'(1 << middle[0]), 50.0);
    end
    limit = $realtime + 20000.0;
    while (reader_realigns == 0 && $realtime < limit)
      @(negedge clk_core);
    while (blocks_past_overhead(skew_early, restart_frame) < 12)
      @(negedge clk_core);
    mark_time = oh_sampled[skew_early];
    if (reader_realign_time >= 0.0) begin
      restart_offset = (reader_realign_time - mark_time) / core_period;
      restart_note = $sformatf("restart %s %0.1f periods after the earliest mark", restart, restart_offset);
    end else begin
      restart_note = $sformatf("restart %s not seen", restart);
    end
    if (map_change_time.size() > 0) begin
      restart_note = {restart_note, "; map changes at"};
      foreach (map_change_time[i])
        restart_note = {restart_note, $sformatf(" %0.1f", (map_change_time[i] - mark_time) / core_period)};
      second_offset = (map_change_time[$] - mark_time) / core_period;
    end
    if (late_gap > 0)
      restart_note = {restart_note, realign_in_late_gap ? "; in the latest phy's gap" :
                      "; outside the latest phy's gap"};

    // the reference edge and the cycle that the realign reached
    if (cycle_given) begin
      limit = $realtime + 200 * core_period;
      while (reference_edge < 0.0 && $realtime < limit)
        @(negedge clk_core);
      if (frame_mark_seen[skew_late][restart_frame % 16] == restart_frame)
        late_port = frame_mark_time[skew_late][restart_frame % 16];
      if (reference_edge >= 0.0 && reader_realign_time >= 0.0)
        cycle_reached = int'((reader_realign_time - reference_edge) / core_period);
      window_note = $sformatf("latest phy %0d samples its overhead of frame %0d at %0.3f ns (predicted %0.3f); reference edge %0.3f ns (predicted %0.3f); realign at cycle %s of it",
                              skew_late, restart_frame, late_port, predicted_port, reference_edge, predicted_edge,
                              (reference_edge >= 0.0 && reader_realign_time >= 0.0) ?
                              $sformatf("%0d", cycle_reached) : "none");
      $display("restart cycle %0d: %s", restart_cycle, window_note);
    end

    // realignment, up to the window of overhead frames (and the relock of a receive reset)
    limit = $realtime + (window + ((restart == "rx") ? 8 : 0)) * spacing * core_period;
    while (!reader_aligned() && $realtime < limit)
      @(negedge clk_core);
    aligned_again = reader_aligned();
    aligned_time = $realtime;
    mark_log_on = 1'b0;
    if (aligned_again && reader_realign_time >= 0.0)
      frames_taken = ($realtime - reader_realign_time) / (spacing * core_period);

    // data after the realignment, once the start sequence has run
    if (aligned_again) begin
      limit = $realtime + 3 * spacing * core_period;
      while (!(stream_locked && good_run >= 2000) && $realtime < limit)
        @(negedge clk_core);
      restart_allowed = 1'b0;
      checked_from = blocks_checked;
      wait_tx_frame(frame_earliest() + 2);
      if (blocks_checked - checked_from < 1000)
        fail($sformatf("%0d blocks checked after the realignment", blocks_checked - checked_from));
    end
    events_read(events);
    reg_read(REG_PHY_STATUS, status);
    probe_on = 1'b0;

    // the interface's outcome for the group skew at the ports. The marker gaps move the skew by up
    // to 20 blocks from one overhead frame to the next, so each frame with the group ready at all
    // four overheads is a search of its own: an alignment is judged by the skew of the last frame
    // before it, every earlier ready frame at 428 or less is a missed search, and a case that never
    // aligned by its lowest ready frame. skew_alarm is a fault only when no frame since the restart
    // reached 429
    reasons = "";
    band_skew = -1.0;
    highest_skew = -1.0;
    lowest_missed = -1.0;
    marks_judged = 0;
    marks_missed = 0;
    foreach (mark_log_skew[i]) begin
      if (mark_log_time[i] > aligned_time)
        break;
      last_mark = i;
    end
    for (int i = 0; i <= last_mark; i++) begin
      if (cycle_given && mark_log_frame[i] == restart_frame)
        reference_skew = mark_log_skew[i];
      if (mark_log_skew[i] > highest_skew)
        highest_skew = mark_log_skew[i];
      if (aligned_again && i == last_mark) begin
        band_skew = mark_log_skew[i];
        marks_judged++;
      end else if (mark_log_ready[i]) begin
        if (!aligned_again && (marks_judged == 0 || mark_log_skew[i] < band_skew)) begin
          band_skew = mark_log_skew[i];
          marks_judged++;
        end
        if (aligned_again && mark_log_skew[i] <= 428.0 && !(cycle_given && mark_log_frame[i] == restart_frame)) begin
          marks_missed++;
          if (lowest_missed < 0.0 || mark_log_skew[i] < lowest_missed)
            lowest_missed = mark_log_skew[i];
        end
      end
    end
    line = "";
    foreach (mark_log_skew[i])
      line = {line, $sformatf(" %0.2f%s", mark_log_skew[i], mark_log_ready[i] ? "" : "n")};
    $display("group skew of each frame since the restart (n: group not ready):%s", line);
    if (marks_judged == 0)
      reasons = {reasons, aligned_again ? ", no frame before the alignment" :
                 ", no frame with the group ready"};
    if (marks_missed > 0)
      reasons = {reasons, $sformatf(", %0d earlier searches missed (lowest skew %0.2f)", marks_missed,
                                    lowest_missed)};
    if (!aligned_at_restart)
      reasons = {reasons, ", not aligned at the restart"};
    if (reader_realigns == 0 || !events[EV_REALIGN])
      reasons = {reasons, ", no search restarted"};
    if (near_given && (reader_realign_time < 0.0 || restart_offset < restart_near - 2.0 ||
                       restart_offset > restart_near + 2.0))
      reasons = {reasons, $sformatf(", restart not near %0.1f", restart_near)};
    if (second_given && (map_change_time.size() != 2 || second_offset < restart_second ||
                         second_offset > restart_second + 16))
      reasons = {reasons, $sformatf(", second map change not within 16 periods from %0d", restart_second)};
    if (late_gap > 0 && !realign_in_late_gap)
      reasons = {reasons, ", restart outside the latest phy's gap"};

    // the frame of the reference mark is kept only when the group aligns on it
    alarm_seen = reader_alarms > 0 || events[EV_SKEW];
    if (cycle_given) begin
      if (reference_edge >= 0.0 && late_mark_taken >= 0.0)
        window_note = {window_note, $sformatf("; the search took the latest phy's mark at cycle %0d with age %0d; longest wait of the first set %0d",
                                              int'((late_mark_taken - reference_edge) / core_period), late_mark_age,
                                              set_wait)};
      else
        window_note = {window_note, "; the search took no mark of the latest phy"};
      if (reference_edge < 0.0 || reader_realign_time < 0.0 || cycle_reached != restart_cycle)
        reasons = {reasons, $sformatf(", restart not at cycle %0d", restart_cycle)};
      frame_lost = reader_realigns > 0 && !(aligned_again && last_mark >= 0 && mark_log_frame[last_mark] == restart_frame);
      if (frame_lost)
        reasons = {reasons, alarm_seen ? ", frame lost with skew_alarm" : ", frame lost without skew_alarm"};
    end
    judge_start_sequence(reasons, commit_note);
    if (status[19:16] != 0 || probe_deskew_overflows > 0)
      reasons = {reasons, $sformatf(", deskew overflow in %0d cycles", probe_deskew_overflows)};
    if (case_errors > 0)
      reasons = {reasons, $sformatf(", %0d data errors (%s)", case_errors, case_reason)};
    if (marks_judged > 0 && band_skew <= 428.0) begin
      if (!aligned_again)
        reasons = {reasons, ", not aligned again"};
      if (alarm_seen && highest_skew <= 428.0 && !frame_lost)
        reasons = {reasons, ", skew_alarm"};
    end else if (marks_judged > 0 && band_skew >= 434.0) begin
      if (aligned_again)
        reasons = {reasons, ", aligned above 433"};
      if (reader_alarms == 0 && !events[EV_SKEW])
        reasons = {reasons, ", no skew_alarm"};
    end
    line = $sformatf("skew %0.2f (%s; blocks %0d, phase %0.2f, %0.0f ppm); frames %0d (%0d ready searches missed), highest %0.2f, at the end %0.2f; aligned at the restart %0d; %s; aligned %0d after %0.2f frames; skew_alarm %0d times, events %b; realigns %0d; %s; deskew overflow %b; from reset aligned %0d events %b; %0d blocks checked",
                     band_skew, aligned_again ? "at the alignment" : "lowest with the group ready", blocks, phase,
                     ppm, mark_log_skew.size(), marks_missed, highest_skew,
                     (mark_log_skew.size() > 0) ? mark_log_skew[$] : -1.0, aligned_at_restart, restart_note,
                     aligned_again, frames_taken, reader_alarms, events, reader_realigns, commit_note,
                     status[19:16], reset_aligned, reset_events, blocks_checked);
    if (cycle_given)
      line = $sformatf("frame %0d %s, skew of that frame %0.2f; %s; %s", restart_frame, frame_lost ? "lost" : "kept",
                       reference_skew, window_note, line);
    cases_run++;
    case_open = 1'b0;
    if (reasons.len() == 0) begin
      $display("case %s:%0d: PASS %s", group, cycle_given ? restart_cycle : blocks, line);
    end else begin
      cases_failed++;
      $display("case %s:%0d: FAIL %s; %s", group, cycle_given ? restart_cycle : blocks,
               reasons.substr(2, reasons.len() - 1), line);
    end
    $display("restart_skew: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed, cases_failed);
  endtask

  // core resets placed at +steps phases over one period of a receive clock, each after the group
  // has aligned, counting the read step rule of every write side
  task automatic test_core_reset_phase();
    int    target = 0;
    int    steps = 16;
    string group;
    void'($value$plusargs("phy=%d", target));
    void'($value$plusargs("steps=%d", steps));
    group = $sformatf("core_reset/phy%0d", target);
    if (!PROBES_BUILT) begin
      fail("the step check is not built in (BENCH_PROBES)");
      return;
    end
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(200);
    setup_common(1001, make_calendar(77, seed, -1), 0.0);
    power_up(3000);
    step_check_on = 1'b1;
    for (int step = 0; step < steps; step++) begin
      real delay = 2.5597 * step / steps;
      int failures_before = step_failures;
      restart_allowed = 1'b1;
      settle(2000, 500, $sformatf("before reset %0d", step));
      case_start();
      @(posedge clk_rx[target]);
      #(delay);
      fork
        reset_pulse(1'b1, 4'b0000, 41.0);
        settings_after_reset();
      join
      settle(2000, 500, $sformatf("after reset %0d", step));
      if (step_failures != failures_before)
        fail($sformatf("read step rule failed %0d times", step_failures - failures_before));
      case_end($sformatf("%s:%0d", group, step),
               $sformatf("core reset %0.3f ns after a rising edge of clk_rx%0d, step rule failures %0d",
                         delay, target, step_failures - failures_before));
    end
    step_check_on = 1'b0;
    restart_allowed = 1'b0;
    $display("core_reset: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed, cases_failed);
  endtask

  // resets together

  // rows of each deskew macro written since both sides of its buffer were last cleared. the read
  // side takes a row out when it releases it, so that a later read needs a new write. a receive
  // reset clears the write side first, and the read side goes on with rows that it already holds
  // until the reset level reaches it, within 4 core cycles and 1 receive cycle (specification,
  // section Minimum reset length), so its accesses in that time are not judged
`ifdef BENCH_PROBES
  localparam realtime ROW_CROSSING_NS = 4 * 0.64 + 2.56;

  logic [127:0] row_written [4][4];
  bit           row_write_cleared [4];
  bit           row_read_cleared [4];
  bit           write_in_clear [4];
  realtime      write_clear_first [4];
  realtime      write_clear_last [4];
  realtime      read_clear_last [4];
  int           row_faults = 0;
  string        row_first_fault = "";
  longint       row_reads = 0;
  longint       row_releases = 0;

  function automatic void row_fault(input int n, input int m, input string access, input int row,
                                    input logic [7:0] write_rows, input logic [7:0] read_rows);
    string message = $sformatf("phy %0d macro %0d %s of row %0d before it was written (write rows %0d, read rows %0d; write side out of reset for %0.2f ns, read side for %0.2f ns)",
                               n, m, access, row, write_rows, read_rows, $realtime - write_clear_last[n],
                               $realtime - read_clear_last[n]);
    row_faults++;
    if (row_faults == 1)
      row_first_fault = message;
    if (row_faults <= 4)
      $display("row check at %0.3f ns: %s", $realtime, message);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : gen_row_check
    always @(posedge dut.gen_phy[n].u_deskew_buffer.clk_write) begin
      if (dut.gen_phy[n].u_deskew_buffer.write_clear) begin
        if (!write_in_clear[n])
          write_clear_first[n] = $realtime;
        write_in_clear[n] = 1'b1;
        row_write_cleared[n] = 1'b1;
        write_clear_last[n] = $realtime;
        for (int m = 0; m < 4; m++)
          row_written[n][m] = '0;
      end else begin
        write_in_clear[n] = 1'b0;
        for (int m = 0; m < 4; m++)
          if (dut.gen_phy[n].u_deskew_buffer.bank_write[m])
            row_written[n][m][dut.gen_phy[n].u_deskew_buffer.bank_row[m]] = 1'b1;
      end
    end

    always @(posedge dut.gen_phy[n].u_deskew_buffer.clk_read) begin
      if (dut.gen_phy[n].u_deskew_buffer.read_clear) begin
        row_read_cleared[n] = 1'b1;
        read_clear_last[n] = $realtime;
        for (int m = 0; m < 4; m++)
          row_written[n][m] = '0;
      end else if (row_write_cleared[n] && row_read_cleared[n] &&
                   !(write_clear_first[n] > read_clear_last[n] &&
                     $realtime - write_clear_first[n] <= ROW_CROSSING_NS)) begin
        for (int m = 0; m < 4; m++) begin
          automatic logic [6:0] read_row = dut.gen_phy[n].u_deskew_buffer.read_row[m];
          automatic logic [6:0] release_row = dut.gen_phy[n].u_deskew_buffer.read_rows[m][6:0];
          automatic logic [7:0] write_rows = dut.gen_phy[n].u_deskew_buffer.write_rows[m];
          automatic logic [7:0] read_rows = dut.gen_phy[n].u_deskew_buffer.read_rows[m];
          assert (!dut.gen_phy[n].u_deskew_buffer.read_enable[m] || row_written[n][m][read_row])
          else row_fault(n, m, "read", read_row, write_rows, read_rows);
          assert (!dut.gen_phy[n].u_deskew_buffer.release_row[m] || row_written[n][m][release_row])
          else row_fault(n, m, "release", release_row, write_rows, read_rows);
          row_reads += dut.gen_phy[n].u_deskew_buffer.read_enable[m];
          row_releases += dut.gen_phy[n].u_deskew_buffer.release_row[m];
          if (dut.gen_phy[n].u_deskew_buffer.release_row[m])
            row_written[n][m][release_row] = 1'b0;
        end
      end
    end
  end
`else
  int     row_faults = 0;
  string  row_first_fault = "";
  longint row_reads = 0;
  longint row_releases = 0;
`endif

  // control outputs once the core reset pin is high
  bit    x_check_on = 1'b0;
  int    x_faults = 0;
  string x_first_fault = "";

  always @(negedge clk_core)
    if (x_check_on && rst_core_n === 1'b1 &&
        $isunknown({odu_valid, odu_jc, cfg_in_ready, cfg_out_valid, cfg_out_last})) begin
      x_faults++;
      if (x_faults == 1)
        x_first_fault = $sformatf("odu_valid %b, odu_jc %h, cfg_in_ready %b, cfg_out_valid %b, cfg_out_last %b at %0.2f ns",
                                  odu_valid, odu_jc, cfg_in_ready, cfg_out_valid, cfg_out_last, $realtime);
    end

  // the core reset and the receive resets of `rx` fall together and are held for the minimum
  // length; the earlier rises then, and the later `offset` core periods after it (the receive
  // resets later for a positive offset). the receive resets of `others` rise with the core reset
  task automatic reset_pair(input logic [3:0] rx, input logic [3:0] others, input int offset,
                            output realtime core_release, output realtime rx_release);
    core_quiet  = 1'b1;
    quiet_edges = 0;
    rst_core_n  = 1'b0;
    for (int k = 1; k <= 6; k++)
      request_history[k] = 1'b0;
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    for (int n = 0; n < 4; n++)
      if (rx[n])
        rst_rx_n[n] = 1'b0;
    #(reset_length);

    if (offset < 0) begin
      for (int n = 0; n < 4; n++)
        if (rx[n])
          rst_rx_n[n] = 1'b1;
      rx_release = $realtime;
      #(-offset * core_period);
    end
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++)
      if (others[n])
        rst_rx_n[n] = 1'b1;
    core_release = $realtime;
    if (offset >= 0) begin
      #(offset * core_period);
      for (int n = 0; n < 4; n++)
        if (rx[n])
          rst_rx_n[n] = 1'b1;
      rx_release = $realtime;
    end
  endtask

  // the core reset and the receive resets of +target (phy0 to phy3, or all) asserted together and
  // released +offset core periods apart, from a random start of registers and macro contents. the
  // seed draws the ppm end, the receive clock phases, the phys' offsets and whether the resets hit
  // the block at power-up (idle) or while it delivers data (traffic)
  task automatic test_reset_together();
    localparam int SPACING = 1001;
    // a phy locks at the third overhead that it counts and is ready at the fourth good one with the
    // frame index known, which is at most the ninth, because the multiframe starts within three
    // overheads of the lock. the first overhead that counts comes within a frame of the release, and
    // the group aligns on the marks of the frame in which the last phy became ready
    localparam int ALIGN_FRAMES = 10;
    localparam int DATA_FRAMES = 20;
    string      target = "all";
    int         offset = 0;
    logic [3:0] rx;
    logic [3:0] others;
    real        ppm;
    bit         traffic;
    realtime    core_release;
    realtime    rx_release;
    realtime    late_release;
    realtime    frame_time;
    realtime    limit;
    real        ready_frames [4];
    real        aligned_frames = -1.0;
    int         align_frame;
    int         align_phase = -1;
    int         data_frame = -1;
    int         words_before;
    longint     blocks_before;
    int         row_faults_before;
    longint     reads_before;
    longint     releases_before;
    bit         aligned;
    logic [7:0] events;
    logic [31:0] status;
    string      reasons = "";
    string      data_reasons = "";
    string      line;
    string      group;
    void'($value$plusargs("target=%s", target));
    void'($value$plusargs("offset=%d", offset));
    group = {"reset_together/", target};
    if (!PROBES_BUILT) begin
      fail("the reader and row probes are not built in (BENCH_PROBES)");
      return;
    end
    if (target == "all")
      rx = 4'b1111;
    else if (target.len() == 4 && target.substr(0, 2) == "phy" && target[3] >= "0" && target[3] <= "3")
      rx = 4'b0001 << (target[3] - "0");
    else begin
      fail($sformatf("unknown target %s", target));
      return;
    end

    // draws
    ppm = (random_below(2) == 0) ? 100.0 : -100.0;
    traffic = random_below(2);
    others = traffic ? 4'b0000 : ~rx;
    for (int n = 0; n < 4; n++)
      tx_offset[n] = random_below(200);
    setup_common(SPACING, make_calendar(77, seed, -1), ppm);
    $display("reset_together: target %s, offset %0d core periods (%s), seed %0d: %s start, %s ppm, receive clock phases %0.3f %0.3f %0.3f %0.3f ns, phys %0d %0d %0d %0d blocks behind",
             target, offset, (offset < 0) ? "receive reset released first" : (offset > 0) ?
             "core reset released first" : "released together", seed, traffic ? "traffic" : "idle",
             (ppm > 0.0) ? "+100" : "-100",
             rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3], tx_offset[0], tx_offset[1], tx_offset[2],
             tx_offset[3]);
    start_state_check();
    reset_pins_fall();
    streams_start(spacing_now);
    streams_on = 1'b1;
    clocks_on  = 1'b1;
    framer_on  = 1'b1;
    restart_allowed = 1'b1;

    // power-up, then a point in the traffic
    if (traffic) begin
      #(reset_length);
      rst_core_n = 1'b1;
      for (int n = 0; n < 4; n++)
        rst_rx_n[n] = 1'b1;
      settings_after_reset();
      settle(3000, 500, "power-up");
      core_cycles(random_below(SPACING));
      #((random32() % 640) / 1000.0);
    end

    // resets
    restart_allowed = 1'b0;
    cm_check_on = 1'b0;
    words_before = data_words;
    blocks_before = blocks_checked;
    row_faults_before = row_faults;
    reads_before = row_reads;
    releases_before = row_releases;
    x_faults = 0;
    probe_clear();
    probe_on = 1'b1;
    x_check_on = 1'b1;
    case_start();
    fork
      reset_pair(rx, others, offset, core_release, rx_release);
      settings_after_reset();
    join
    late_release = (core_release > rx_release) ? core_release : rx_release;
    frame_time = SPACING * core_period;

    // relock and alignment
    for (int n = 0; n < 4; n++)
      ready_frames[n] = -1.0;
    limit = late_release + ALIGN_FRAMES * frame_time;
    while (!reader_aligned() && $realtime < limit) begin
      @(negedge clk_core);
`ifdef BENCH_PROBES
      for (int n = 0; n < 4; n++)
        if (rx[n] && ready_frames[n] < 0.0 && dut.phy_ready[n] === 1'b1)
          ready_frames[n] = ($realtime - late_release) / frame_time;
`endif
    end
    aligned = reader_aligned();
    if (aligned)
      aligned_frames = ($realtime - late_release) / frame_time;
    else
      reasons = {reasons, $sformatf(", rule 1: not aligned within %0d overhead frames", ALIGN_FRAMES)};

    // data from the first data frame on. the frame that follows the alignment is measured, Cm is
    // committed at the start of the next and data flows in the one after, the third frame to
    // start after the alignment. the mapper takes a request through registers and the probe sees
    // the alignment half a cycle late, so one within eight cycles of a frame start may count for
    // either frame
    if (aligned) begin
      align_frame = framer_frames;
      align_phase = framer_cycle;
      while (data_words == words_before && framer_frames < align_frame + 5)
        @(negedge clk_core);
      if (data_words == words_before) begin
        data_reasons = ", rule 3: no data word within five odu frames of the alignment";
      end else begin
        data_frame = framer_frames - align_frame;
        if (!(data_frame == 3 || (data_frame == 2 && align_phase <= 8) ||
              (data_frame == 4 && framer_length - align_phase <= 8)))
          data_reasons = {data_reasons, $sformatf(", rule 3: first data word in odu frame %0d after the alignment, %0d cycles into a frame",
                                                  data_frame, align_phase)};
        cm_expect(77, 77, 1);
        wait_frames(DATA_FRAMES);
        cm_check_on = 1'b0;
        if (blocks_checked - blocks_before < 2000)
          data_reasons = {data_reasons, $sformatf(", rule 3: %0d blocks checked", blocks_checked - blocks_before)};
      end
    end
    probe_on = 1'b0;
    x_check_on = 1'b0;
    events_read(events);
    reg_read(REG_PHY_STATUS, status);

    if (row_faults != row_faults_before)
      reasons = {reasons, $sformatf(", rule 2: %0d row reads or releases before the write (%s)",
                                    row_faults - row_faults_before, row_first_fault)};
    reasons = {reasons, data_reasons};
    if (case_errors > 0)
      reasons = {reasons, $sformatf(", rule 3: %0d errors (%s)", case_errors, case_reason)};
    if (probe_overflows > 0 || probe_underflows > 0 || events[EV_OVERFLOW] || events[EV_UNDERFLOW])
      reasons = {reasons, $sformatf(", rule 4: elastic buffer overflow in %0d cycles, underflow in %0d cycles, events %b",
                                    probe_overflows, probe_underflows, events)};
    if (x_faults > 0)
      reasons = {reasons, $sformatf(", rule 5: %0d cycles with an unknown control output (%s)", x_faults,
                                    x_first_fault)};

    line = $sformatf("seed %0d, %s start, %s ppm; core release %0.2f ns, receive release %0.2f ns; ready after",
                     seed, traffic ? "traffic" : "idle", (ppm > 0.0) ? "+100" : "-100", core_release, rx_release);
    for (int n = 0; n < 4; n++)
      if (rx[n])
        line = {line, $sformatf(" %0.2f", ready_frames[n])};
    line = {line, $sformatf(" and aligned after %0.2f overhead frames (limit %0d); aligned %0d cycles into an odu frame, first data word in odu frame %0d counted from it; %0d blocks checked; %0d row reads and %0d releases checked; fill %0d..%0d; events %b; deskew overflow %b (%0d cycles)",
                            aligned_frames, ALIGN_FRAMES, align_phase, data_frame, blocks_checked - blocks_before,
                            row_reads - reads_before, row_releases - releases_before,
                            probe_fill_low, probe_fill_high, events, status[19:16], probe_deskew_overflows)};
    cases_run++;
    case_open = 1'b0;
    if (reasons.len() == 0) begin
      $display("case %s:%0d: PASS %s", group, offset, line);
    end else begin
      cases_failed++;
      $display("case %s:%0d: FAIL %s; %s", group, offset, reasons.substr(2, reasons.len() - 1), line);
    end
    $display("reset_together: %0d cases, %0d passed, %0d failed", cases_run, cases_run - cases_failed,
             cases_failed);
  endtask

  // a second test in one run starts from the bench's power-on state, with every reset asserted and the
  // framer stopped
  task automatic bench_restart();
    realtime restart_time;
    core_quiet  = 1'b1;
    quiet_edges = 0;
    rst_core_n  = 1'b0;
    framer_on      = 1'b0;
    framer_paused  = 1'b0;
    manual_framer  = 1'b0;
    framer_length  = FULL_FRAME;
    restart_allowed = 1'b0;
    control_period = 16;
    cm_check_on = 1'b0;
    set_rx_ppm(0.0);
    set_phy_map(8'hE4);
    for (int n = 0; n < 4; n++) begin
      rst_rx_n[n]  = 1'b0;
      rx_phase[n]  = 0.0;
      pcs_valid[n] = 1'b0;
      pcs_data[n]  = '0;
      tx_offset[n] = 0;
      tx_hold[n]   = 0;
      gap_phase[n] = 0;
      frame_gap_at[n] = -1;
      frame_gap_taken[n] = -1;
      hold_at[n] = -1;
      decoy_frame[n] = -1;
      phy_number_sent[n] = 8'(n);
    end
    for (int k = 1; k <= 6; k++) begin
      request_history[k]  = 1'b0;
      position_history[k] = 0;
    end
    cm_frame = 0;
    cm_next  = 0;
    stream_reset();
    restart_time = $realtime;
    rephase_time = 2.56 * $floor(restart_time / 2.56) + 20.48;
    for (int n = 0; n < 4; n++)
      clock_rephase[n] = 1'b1;
    #(rephase_time + 10.0 - $realtime);
  endtask

  // main

  initial begin
    int  limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.64;
    random_state = 64'h5DEECE66D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (random_state == 0)
      random_state = 1;
    errors = 0;
    set_phy_map(8'hE4);
    for (int n = 0; n < 4; n++) begin
      rst_rx_n[n]  = 1'b0;
      pcs_valid[n] = 1'b0;
      pcs_data[n]  = '0;
      tx_offset[n] = 0;
      gap_phase[n] = 0;
      frame_gap_at[n] = -1;
      frame_gap_taken[n] = -1;
      hold_at[n] = -1;
      decoy_frame[n] = -1;
      phy_number_sent[n] = 8'(n);
    end
    for (int k = 1; k <= 6; k++) begin
      request_history[k]  = 1'b0;
      position_history[k] = 0;
    end
    stream_reset();
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    check_vectors();

    case (test_name)
      "switch", "marks", "resets": limit_us = 200;
      "cswitch", "rmin", "rcross", "racc", "mgaps", "restart_skew", "core_reset": limit_us = 20000;
      "reset_together": limit_us = 400;
      default: limit_us = 120;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: %s still running after %0d us", test_name, limit_us);
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload":  test_workload();
      "lock":      test_lock();
      "calendars": test_calendars();
      "switch":    test_switch();
      "skew": begin
        test_skew();
        bench_restart();
        test_late_restart();
      end
      "late_phy":  test_late_phy();
      "ppm":       test_ppm();
      "framer":    test_framer();
      "resets":    test_resets();
      "config": begin
        test_config();
        bench_restart();
        test_overflow_held();
      end
      "start": begin
        test_start();
        bench_restart();
        test_realign_commit();
      end
      "marks": begin
        test_marks();
        bench_restart();
        test_short_spacing();
        bench_restart();
        test_head_release();
      end
      "realign_commit": test_realign_commit();
      "late_restart": test_late_restart();
      "overflow_held": test_overflow_held();
      "short_spacing": test_short_spacing();
      "short_skew": test_short_skew();
      "head_release": test_head_release();
      "skew_point": test_skew_point();
      "cswitch":   test_calendar_switch();
      "rmin":      test_reset_min();
      "rcross":    test_reset_crossing();
      "racc":      test_reset_access();
      "mgaps":     test_marker_gaps();
      "restart_skew": test_restart_skew();
      "core_reset": test_core_reset_phase();
      "reset_together": test_reset_together();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d blocks checked, %0d data words, %0d stuff words, %0d frames", test_name, blocks_checked,
             data_words, stuff_words, frames_seen);
    if (blocks_checked == 0 && test_name != "config" && test_name != "skew" && test_name != "skew_point" &&
        test_name != "restart_skew" && test_name != "reset_together")
      fail("no block checked");
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
