// ============================================================================
// slvt_heavy.v
// Netlist with four SLVT cells in ten
// ============================================================================

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;

  INVx1_ASAP7_75t_SL    u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL    u2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u3 (.A(n2), .B(b), .Y(n3));
  INVx1_ASAP7_75t_SL    u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L     u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L     u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R     u7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R     u8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L     u9 (.A(n8), .Y(y));
  TIELOx1_ASAP7_75t_L   u10 ();
  FILLER_ASAP7_75t_SL   fill1 ();
  TAPCELL_ASAP7_75t_SL  tap1 ();
endmodule
