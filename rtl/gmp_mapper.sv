module gmp_mapper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         odu_req_in,
  input  logic [8:0]   odu_pos_in,
  output logic [255:0] odu_data_out,
  output logic         odu_valid_out,
  output logic [47:0]  odu_jc_out,
  output logic         eb_read_enable,
  input  logic [255:0] eb_read_data,
  input  logic [7:0]   eb_fill,
  input  logic         eb_underflow,
  output logic         eb_flush,
  // only whole bytes of the gearbox count
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   gear_bits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         aligned,
  input  logic [6:0]   equipped,
  input  logic         calendar_switch,
  input  logic [6:0]   equipped_coming,
  input  logic [6:0]   equipped_other,
  input  logic         switch_pending,
  output logic         reader_run,
  output logic [8:0]   cm_current,
  output logic         sequence_error,
  input  logic [7:0]   fill_target
);

  localparam logic [8:0]  LAST_POSITION    = 9'd475;
  localparam logic [8:0]  PREPARE_POSITION = 9'd384;
  localparam logic [8:0]  OTHER_POSITION   = 9'd288;
  localparam logic [8:0]  CM_MAX           = 9'd476;
  localparam logic [12:0] FEED_DIVISOR     = 13'd2560;
  localparam logic [7:0]  DEAD_BAND        = 8'd40;
  localparam logic [7:0]  SMALL_ERROR      = 8'd2;
  localparam logic [7:0]  SWITCH_BIAS      = 8'd36;
  localparam logic [4:0]  MULTIPLY_STEPS   = 5'd12;
  localparam logic [4:0]  FEED_STEPS       = 5'd17;
  localparam logic [4:0]  RELEASE_STEPS    = 5'd20;
  localparam logic [15:0] READER_LATENCY   = 16'd22;

  typedef enum logic [3:0] {
    PREP_IDLE,
    PREP_LOAD,
    PREP_MULTIPLY,
    PREP_FEED_LOAD,
    PREP_FEED_DIVIDE,
    PREP_ERROR,
    PREP_MAGNITUDE,
    PREP_CORRECT,
    PREP_SUM,
    PREP_CLAMP,
    PREP_RELEASE_LOAD,
    PREP_RELEASE_DIVIDE,
    PREP_STORE
  } prep_state_t;

  // east input registers
  logic       request;
  logic [8:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request  <= 1'b0;
      position <= '0;
    end else begin
      request  <= odu_req_in;
      position <= odu_pos_in;
    end
  end

  // request decode
  // position 0 always opens a frame. other requests count as the expected position, and the
  // request after position 475 opens a frame whatever it carries
  logic [8:0] expected;
  logic       frame_start;
  logic       prepare_now;
  logic       other_now;

  assign frame_start = request & ((position == '0) | (expected == '0));
  assign prepare_now = request & ~frame_start & (expected == PREPARE_POSITION);
  assign other_now   = request & ~frame_start & (expected == OTHER_POSITION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
    end else if (frame_start) begin
      expected <= 9'd1;
    end else if (request) begin
      expected <= (expected == LAST_POSITION) ? 9'd0 : expected + 9'd1;
    end
  end

  logic request_s2;
  logic start_s2;
  logic prepare_s2;
  logic other_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_s2     <= 1'b0;
      start_s2       <= 1'b0;
      prepare_s2     <= 1'b0;
      other_s2       <= 1'b0;
      sequence_error <= 1'b0;
    end else begin
      request_s2     <= request;
      start_s2       <= frame_start;
      prepare_s2     <= prepare_now;
      other_s2       <= other_now;
      sequence_error <= request & (position != expected);
    end
  end

  // frame length
  logic [15:0] frame_cycles;
  logic [15:0] frame_length;
  logic        started;
  logic        length_known;
  logic        aligned_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cycles <= '0;
      frame_length <= '0;
      started      <= 1'b0;
      length_known <= 1'b0;
    end else if (frame_start) begin
      frame_cycles <= 16'd1;
      frame_length <= frame_cycles;
      started      <= 1'b1;
      length_known <= started;
    end else if (frame_cycles != 16'hffff) begin
      frame_cycles <= frame_cycles + 16'd1;
    end
  end

  // a value prepared in the frame of an alignment would send data for a frame whose fill was never
  // measured, so only a frame that began aligned prepares one
  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      aligned_frame <= 1'b0;
    end else if (frame_start) begin
      aligned_frame <= 1'b1;
    end
  end

  // start sequence state
  logic        running;
  logic        filling;
  logic        run_frame;
  logic [15:0] release_at;
  logic        release_due;
  logic        prep_valid;
  logic [8:0]  prep_cm;
  logic [8:0]  prep_ff;
  logic [11:0] prep_residual;
  logic [15:0] prep_release;
  logic [6:0]  prep_equipped;
  logic        other_valid;
  logic [8:0]  other_cm;
  logic [8:0]  other_ff;
  logic [11:0] other_residual;
  logic [6:0]  other_equipped;
  logic        use_other;
  logic        commit_prep;

  // a switch that the receive units have seen after the frame's own run is committed from the run
  // made ahead for the other calendar, even when the reader has not yet reached its marks
  assign release_due = frame_cycles >= release_at;
  assign use_other   = other_valid & (other_equipped == equipped_coming) & (prep_equipped != equipped_coming);
  assign commit_prep = aligned & (use_other | prep_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      running <= 1'b0;
      filling <= 1'b0;
    end else if (filling && (frame_start || release_due)) begin
      running <= 1'b1;
      filling <= 1'b0;
    end else if (!running && frame_start && prep_valid) begin
      filling <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_at <= '0;
      run_frame  <= 1'b0;
    end else if (frame_start) begin
      release_at <= prep_release;
      run_frame  <= aligned & (running | filling);
    end
  end

  assign reader_run = running;
  assign eb_flush   = ~running;

  // commit
  // the first commit after a stop takes the feed-forward value alone, because the fill says
  // nothing yet
  logic [8:0]  frame_cm;
  logic [8:0]  next_cm;
  logic [11:0] residual;
  logic [5:0]  sum_cnd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cm <= '0;
      next_cm  <= '0;
      residual <= '0;
      sum_cnd  <= '0;
    end else if (frame_start) begin
      frame_cm <= next_cm;
      sum_cnd  <= gear_bits[8:3];
      if (!commit_prep) begin
        next_cm  <= '0;
        residual <= '0;
      end else if (use_other) begin
        next_cm  <= (!running && !filling) ? other_ff : other_cm;
        residual <= other_residual;
      end else if (!running && !filling) begin
        next_cm  <= prep_ff;
        residual <= prep_residual;
      end else begin
        next_cm  <= prep_cm;
        residual <= prep_residual;
      end
    end
  end

  assign cm_current = frame_cm;

  // sigma-delta accumulator
  // word j is data when acc(j-1) + Cm reaches 476, the same test as acc(j) < Cm. comparing acc
  // with 476 - Cm from a register keeps the loop to one adder and a select
  logic [8:0] frame_gap;
  logic [8:0] accumulator;
  logic [9:0] wrapped;
  logic [8:0] stepped;
  logic       wrap;
  logic       first_data;
  logic [8:0] first_value;
  logic       data_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_gap <= CM_MAX;
    end else begin
      frame_gap <= CM_MAX - frame_cm;
    end
  end

  assign wrapped     = {1'b0, accumulator} - {1'b0, frame_gap};
  assign stepped     = accumulator + frame_cm;
  assign wrap        = ~wrapped[9];
  assign first_data  = frame_cm == CM_MAX;
  assign first_value = first_data ? 9'd0 : frame_cm;
  assign data_word   = start_s2 ? first_data : wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (request_s2) begin
      if (start_s2) begin
        accumulator <= first_value;
      end else if (wrap) begin
        accumulator <= wrapped[8:0];
      end else begin
        accumulator <= stepped;
      end
    end
  end

  // word pipeline
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;
  logic read_s4;
  logic take_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3       <= 1'b0;
      valid_s4       <= 1'b0;
      valid_s5       <= 1'b0;
      eb_read_enable <= 1'b0;
      read_s4        <= 1'b0;
      take_s5        <= 1'b0;
    end else begin
      valid_s3       <= request_s2;
      valid_s4       <= valid_s3;
      valid_s5       <= valid_s4;
      eb_read_enable <= request_s2 & data_word & running;
      read_s4        <= eb_read_enable;
      take_s5        <= read_s4 & ~eb_underflow;
    end
  end

  // jc bytes
  // the crcs are worked a byte or five bits a cycle behind the commit, in step with the word
  // pipeline, so the bytes change with the answer to the position 0 request
  function automatic logic [7:0] crc8_update(input logic [7:0] crc_in, input logic [7:0] bits);
    logic [7:0] crc;
    crc = crc_in;
    for (int i = 7; i >= 0; i--) begin
      if (crc[7] ^ bits[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h0d;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [4:0] crc5_update(input logic [4:0] crc_in, input logic [4:0] bits);
    logic [4:0] crc;
    crc = crc_in;
    for (int i = 4; i >= 0; i--) begin
      if (crc[4] ^ bits[i]) begin
        crc = {crc[3:0], 1'b0} ^ 5'h03;
      end else begin
        crc = {crc[3:0], 1'b0};
      end
    end
    return crc;
  endfunction

  logic       increment;
  logic       decrement;
  logic [7:0] jc1_s3;
  logic [7:0] jc2_s3;
  logic [9:0] sum_s3;
  logic [7:0] jc1_s4;
  logic [7:0] jc2_s4;
  logic [9:0] sum_s4;
  logic [7:0] crc8_s4;
  logic [4:0] crc5_s4;
  logic [7:0] jc1_s5;
  logic [7:0] jc2_s5;
  logic [9:0] sum_s5;
  logic [7:0] crc8_s5;
  logic [4:0] crc5_s5;
  logic       start_s3;
  logic       start_s4;
  logic       start_s5;

  assign increment = next_cm != frame_cm && next_cm != frame_cm - 9'd1;
  assign decrement = next_cm != frame_cm && next_cm != frame_cm + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jc1_s3   <= '0;
      jc2_s3   <= '0;
      sum_s3   <= '0;
      jc1_s4   <= '0;
      jc2_s4   <= '0;
      sum_s4   <= '0;
      crc8_s4  <= '0;
      crc5_s4  <= '0;
      jc1_s5   <= '0;
      jc2_s5   <= '0;
      sum_s5   <= '0;
      crc8_s5  <= '0;
      crc5_s5  <= '0;
      start_s3 <= 1'b0;
      start_s4 <= 1'b0;
      start_s5 <= 1'b0;
    end else begin
      jc1_s3   <= {5'd0, next_cm[8:6]};
      jc2_s3   <= {next_cm[5:0], increment, decrement};
      sum_s3   <= {4'd0, sum_cnd};
      jc1_s4   <= jc1_s3;
      jc2_s4   <= jc2_s3;
      sum_s4   <= sum_s3;
      crc8_s4  <= crc8_update(8'd0, jc1_s3);
      crc5_s4  <= crc5_update(5'd0, sum_s3[9:5]);
      jc1_s5   <= jc1_s4;
      jc2_s5   <= jc2_s4;
      sum_s5   <= sum_s4;
      crc8_s5  <= crc8_update(crc8_s4, jc2_s4);
      crc5_s5  <= crc5_update(crc5_s4, sum_s4[4:0]);
      start_s3 <= start_s2;
      start_s4 <= start_s3;
      start_s5 <= start_s4;
    end
  end

  // east output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odu_valid_out <= 1'b0;
      odu_data_out  <= '0;
      odu_jc_out    <= '0;
    end else begin
      odu_valid_out <= valid_s5;
      odu_data_out  <= eb_read_data & {256{take_s5}};
      if (start_s5) begin
        odu_jc_out <= {jc1_s5, jc2_s5, crc8_s5, sum_s5[9:2], sum_s5[1:0], 1'b0, crc5_s5, 8'h00};
      end
    end
  end

  // per-frame arithmetic
  // restarted at position 384 and on a calendar switch, and dropped at a frame start so that a
  // result always uses the residual in force. a run takes 58 cycles, and the next frame start
  // comes at least 92 cycles after the position 384 request
  prep_state_t prep_state;
  logic [4:0]  prep_count;
  logic [15:0] sample_length;
  logic [11:0] sample_rate;
  logic [7:0]  sample_fill;
  logic [7:0]  sample_target;
  logic        sample_correct;
  logic        sample_known;
  logic        sample_other;
  logic        sample_bias;
  logic [6:0]  sample_equipped;
  logic [7:0]  sample_aim;
  logic        run_start;
  logic        other_start;
  logic        switch_up;
  logic [7:0]  aim_low;
  logic [8:0]  aim_high;
  logic [9:0]  other_step;
  logic [8:0]  step_magnitude;
  logic [7:0]  switch_bias;
  logic [27:0] product;
  logic [16:0] partial;
  logic [11:0] remainder;
  logic [19:0] quotient;
  logic [12:0] divisor;
  logic [12:0] shifted;
  logic [11:0] trial;
  logic        fits;
  logic [16:0] feed_forward;
  logic [11:0] feed_residual;
  logic [8:0]  fill_error;
  logic        error_negative;
  logic [7:0]  error_magnitude;
  logic [4:0]  correction;
  logic [17:0] corrected;
  logic [8:0]  clamped_cm;
  logic [8:0]  clamped_ff;
  logic [16:0] release_margin;
  logic        release_late;
  logic        last_step;

  assign partial   = {1'b0, product[27:12]} + (product[0] ? {1'b0, sample_length} : 17'd0);
  assign divisor   = (prep_state == PREP_FEED_DIVIDE) ? FEED_DIVISOR : {1'b0, sample_rate};
  assign shifted   = {remainder, quotient[19]};
  assign fits      = shifted >= divisor;
  assign trial     = shifted[11:0] - divisor[11:0];
  assign last_step = prep_count == 5'd1;
  assign release_margin = {1'b0, sample_length} - {1'b0, quotient[15:0]} - {1'b0, READER_LATENCY};
  assign release_late   = release_margin[16] | (quotient[19:16] != 4'd0);

  // the run for the other calendar goes at position 288 while a switch is pending, and any other
  // start takes precedence over it
  assign other_start = other_s2 & switch_pending & ~calendar_switch;
  assign run_start   = prepare_s2 | calendar_switch | other_start;
  assign switch_up   = equipped_other > equipped;
  assign aim_low     = (fill_target > switch_bias) ? fill_target - switch_bias : 8'd0;
  assign aim_high    = {1'b0, fill_target} + {1'b0, switch_bias};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
      prep_count <= '0;
    end else if (run_start) begin
      prep_state <= PREP_LOAD;
    end else if (frame_start) begin
      prep_state <= PREP_IDLE;
    end else begin
      case (prep_state)
        PREP_LOAD: begin
          prep_state <= PREP_MULTIPLY;
          prep_count <= MULTIPLY_STEPS;
        end
        PREP_MULTIPLY: begin
          prep_count <= prep_count - 5'd1;
          if (last_step) begin
            prep_state <= PREP_FEED_LOAD;
          end
        end
        PREP_FEED_LOAD: begin
          prep_state <= PREP_FEED_DIVIDE;
          prep_count <= FEED_STEPS;
        end
        PREP_FEED_DIVIDE: begin
          prep_count <= prep_count - 5'd1;
          if (last_step) begin
            prep_state <= PREP_ERROR;
          end
        end
        PREP_ERROR: begin
          prep_state <= PREP_MAGNITUDE;
        end
        PREP_MAGNITUDE: begin
          prep_state <= PREP_CORRECT;
        end
        PREP_CORRECT: begin
          prep_state <= PREP_SUM;
        end
        PREP_SUM: begin
          prep_state <= PREP_CLAMP;
        end
        PREP_CLAMP: begin
          prep_state <= PREP_RELEASE_LOAD;
        end
        PREP_RELEASE_LOAD: begin
          prep_state <= PREP_RELEASE_DIVIDE;
          prep_count <= RELEASE_STEPS;
        end
        PREP_RELEASE_DIVIDE: begin
          prep_count <= prep_count - 5'd1;
          if (last_step) begin
            prep_state <= PREP_STORE;
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  // samples
  // while a switch is pending the fill is aimed at the far side of its band, so that the stale
  // frames after the switch move it across the band instead of out of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_length   <= '0;
      sample_rate     <= '0;
      sample_fill     <= '0;
      sample_target   <= '0;
      sample_aim      <= '0;
      sample_correct  <= 1'b0;
      sample_other    <= 1'b0;
      sample_bias     <= 1'b0;
      sample_equipped <= '0;
    end else if (run_start) begin
      sample_length   <= frame_length;
      sample_fill     <= eb_fill;
      sample_target   <= fill_target;
      sample_correct  <= run_frame & running;
      sample_other    <= other_start;
      sample_bias     <= switch_pending & (switch_bias != '0) & ~other_start & ~calendar_switch;
      if (other_start) begin
        sample_rate     <= {equipped_other, 5'd0} + {5'd0, equipped_other};
        sample_equipped <= equipped_other;
      end else begin
        sample_rate     <= {equipped, 5'd0} + {5'd0, equipped};
        sample_equipped <= equipped;
      end
      if (!switch_pending || switch_bias == '0 || other_start || calendar_switch) begin
        sample_aim <= fill_target;
      end else if (switch_up) begin
        sample_aim <= aim_low;
      end else begin
        sample_aim <= aim_high[8] ? 8'hff : aim_high[7:0];
      end
    end
  end

  // a realignment voids the run in progress, even when the reader aligns again before its result
  // is stored, so that the commit after it is 0
  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      sample_known <= 1'b0;
    end else if (run_start) begin
      sample_known <= length_known & aligned_frame;
    end
  end

  // shift-and-add multiply and restoring divides
  // the residual is preloaded into the upper half, so the product ends as L*E*33 + residual
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product   <= '0;
      remainder <= '0;
      quotient  <= '0;
    end else begin
      case (prep_state)
        PREP_LOAD: begin
          product <= {4'd0, residual, sample_rate};
        end
        PREP_MULTIPLY: begin
          product <= {partial, product[11:1]};
        end
        PREP_FEED_LOAD: begin
          remainder <= {1'b0, product[27:17]};
          quotient  <= {product[16:0], 3'd0};
        end
        PREP_RELEASE_LOAD: begin
          remainder <= '0;
          quotient  <= {{sample_target, 2'd0} + {3'd0, sample_target}, 9'd0};
        end
        PREP_FEED_DIVIDE, PREP_RELEASE_DIVIDE: begin
          remainder <= fits ? trial : shifted[11:0];
          quotient  <= {quotient[18:0], fits};
        end
        default: begin
        end
      endcase
    end
  end

  // fill correction and clamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_forward    <= '0;
      feed_residual   <= '0;
      fill_error      <= '0;
      error_negative  <= 1'b0;
      error_magnitude <= '0;
      correction      <= '0;
      corrected       <= '0;
      clamped_cm      <= '0;
      clamped_ff      <= '0;
    end else begin
      case (prep_state)
        PREP_ERROR: begin
          feed_forward  <= quotient[16:0];
          feed_residual <= remainder;
          fill_error    <= {1'b0, sample_fill} - {1'b0, sample_aim};
        end
        PREP_MAGNITUDE: begin
          error_negative  <= fill_error[8];
          error_magnitude <= fill_error[8] ? 8'd0 - fill_error[7:0] : fill_error[7:0];
        end
        PREP_CORRECT: begin
          if (!sample_correct) begin
            correction <= '0;
          end else if (sample_bias && error_magnitude > SMALL_ERROR) begin
            correction <= (error_magnitude[7:2] > 6'd31) ? 5'd31 :
                          (error_magnitude[7:2] == 6'd0) ? 5'd1 : error_magnitude[6:2];
          end else if (error_magnitude > DEAD_BAND) begin
            correction <= error_magnitude[7:3];
          end else if (error_magnitude > SMALL_ERROR) begin
            correction <= 5'd1;
          end else begin
            correction <= '0;
          end
        end
        PREP_SUM: begin
          if (error_negative) begin
            corrected <= {1'b0, feed_forward} - {13'd0, correction};
          end else begin
            corrected <= {1'b0, feed_forward} + {13'd0, correction};
          end
        end
        PREP_CLAMP: begin
          if (corrected[17]) begin
            clamped_cm <= '0;
          end else if (corrected[16:0] > {8'd0, CM_MAX}) begin
            clamped_cm <= CM_MAX;
          end else begin
            clamped_cm <= corrected[8:0];
          end
          if (feed_forward > {8'd0, CM_MAX}) begin
            clamped_ff <= CM_MAX;
          end else begin
            clamped_ff <= feed_forward[8:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // prepared values
  // the release divide gives the cycles needed to fill the buffer to its target at the new
  // rate. the reader is released that long before the frame is expected to end, plus the
  // cycles from the release to its first word in the buffer.
  // a start uses only a result sampled while aligned. a sample taken before the alignment
  // sees E = 0, which would commit Cm = 0 and release the reader a whole frame early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_valid    <= 1'b0;
      prep_cm       <= '0;
      prep_ff       <= '0;
      prep_residual <= '0;
      prep_release  <= '0;
      prep_equipped <= '0;
    end else if (!aligned) begin
      prep_valid    <= 1'b0;
    end else if (prep_state == PREP_STORE && !sample_other) begin
      prep_valid    <= sample_known;
      prep_cm       <= clamped_cm;
      prep_ff       <= clamped_ff;
      prep_residual <= feed_residual;
      prep_release  <= release_late ? 16'd0 : release_margin[15:0];
      prep_equipped <= sample_equipped;
    end
  end

  // the fill is moved by the change of Cm that the switch brings, at most SWITCH_BIAS words, which
  // centres the two stale frames of the largest excursion on the target
  assign step_magnitude = other_step[9] ? 9'd0 - other_step[8:0] : other_step[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_step  <= '0;
      switch_bias <= '0;
    end else begin
      if (!switch_pending) begin
        other_step <= '0;
      end else if (prep_state == PREP_STORE && sample_other) begin
        other_step <= {1'b0, clamped_ff} - {1'b0, prep_ff};
      end
      if (step_magnitude < {1'b0, SWITCH_BIAS}) begin
        switch_bias <= step_magnitude[7:0];
      end else begin
        switch_bias <= SWITCH_BIAS;
      end
    end
  end

  // the other calendar's result serves only the next commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      other_valid    <= 1'b0;
      other_cm       <= '0;
      other_ff       <= '0;
      other_residual <= '0;
      other_equipped <= '0;
    end else if (!aligned || frame_start) begin
      other_valid    <= 1'b0;
    end else if (prep_state == PREP_STORE && sample_other) begin
      other_valid    <= sample_known;
      other_cm       <= clamped_cm;
      other_ff       <= clamped_ff;
      other_residual <= feed_residual;
      other_equipped <= sample_equipped;
    end
  end

endmodule
