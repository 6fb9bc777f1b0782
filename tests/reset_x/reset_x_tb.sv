`timescale 1ps / 1fs

module reset_x_tb;

  localparam realtime CORE_PERIOD = 640.0;
  localparam realtime RX_PERIOD [4] = '{2559.744, 2560.0, 2560.256, 2559.9};
  localparam realtime RX_SLOWEST = 2560.256;
  localparam int RESET_CYCLES = 16;
  localparam realtime POWER_UP = 5000.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int REQUEST_START = 120;
  localparam int REQUESTS = 24;

  logic clk_core = 1'b0;
  logic [3:0] clk_rx = '0;
  logic clk_test = 1'b0;

  // inputs start unknown, as after power-up
  logic rst_core_n;
  logic [3:0] rst_rx_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [263:0] pcs_data [4];
  logic [3:0] pcs_valid;
  logic odu_req;
  logic [8:0] odu_pos;
  wire [255:0] odu_data;
  wire odu_valid;
  wire [47:0] odu_jc;
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_in_last;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire cfg_out_last;
  logic cfg_out_ready;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(2500.0) clk_test = ~clk_test;
  for (genvar n = 0; n < 4; n++) begin : gen_rx_clock
    initial begin
      #(RX_PERIOD[n] * (n + 1) / 5);
      forever #(RX_PERIOD[n] / 2) clk_rx[n] = ~clk_rx[n];
    end
  end

  // unknown samples of each output, during the end of the reset and after it
  localparam int OUTPUTS = 7;
  localparam string NAME [OUTPUTS] = '{"cfg_in_ready", "cfg_out_valid", "cfg_out_last", "odu_valid", "odu_jc",
                                       "scan_out", "odu_data"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples;
  int idle_misses;
  bit checking;
  bit in_reset;
  int cycle;

  always @(negedge clk_core) begin
    if (checking) begin
      logic known [OUTPUTS];
      known = '{!$isunknown(cfg_in_ready), !$isunknown(cfg_out_valid), !$isunknown(cfg_out_last),
                !$isunknown(odu_valid), !$isunknown(odu_jc), !$isunknown(scan_out), !$isunknown(odu_data)};
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (!known[i]) begin
          if (unknown[i] == 0) first_unknown[i] = cycle;
          unknown[i]++;
        end
      end
      // while the core is in reset no port may accept or present a transfer
      if (in_reset && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0 || odu_valid !== 1'b0)) idle_misses++;
    end
    cycle++;
  end

  string skipped;

  initial begin
    int failed;
    realtime start;

    if (!$value$plusargs("skip_reset=%s", skipped)) skipped = "";
    foreach (first_unknown[i]) first_unknown[i] = -1;

    // the design's own assertions mean nothing on the unknown state before the reset
    $assertoff(0, dut);
    #(POWER_UP);

    // every reset together at the minimum length, except a skipped one, which stays high
    test_mode = 1'b0;
    scan_en = 1'b0;
    pcs_valid = '0;
    odu_req = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b1;
    rst_core_n = (skipped == "core");
    for (int n = 0; n < 4; n++) rst_rx_n[n] = (skipped == $sformatf("rx%0d", n));
    start = $realtime;
    if (skipped != "") $display("reset %s is not applied in this run", skipped);

    // outputs must be defined from a few core cycles into the reset
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    in_reset = 1'b1;
    checking = 1'b1;
    $asserton(0, dut);
    #(start + RX_SLOWEST * RESET_CYCLES - $realtime);
    rst_core_n = 1'b1;
    rst_rx_n = '1;
    in_reset = 1'b0;

    // a burst of requests after the reset, answered with stuff words
    repeat (REQUEST_START) @(posedge clk_core);
    for (int j = 0; j < REQUESTS; j++) begin
      odu_req <= 1'b1;
      odu_pos <= 9'(j);
      @(posedge clk_core);
    end
    odu_req <= 1'b0;
    odu_pos <= 'x;
    repeat (RUN_CYCLES - REQUEST_START - REQUESTS) @(posedge clk_core);
    checking = 1'b0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("%s known in all %0d samples", NAME[i], samples);
      end else begin
        $display("%s unknown in %0d of %0d samples, first at core cycle %0d", NAME[i], unknown[i], samples,
                 first_unknown[i]);
        // odu_data is reported but not judged
        if (NAME[i] != "odu_data") failed++;
      end
    end
    if (idle_misses != 0) begin
      $display("a port accepted or presented a transfer in %0d core cycles of the reset", idle_misses);
      failed++;
    end
    if (failed != 0) begin
      $fatal(1, "FAIL: %0d control outputs unknown or active after reset", failed);
    end
    $display("PASS: every control output known from %0d core cycles into the reset to %0d cycles after it",
             SETTLE_CYCLES, RUN_CYCLES);
    $finish;
  end

endmodule
