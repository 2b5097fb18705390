// ============================================================================
// mrx_clmul.sv
// GHASH multiplier in GF(2^128), folded over FOLDS cycles
// ============================================================================

// GCM numbers the bits of a block from the left, and bit i is the
// coefficient of x^i, so bit 127 of the port vectors is x^0. Inside, the
// operands are reversed to degree order. The product is built by Horner's
// rule from the highest W-bit chunk of x down. Every cycle the accumulator is
// multiplied by x^W, the partial product chunk * h is added and the sum is
// reduced once by x^128 + x^7 + x^2 + x + 1.
//
// The first fold works on the x and h ports in the start cycle, so done is
// high exactly FOLDS cycles after the start cycle and busy is already low
// then, which lets the next product start in the done cycle. Because of
// this, x and h must arrive early in the cycle, close to a register.
//
// A start with single set takes one fold and is done in the next cycle.
// Its x must be zero outside the highest chunk, which then holds the whole
// operand moved up by (FOLDS - 1) W degrees, so the result is the operand
// times h and not that shifted product. single defaults to 0, so an
// instance without it always folds FOLDS times.

module mrx_clmul #(
  parameter int FOLDS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         single = 1'b0,
  input  logic [127:0] x,
  input  logic [127:0] h,
  output logic         busy,
  output logic         done,
  output logic [127:0] z
);

  localparam int W = (128 + FOLDS - 1) / FOLDS;
  localparam int PADDED = FOLDS * W;
  localparam int REST = PADDED - W;

  // --------------------------------------------------------------------------
  // Operands in degree order
  // --------------------------------------------------------------------------

  logic [127:0]      x_degree;
  logic [127:0]      h_degree;
  logic [PADDED-1:0] x_padded;

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_reverse
    assign x_degree[bit_index] = x[127 - bit_index];
    assign h_degree[bit_index] = h[127 - bit_index];
  end

  assign x_padded = PADDED'(x_degree);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic       take;
  logic       fold;
  logic       last_fold;
  logic [2:0] count;

  assign take = start & ~busy;
  assign fold = take | busy;
  assign last_fold = busy & (count == 3'(FOLDS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= last_fold | (take & single);
      if (take) begin
        busy <= ~single;
        count <= 3'd1;
      end else if (last_fold) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic [127:0]    h_q;
  logic [REST-1:0] x_rest;

  always_ff @(posedge clk) begin
    if (take) begin
      h_q <= h_degree;
    end
  end

  // Remaining chunks, highest degree on top. The last fold leaves them in
  // place, so that the chunk and the partial products hold until the next
  // start.
  always_ff @(posedge clk) begin
    if (take) begin
      x_rest <= x_padded[REST-1:0];
    end else if (busy && !last_fold) begin
      x_rest <= x_rest << W;
    end
  end

  // --------------------------------------------------------------------------
  // Fold: accumulator * x^W + chunk * h, then reduce
  // --------------------------------------------------------------------------

  logic [W-1:0]     chunk;
  logic [127:0]     factor;
  logic [127:0]     accumulator;
  logic [127:0]     carried;
  logic [W+126:0]   partial;
  logic [W+127:0]   unreduced;
  logic [W-1:0]     overflow;
  logic [127:0]     reduced;

  assign chunk = take ? x_padded[PADDED-1 -: W] : x_rest[REST-1 -: W];
  assign factor = take ? h_degree : h_q;
  // A start comes only while not busy, so busy alone selects the
  // accumulator. Between products it stays at zero.
  assign carried = busy ? accumulator : 128'h0;

  always_comb begin
    partial = '0;
    for (int j = 0; j < W; j++) begin
      if (chunk[j]) begin
        partial = partial ^ ((W + 127)'(factor) << j);
      end
    end
  end

  assign unreduced = {carried, {W{1'b0}}} ^ (W + 128)'(partial);
  assign overflow = unreduced[W+127:128];

  // x^128 = x^7 + x^2 + x + 1, and W + 6 < 128 keeps it to one fold
  assign reduced = unreduced[127:0] ^ 128'(overflow) ^ (128'(overflow) << 1) ^ (128'(overflow) << 2) ^ (128'(overflow) << 7);

  always_ff @(posedge clk) begin
    if (fold) begin
      accumulator <= reduced;
    end
  end

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_result
    assign z[bit_index] = accumulator[127 - bit_index];
  end

endmodule
