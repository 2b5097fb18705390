// ============================================================================
// clock_bad.v
// Clock tree with a long, heavily loaded branch
// ============================================================================

module clock_bad (clk, d, q_early, q_late);
  input clk;
  input d;
  output q_early;
  output q_late;
  wire n0, n1, n2, n3, n4, n5;

  BUFx2_ASAP7_75t_L   b0 (.A(clk), .Y(n0));
  BUFx2_ASAP7_75t_L   b1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L   b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L   b3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L   b4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L   b5 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L early (.CLK(clk), .D(d), .QN(q_early));
  DFFHQNx1_ASAP7_75t_L late (.CLK(n5), .D(d), .QN(q_late));
endmodule
