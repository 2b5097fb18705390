// ============================================================================
// mrx_aes_ring.sv
// Keystream ring of AES-128 round units
// ============================================================================

// A block enters at any unit whose incoming slot is empty, passes the units
// in turn at two cycles a round, and leaves from the output register of the
// unit that did its round 10.

module mrx_aes_ring #(
  parameter int ROUND_UNITS = 3,
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_key,
  input  logic [127:0]         req_block,
  input  logic [TAG_WIDTH-1:0] req_tag,
  output logic                 rsp_valid,
  output logic [127:0]         rsp_block,
  output logic [TAG_WIDTH-1:0] rsp_tag
);

  // A block accepted in cycle t has rsp_valid high in cycle t + RING_LATENCY,
  // whatever unit it entered. The response comes from the output registers
  // of the round units through an AND-OR select, with no register of its own.
  localparam int RING_LATENCY = 20;

  logic [ROUND_UNITS-1:0] out_valid;
  logic [ROUND_UNITS-1:0] out_last;
  logic [127:0]           out_state [ROUND_UNITS];
  logic [127:0]           out_key [ROUND_UNITS];
  logic [3:0]             out_round [ROUND_UNITS];
  logic [TAG_WIDTH-1:0]   out_tag [ROUND_UNITS];

  // --------------------------------------------------------------------------
  // Entry
  // --------------------------------------------------------------------------

  logic [ROUND_UNITS-1:0] passing;
  logic [ROUND_UNITS-1:0] free;
  logic [ROUND_UNITS-1:0] entry_select;
  logic [ROUND_UNITS-1:0] entry_valid;
  logic [127:0]           entry_state;

  // A unit's incoming slot is free unless the previous unit holds a block
  // that still has rounds to do. A block that has finished round 10 leaves
  // in this cycle, so its slot can be refilled at once.
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_free
    localparam int Previous = (unit + ROUND_UNITS - 1) % ROUND_UNITS;

    assign passing[unit] = out_valid[Previous] & ~out_last[Previous];
    assign free[unit] = ~passing[unit];
  end

  // The lowest free unit takes the request. Its choice is registered from
  // the blocks in the first stages, which pass on in the next cycle, so that
  // the round units can select their inputs with it early.
  logic [ROUND_UNITS-1:0] next_passing;
  logic [ROUND_UNITS-1:0] passing_ahead;
  logic [ROUND_UNITS-1:0] free_ahead;

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_ahead
    localparam int Previous = (unit + ROUND_UNITS - 1) % ROUND_UNITS;

    assign passing_ahead[unit] = next_passing[Previous];
    assign free_ahead[unit] = ~passing_ahead[unit];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_select <= ROUND_UNITS'(1);
    end else begin
      entry_select <= free_ahead & (~free_ahead + 1'b1);
    end
  end

  assign entry_valid = entry_select & {ROUND_UNITS{req_valid}};
  assign req_ready = |free;

  // round 0
  assign entry_state = req_block ^ req_key;

  // --------------------------------------------------------------------------
  // Round units
  // --------------------------------------------------------------------------

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    localparam int Previous = (unit + ROUND_UNITS - 1) % ROUND_UNITS;

    mrx_aes_round #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_round (
      .clk         (clk),
      .rst         (rst),
      .test_mode   (test_mode),
      .ring_valid  (passing[unit]),
      .ring_state  (out_state[Previous]),
      .ring_key    (out_key[Previous]),
      .ring_round  (out_round[Previous]),
      .ring_tag    (out_tag[Previous]),
      .entry_valid (entry_valid[unit]),
      .entry_pick  (entry_select[unit]),
      .entry_state (entry_state),
      .entry_key   (req_key),
      .entry_tag   (req_tag),
      .next_passing (next_passing[unit]),
      .out_valid   (out_valid[unit]),
      .out_last    (out_last[unit]),
      .out_state   (out_state[unit]),
      .out_key     (out_key[unit]),
      .out_round   (out_round[unit]),
      .out_tag     (out_tag[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Blocks enter at most one a cycle and all take RING_LATENCY cycles, so at
  // most one unit holds a finished block and an AND-OR select is enough.
  logic [ROUND_UNITS-1:0] done;
  logic [127:0]           block_terms [ROUND_UNITS];
  logic [TAG_WIDTH-1:0]   tag_terms [ROUND_UNITS];

  assign done = out_valid & out_last;

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_response
    if (unit == 0) begin : g_first
      assign block_terms[unit] = out_state[unit] & {128{done[unit]}};
      assign tag_terms[unit] = out_tag[unit] & {TAG_WIDTH{done[unit]}};
    end else begin : g_next
      assign block_terms[unit] = block_terms[unit - 1] | (out_state[unit] & {128{done[unit]}});
      assign tag_terms[unit] = tag_terms[unit - 1] | (out_tag[unit] & {TAG_WIDTH{done[unit]}});
    end
  end

  assign rsp_valid = |done;
  assign rsp_block = block_terms[ROUND_UNITS - 1];
  assign rsp_tag = tag_terms[ROUND_UNITS - 1];

endmodule
