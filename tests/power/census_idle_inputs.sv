// ============================================================================
// census_idle_inputs.sv
// Input toggles of a census window without a load
// ============================================================================

// A change in a cycle without a load is late-used when the value is loaded
// later without a further change, and wasted otherwise.
module census_idle_inputs #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             counting,
  input  logic             report,
  input  logic             load,
  input  logic [WIDTH-1:0] value
);

  longint cycles;
  longint load_cycles;
  longint idle_change_cycles;
  longint idle_toggles;
  longint late_used_toggles;
  longint pending_toggles;
  longint busy_toggles;
  logic [WIDTH-1:0] last_value;

  initial begin
    cycles = 0;
    load_cycles = 0;
    idle_change_cycles = 0;
    idle_toggles = 0;
    late_used_toggles = 0;
    pending_toggles = 0;
    busy_toggles = 0;
  end

  always @(posedge clk) begin
    longint toggles;
    toggles = $countones(value ^ last_value);
    if (counting) begin
      cycles++;
      if (load) begin
        load_cycles++;
        busy_toggles += toggles;
        late_used_toggles += pending_toggles;
        pending_toggles = 0;
      end else if (toggles != 0) begin
        idle_change_cycles++;
        idle_toggles += toggles;
        pending_toggles = toggles;
      end
    end
    last_value = value;
  end

  always @(posedge report) begin
    $display("CENSUS inputs %s bits=%0d cycles=%0d load_cycles=%0d idle_change_cycles=%0d idle_toggles=%0d late_used_toggles=%0d wasted_toggles=%0d load_toggles=%0d",
             NAME, WIDTH, cycles, load_cycles, idle_change_cycles, idle_toggles, late_used_toggles,
             idle_toggles - late_used_toggles, busy_toggles);
  end

endmodule
