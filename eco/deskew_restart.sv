module deskew_restart (
  input  logic [3:0]  skip_far_qn,
  input  logic [27:0] age_qn,
  output logic [3:0]  skip_far_eff_qn
);

  // age_qn[7k +: 7] is the inverted row count of PHY k (QN of mark_age bits 2 to 8). The result is
  // skip_far_qn[k] && !skip_near with skip_near = (row[6:2] == 0 && row[1:0] != 0).
  // The gates are given, not inferred: the seven of a PHY are the kinds of one spare cluster, and
  // every input reaches the output through three of them. A mapped form took a second AOI22 from a
  // cluster 20 um away and missed setup at SS by 17 ps.
  for (genvar k = 0; k < 4; k++) begin : gen_phy
    logic [6:0] qn;
    logic high_65, high_43, high_6543, row_2_n, near_low, skip_far_n;
    assign qn = age_qn[7*k +: 7];

    // row[6:3] == 0
    NAND2x1_ASAP7_75t_L u_high_65 (.A(qn[6]), .B(qn[5]), .Y(high_65));
    NAND2x1_ASAP7_75t_L u_high_43 (.A(qn[4]), .B(qn[3]), .Y(high_43));
    NOR2x1_ASAP7_75t_L u_high_6543 (.A(high_65), .B(high_43), .Y(high_6543));

    // row[2] == 0 && row[1:0] != 0, as !(row[2] || (qn[1] && qn[0]))
    INVx2_ASAP7_75t_L u_row_2 (.A(qn[2]), .Y(row_2_n));
    OAI22x1_ASAP7_75t_L u_near_low (.A1(row_2_n), .A2(qn[1]), .B1(row_2_n), .B2(qn[0]), .Y(near_low));

    // skip_far_qn && !skip_near
    INVx2_ASAP7_75t_L u_skip_far (.A(skip_far_qn[k]), .Y(skip_far_n));
    AOI22x1_ASAP7_75t_L u_skip (.A1(high_6543), .A2(near_low), .B1(skip_far_n), .B2(skip_far_n),
      .Y(skip_far_eff_qn[k]));
  end

endmodule
