// ============================================================================
// fakeram_256x128.sv
// Simulation model of the kit's 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write leaves the read port unknown, as does an edge without access.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // access controls known
  always_ff @(posedge clk) begin
    assert (!ce_in || !$isunknown({we_in, addr_in}))
      else $error("fakeram_256x128: unknown write enable or address with ce_in");
  end

endmodule
