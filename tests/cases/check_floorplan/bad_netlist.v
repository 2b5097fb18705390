module mullan_rxe (clk);
  input clk;
  fakeram_256x128 \u_key/u_macro  ();
  fakeram_256x64 \u_pdu0/u_macro  ();
  DFFHQNx1_ASAP7_75t_L flop_b (.CLK(clk));
endmodule
