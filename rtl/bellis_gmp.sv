module bellis_gmp #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_rx2,
  input  logic         clk_rx3,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic         clk_test,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [263:0] pcs0_data,
  input  logic         pcs0_valid,
  input  logic [263:0] pcs1_data,
  input  logic         pcs1_valid,
  input  logic [263:0] pcs2_data,
  input  logic         pcs2_valid,
  input  logic [263:0] pcs3_data,
  input  logic         pcs3_valid,

  input  logic         odu_req,
  input  logic [8:0]   odu_pos,
  output logic [255:0] odu_data,
  output logic         odu_valid,
  output logic [47:0]  odu_jc,

  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  input  logic         cfg_in_last,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  output logic         cfg_out_last,
  input  logic         cfg_out_ready
);

  localparam int PHYS = 4;
  localparam int STATUS_WIDTH = 60;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // per-phy port bundles
  logic [PHYS-1:0]         clk_rx_port;
  logic [PHYS-1:0]         rst_rx_port_n;
  logic [PHYS-1:0][263:0]  pcs_data;
  logic [PHYS-1:0]         pcs_valid;

  assign clk_rx_port   = {clk_rx3, clk_rx2, clk_rx1, clk_rx0};
  assign rst_rx_port_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  assign pcs_data      = {pcs3_data, pcs2_data, pcs1_data, pcs0_data};
  assign pcs_valid     = {pcs3_valid, pcs2_valid, pcs1_valid, pcs0_valid};

  // core clock and reset
  logic clk_core_tree;
  logic rst_core_sync_n;
  logic core_reset_level;

  clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (clk_core_tree)
  );

  reset_sync u_reset_sync_core (
    .clk        (clk_core_tree),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  assign core_reset_level = ~rst_core_sync_n;

  // core side of the phy crossings
  logic [PHYS-1:0]                   rx_in_reset;
  logic [PHYS-1:0][STATUS_WIDTH-1:0] status_core;
  logic [PHYS-1:0]                   status_valid;
  logic [PHYS-1:0]                   phy_locked;
  logic [PHYS-1:0]                   phy_ready;
  logic [PHYS-1:0]                   phy_calendar;
  logic [PHYS-1:0]                   phy_request;
  logic [PHYS-1:0]                   phy_calendar_seen;
  logic [PHYS-1:0][7:0]              phy_number_seen;
  logic [PHYS-1:0][7:0]              phy_crc_errors;
  logic [PHYS-1:0][19:0]             phy_cal_a;
  logic [PHYS-1:0][19:0]             phy_cal_b;

  // deskew buffers to reader
  logic [PHYS-1:0][3:0]       deskew_read_enable;
  logic [PHYS-1:0][3:0][6:0]  deskew_read_row;
  logic [PHYS-1:0][3:0][63:0] deskew_read_payload;
  logic [PHYS-1:0][3:0][1:0]  deskew_read_header;
  logic [PHYS-1:0][3:0]       deskew_read_mark;
  logic [PHYS-1:0][3:0]       deskew_release_row;
  logic [PHYS-1:0][3:0][7:0]  deskew_written_rows;
  logic [PHYS-1:0][7:0]       deskew_round_count;
  logic [PHYS-1:0]            deskew_overflow_seen;
  logic [PHYS-1:0]            deskew_mark_toggle;
  logic [PHYS-1:0][6:0]       deskew_peek_row;
  logic [PHYS-1:0][3:0][2:0]  deskew_peek_tags;

  // settings from the config unit
  logic [15:0]     oh_spacing;
  logic [10:0]     oh_rounds;
  logic [3:0][1:0] phy_map;
  logic [7:0]      fill_target;

  // receive domains
  for (genvar n = 0; n < PHYS; n++) begin : gen_phy

    logic clk_rx_tree;
    logic rst_rx_sync_n;
    logic rx_reset_level;
    logic core_in_reset;

    logic [15:0] rx_oh_spacing;
    logic        rx_settings_valid;

    logic [2:0]       write_count;
    logic [3:0][65:0] write_entry;
    logic [3:0]       write_mark;
    logic             round_step;
    logic             write_overflow;

    logic        locked;
    logic        ready;
    logic        calendar_in_use;
    logic        switch_request;
    logic [7:0]  phy_number;
    logic [7:0]  crc_errors;
    logic [19:0] cal_a;
    logic [19:0] cal_b;

    clock_mux u_clock_mux (
      .clk_func  (clk_rx_port[n]),
      .clk_test  (clk_test),
      .test_mode (test_mode),
      .clk_out   (clk_rx_tree)
    );

    reset_sync u_reset_sync (
      .clk        (clk_rx_tree),
      .rst_n      (rst_rx_port_n[n]),
      .test_mode  (test_mode),
      .rst_sync_n (rst_rx_sync_n)
    );

    assign rx_reset_level = ~rst_rx_sync_n;

    // reset levels, each synchronized and reset on the receiving side
    bit_sync #(.WIDTH(1)) u_core_reset_to_rx (
      .clk      (clk_rx_tree),
      .rst_n    (rst_rx_sync_n),
      .data_in  (core_reset_level),
      .data_out (core_in_reset)
    );

    bit_sync #(.WIDTH(1)) u_rx_reset_to_core (
      .clk      (clk_core_tree),
      .rst_n    (rst_core_sync_n),
      .data_in  (rx_reset_level),
      .data_out (rx_in_reset[n])
    );

    // settings, core to rx
    toggle_handshake #(.WIDTH(16)) u_settings_sync (
      .clk_source           (clk_core_tree),
      .rst_source_n         (rst_core_sync_n),
      .destination_in_reset (rx_in_reset[n]),
      .source_data          (oh_spacing),
      .clk_destination      (clk_rx_tree),
      .rst_destination_n    (rst_rx_sync_n),
      .source_in_reset      (core_in_reset),
      .destination_data     (rx_oh_spacing),
      .destination_valid    (rx_settings_valid)
    );

    rx_unit u_rx_unit (
      .clk             (clk_rx_tree),
      .rst_n           (rst_rx_sync_n),
      .core_in_reset   (core_in_reset),
      .pcs_data        (pcs_data[n]),
      .pcs_valid       (pcs_valid[n]),
      .oh_spacing      (rx_oh_spacing),
      .settings_valid  (rx_settings_valid),
      .write_count     (write_count),
      .write_entry     (write_entry),
      .write_mark      (write_mark),
      .round_step      (round_step),
      .write_overflow  (write_overflow),
      .locked          (locked),
      .ready           (ready),
      .calendar_in_use (calendar_in_use),
      .switch_request  (switch_request),
      .phy_number      (phy_number),
      .crc_errors      (crc_errors),
      .cal_a           (cal_a),
      .cal_b           (cal_b)
    );

    deskew_buffer u_deskew_buffer (
      .clk_write      (clk_rx_tree),
      .rst_write_n    (rst_rx_sync_n),
      .test_enable    (scan_en),
      .core_in_reset  (core_in_reset),
      .write_count    (write_count),
      .write_entry    (write_entry),
      .write_mark     (write_mark),
      .round_step     (round_step),
      .write_overflow (write_overflow),
      .clk_read       (clk_core_tree),
      .rst_read_n     (rst_core_sync_n),
      .rx_in_reset    (rx_in_reset[n]),
      .read_enable    (deskew_read_enable[n]),
      .read_row       (deskew_read_row[n]),
      .read_payload   (deskew_read_payload[n]),
      .read_header    (deskew_read_header[n]),
      .read_mark      (deskew_read_mark[n]),
      .release_row    (deskew_release_row[n]),
      .written_rows   (deskew_written_rows[n]),
      .round_count    (deskew_round_count[n]),
      .overflow_seen  (deskew_overflow_seen[n]),
      .mark_toggle    (deskew_mark_toggle[n]),
      .peek_row       (deskew_peek_row[n]),
      .peek_tags      (deskew_peek_tags[n])
    );

    // the calendar in use also crosses alone, because the status handshake is too slow for the
    // commit that follows a switch late in an odu frame
    bit_sync #(.WIDTH(1)) u_calendar_to_core (
      .clk      (clk_core_tree),
      .rst_n    (rst_core_sync_n),
      .data_in  (calendar_in_use),
      .data_out (phy_calendar_seen[n])
    );

    // status, rx to core
    toggle_handshake #(.WIDTH(STATUS_WIDTH)) u_status_sync (
      .clk_source           (clk_rx_tree),
      .rst_source_n         (rst_rx_sync_n),
      .destination_in_reset (core_in_reset),
      .source_data          ({switch_request, locked, ready, calendar_in_use, phy_number, crc_errors, cal_a, cal_b}),
      .clk_destination      (clk_core_tree),
      .rst_destination_n    (rst_core_sync_n),
      .source_in_reset      (rx_in_reset[n]),
      .destination_data     (status_core[n]),
      .destination_valid    (status_valid[n])
    );

    // lock and ready count only while the core copy is valid
    assign phy_locked[n]      = status_valid[n] & status_core[n][58];
    assign phy_ready[n]       = status_valid[n] & status_core[n][57];
    assign phy_calendar[n]    = status_core[n][56];
    assign phy_request[n]     = status_valid[n] & status_core[n][59];
    assign phy_number_seen[n] = status_core[n][55:48];
    assign phy_crc_errors[n]  = status_core[n][47:40];
    assign phy_cal_a[n]       = status_core[n][39:20];
    assign phy_cal_b[n]       = status_core[n][19:0];

  end

  // core units
  logic [LANES-1:0][65:0] lane_block;
  logic [2:0]             lane_count;
  logic                   aligned;
  logic [6:0]             equipped;
  logic                   calendar_switch;
  logic [6:0]             equipped_coming;
  logic [6:0]             equipped_other;
  logic                   switch_pending;
  logic                   skew_alarm;
  logic                   mark_mismatch;
  logic                   realign;
  logic                   reader_run;

  logic                   word_valid;
  logic [255:0]           word_data;
  logic [8:0]             gear_bits;

  logic                   eb_read_enable;
  logic [255:0]           eb_read_data;
  logic [7:0]             eb_fill;
  logic                   eb_overflow;
  logic                   eb_underflow;
  logic                   eb_flush;

  logic [8:0]             cm_current;
  logic                   sequence_error;

  deskew_reader #(.LANES(LANES)) u_deskew_reader (
    .clk             (clk_core_tree),
    .rst_n           (rst_core_sync_n),
    .read_enable     (deskew_read_enable),
    .read_row        (deskew_read_row),
    .read_payload    (deskew_read_payload),
    .read_header     (deskew_read_header),
    .read_mark       (deskew_read_mark),
    .release_row     (deskew_release_row),
    .written_rows    (deskew_written_rows),
    .round_count     (deskew_round_count),
    .overflow_seen   (deskew_overflow_seen),
    .mark_toggle     (deskew_mark_toggle),
    .rx_in_reset     (rx_in_reset),
    .peek_row        (deskew_peek_row),
    .peek_tags       (deskew_peek_tags),
    .phy_ready       (phy_ready),
    .switch_request  (phy_request),
    .phy_calendar    (phy_calendar_seen),
    .cal_a           (phy_cal_a),
    .cal_b           (phy_cal_b),
    .phy_map         (phy_map),
    .oh_rounds       (oh_rounds),
    .lane_count      (lane_count),
    .lane_block      (lane_block),
    .fill            (eb_fill),
    .reader_run      (reader_run),
    .aligned         (aligned),
    .equipped        (equipped),
    .calendar_switch (calendar_switch),
    .equipped_coming (equipped_coming),
    .equipped_other  (equipped_other),
    .switch_pending  (switch_pending),
    .skew_alarm      (skew_alarm),
    .mark_mismatch   (mark_mismatch),
    .realign         (realign)
  );

  packer #(.LANES(LANES)) u_packer (
    .clk        (clk_core_tree),
    .rst_n      (rst_core_sync_n),
    .lane_count (lane_count),
    .lane_block (lane_block),
    .word_valid (word_valid),
    .word_data  (word_data),
    .gear_bits  (gear_bits)
  );

  elastic_buffer u_elastic_buffer (
    .clk         (clk_core_tree),
    .rst_n       (rst_core_sync_n),
    .write_valid (word_valid),
    .write_data  (word_data),
    .read_enable (eb_read_enable),
    .read_data   (eb_read_data),
    .fill        (eb_fill),
    .overflow    (eb_overflow),
    .underflow   (eb_underflow),
    .flush       (eb_flush)
  );

  gmp_mapper u_gmp_mapper (
    .clk             (clk_core_tree),
    .rst_n           (rst_core_sync_n),
    .odu_req_in      (odu_req),
    .odu_pos_in      (odu_pos),
    .odu_data_out    (odu_data),
    .odu_valid_out   (odu_valid),
    .odu_jc_out      (odu_jc),
    .eb_read_enable  (eb_read_enable),
    .eb_read_data    (eb_read_data),
    .eb_fill         (eb_fill),
    .eb_underflow    (eb_underflow),
    .eb_flush        (eb_flush),
    .gear_bits       (gear_bits),
    .aligned         (aligned),
    .equipped        (equipped),
    .calendar_switch (calendar_switch),
    .equipped_coming (equipped_coming),
    .equipped_other  (equipped_other),
    .switch_pending  (switch_pending),
    .reader_run      (reader_run),
    .cm_current      (cm_current),
    .sequence_error  (sequence_error),
    .fill_target     (fill_target)
  );

  config_unit #(.LANES(LANES)) u_config_unit (
    .clk                 (clk_core_tree),
    .rst_n               (rst_core_sync_n),
    .cfg_in_data         (cfg_in_data),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_last         (cfg_in_last),
    .cfg_in_ready        (cfg_in_ready),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_last        (cfg_out_last),
    .cfg_out_ready       (cfg_out_ready),
    .oh_spacing          (oh_spacing),
    .oh_rounds           (oh_rounds),
    .phy_map             (phy_map),
    .phy_number_expected (),
    .fill_target         (fill_target),
    .settings_changed    (),
    .phy_locked          (phy_locked),
    .phy_ready           (phy_ready),
    .phy_calendar        (phy_calendar),
    .phy_number_seen     (phy_number_seen),
    .crc_errors          (phy_crc_errors),
    .cal_a               (phy_cal_a),
    .cal_b               (phy_cal_b),
    .overflow_seen       (deskew_overflow_seen),
    .aligned             (aligned),
    .skew_alarm          (skew_alarm),
    .mark_mismatch       (mark_mismatch),
    .realign             (realign),
    .equipped            (equipped),
    .cm_current          (cm_current),
    .eb_fill             (eb_fill),
    .eb_overflow         (eb_overflow),
    .eb_underflow        (eb_underflow),
    .sequence_error      (sequence_error)
  );

endmodule
