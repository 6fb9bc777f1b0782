module core_reset_stage3 (
  input  logic clk_rx,
  input  logic stage2_qn,
  input  logic reset_level,
  output logic stage3_qn
);

  // The register is the spare flop kind, which has only QN. It holds stage3 itself, so its D is
  // stage2 && !reset_level and its QN drives the loads of stage2's QN in their place.
  logic stage3_d;

  NOR2x1_ASAP7_75t_L u_reset (.A(stage2_qn), .B(reset_level), .Y(stage3_d));
  DFFHQNx1_ASAP7_75t_L u_stage3 (.CLK(clk_rx), .D(stage3_d), .QN(stage3_qn));

endmodule
