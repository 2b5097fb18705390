// ============================================================================
// census_bank.sv
// One bank's loads in a census window
// ============================================================================

// A load is unused when the bank loads again, or the window ends, before any
// cycle reads the value. Read and load are sampled at the same edge, and the
// read sees the value held before that edge.
module census_bank #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             counting,
  input  logic             report,
  input  logic             load,
  input  logic             read,
  input  logic [WIDTH-1:0] value
);

  longint loads;
  longint unused;
  longint changes;
  longint reads;
  bit     pending;
  logic [WIDTH-1:0] last_value;

  initial begin
    loads = 0;
    unused = 0;
    changes = 0;
    reads = 0;
    pending = 0;
  end

  always @(posedge clk) begin
    if (counting) begin
      changes += $countones(value ^ last_value);
      if (read) begin
        reads++;
        pending = 0;
      end
      if (load) begin
        loads++;
        if (pending) unused++;
        pending = 1;
      end
    end
    last_value = value;
  end

  always @(posedge report) begin
    if (pending) unused++;
    $display("CENSUS bank %s bits=%0d loads=%0d reads=%0d unused=%0d unused_bits=%0d changes=%0d",
             NAME, WIDTH, loads, reads, unused, unused * WIDTH, changes);
  end

endmodule
