// ============================================================================
// census_cycles.sv
// Cycles of a census window with a condition
// ============================================================================

module census_cycles #(
  parameter string NAME = ""
) (
  input  logic clk,
  input  logic counting,
  input  logic report,
  input  logic condition
);

  longint cycles;
  longint hits;

  initial begin
    cycles = 0;
    hits = 0;
  end

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
      if (condition) hits++;
    end
  end

  always @(posedge report) begin
    $display("CENSUS cycles %s cycles=%0d hits=%0d", NAME, cycles, hits);
  end

endmodule
