// ============================================================================
// mrx_clkrst.sv
// Control clock gate and reset synchronisers
// ============================================================================

module mrx_clkrst (
  input  logic clk,
  input  logic ctl_phase,
  input  logic rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,
  output logic ctl_clk,
  output logic rst,
  output logic ctl_rst
);

  // --------------------------------------------------------------------------
  // Control clock
  // --------------------------------------------------------------------------

  // The phase flop has no reset, so that no reset stops ctl_clk or moves its
  // edges. The gate's latch takes the registered phase in the low half of
  // the cycle after the master's edge, and ctl_clk rises one clk cycle later,
  // on the master's next edge. test_mode holds the gate open for scan shift.
  logic phase_q;

  always_ff @(posedge clk) begin
    phase_q <= ctl_phase;
  end

  mrx_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gated_clk   (ctl_clk)
  );

  // --------------------------------------------------------------------------
  // Reset synchronisers
  // --------------------------------------------------------------------------

  mrx_reset_sync u_core_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (rst)
  );

  mrx_reset_sync u_ctl_sync (
    .clk        (ctl_clk),
    .reset_n_in (ctl_rst_n),
    .reset_out  (ctl_rst)
  );

endmodule
