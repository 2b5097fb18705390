// ============================================================================
// fakeram_256x64.sv
// Simulation model of the kit's 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0]  memory [256];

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
      else $error("fakeram_256x64: unknown write enable or address with ce_in");
  end

endmodule
