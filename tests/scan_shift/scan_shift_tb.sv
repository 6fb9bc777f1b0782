`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chain_list::*;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (LENGTH[k]) begin
      if (LENGTH[k] > longest) longest = LENGTH[k];
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN;

  logic clk_test = 1'b0;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional clocks rest low while the clock muxes pass clk_test
  bellis_gmp dut (
    .clk_core   (1'b0),
    .clk_rx0    (1'b0),
    .clk_rx1    (1'b0),
    .clk_rx2    (1'b0),
    .clk_rx3    (1'b0),
    .rst_core_n (1'b1),
    .rst_rx0_n  (1'b1),
    .rst_rx1_n  (1'b1),
    .rst_rx2_n  (1'b1),
    .rst_rx3_n  (1'b1),
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_test = ~clk_test;

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int early [CHAINS];

  initial begin
    int failed;

    foreach (pattern[k, i]) pattern[k][i] = $urandom_range(1);
    foreach (first_miss[k]) first_miss[k] = -1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // After e rising edges chain k shows the bit shifted in LENGTH[k] edges earlier. The flops
    // start unknown, so no known value may come out one edge before that.
    for (int e = 0; e < CYCLES; e++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (e >= LENGTH[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][e - LENGTH[k]] ^ INVERTING[k])) begin
            mismatches[k]++;
            if (first_miss[k] < 0) first_miss[k] = e;
          end
        end else if (e == LENGTH[k] - 1 && !$isunknown(scan_out[k])) begin
          early[k] = 1;
        end
        scan_in[k] = pattern[k][e];
      end
      @(negedge clk_test);
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || early[k] != 0 || compared[k] < MARGIN) begin
        failed++;
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong (first after edge %0d)%s", k, LENGTH[k],
                 mismatches[k], compared[k], first_miss[k], early[k] ? ", known output one edge early" : "");
      end else begin
        $display("chain %0d: length %0d, %0d bits out after exactly %0d edges", k, LENGTH[k], compared[k],
                 LENGTH[k]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL: %0d of %0d scan chains", failed, CHAINS);
    end
    $display("PASS: %0d of %0d scan chains shift", CHAINS, CHAINS);
    $finish;
  end
endmodule
