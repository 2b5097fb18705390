// ============================================================================
// mrx_fifo.sv
// Flop FIFO with registered count
// ============================================================================

module mrx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int PointerWidth = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [$clog2(DEPTH+1)-1:0] count;

  function automatic logic [PointerWidth-1:0] advance(input logic [PointerWidth-1:0] pointer);
    if (pointer == PointerWidth'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push != pop) begin
        if (push) begin
          count <= count + 1'b1;
        end else begin
          count <= count - 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == PointerWidth'(entry)) begin
        storage[entry] <= push_data;
      end
    end
  end

  assign head = storage[read_pointer];
  assign empty = (count == '0);
  assign full = (count == ($clog2(DEPTH+1))'(DEPTH));

endmodule
