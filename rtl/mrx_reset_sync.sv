// ============================================================================
// mrx_reset_sync.sv
// Reset synchroniser, asynchronous assertion, active-high output
// ============================================================================

// Both flops are cleared by the pin itself, so reset_out rises as the pin
// falls and falls two clk edges after the pin rises. They are the kit's
// flop with an asynchronous clear, which has no scan twin, and stay out of
// the scan chains.

module mrx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  assign reset_out = ~second_n;

endmodule
