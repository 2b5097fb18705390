// ============================================================================
// mrx_reset_sync.sv
// Two-flop reset synchroniser, active-high output
// ============================================================================

// The flops carry the active-low pin level so that the first one samples the
// pin with no logic in front of it. They have no reset of their own, because
// the kit's scan flops have none: assertion reaches reset_out after two
// edges, which the minimum reset length covers.

module mrx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= reset_n_in;
    second_n <= first_n;
  end

  assign reset_out = ~second_n;

endmodule
