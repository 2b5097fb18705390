// ============================================================================
// round_units_2.sv
// Testbench build with two AES round units
// ============================================================================

// A second top beside the testbench, so the testbench itself is unchanged.
module mullan_rxe_tb_round_units;
  defparam mullan_rxe_tb.dut.ROUND_UNITS = 2;
endmodule
