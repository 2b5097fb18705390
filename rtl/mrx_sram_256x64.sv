// ============================================================================
// mrx_sram_256x64.sv
// Single-port 256x64 context macro with gated clock
// ============================================================================

// The macro clock runs only in cycles with an access, because the kit's
// Liberty charges every clock edge. Read data is valid in the cycle after a
// read and unknown after a cycle without access.

module mrx_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic macro_clk;

  mrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
