// ============================================================================
// mrx_resync.sv
// Search for a plausible record header in one beat
// ============================================================================

// The search looks at twelve bytes: the last four bytes carried from earlier
// beats (window, most recent byte in [7:0]) and the eight bytes of the beat.
// A header that starts in the last four bytes of the beat is completed by
// the next beat, so only start indices 0 to 7 of the twelve are tried here.

module mrx_resync (
  input  logic [31:0] window,
  input  logic [2:0]  window_count,
  input  logic [63:0] data,
  input  logic [3:0]  start,
  input  logic [3:0]  count,
  output logic        found,
  output logic [2:0]  found_index,
  output logic [14:0] found_length,
  output logic [31:0] next_window,
  output logic [2:0]  next_window_count
);

  logic [7:0]  bytes [12];
  logic [11:0] byte_valid;

  for (genvar index = 0; index < 4; index++) begin : g_window
    assign bytes[index] = window[31 - 8 * index -: 8];
    assign byte_valid[index] = (4 - index) <= int'(window_count);
  end

  for (genvar index = 0; index < 8; index++) begin : g_beat
    assign bytes[index + 4] = data[8 * index +: 8];
    assign byte_valid[index + 4] = (4'(index) >= start) & (4'(index) < count);
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  logic [7:0]  plausible;
  logic [15:0] length [8];

  for (genvar index = 0; index < 8; index++) begin : g_candidate
    assign length[index] = {bytes[index + 3], bytes[index + 4]};
    assign plausible[index] = (&byte_valid[index +: 5])
                            & (bytes[index] == 8'h17)
                            & (bytes[index + 1] == 8'h03)
                            & (bytes[index + 2] == 8'h03)
                            & (length[index] >= 16'd17)
                            & (length[index] <= 16'd16640);
  end

  always_comb begin
    found = 1'b0;
    found_index = '0;
    for (int index = 7; index >= 0; index--) begin
      if (plausible[index]) begin
        found = 1'b1;
        found_index = 3'(index);
      end
    end
  end

  assign found_length = length[found_index][14:0];

  // --------------------------------------------------------------------------
  // Window after the beat
  // --------------------------------------------------------------------------

  logic [3:0] total;

  // The valid bytes are contiguous and end at beat byte count - 1.
  always_comb begin
    next_window = '0;
    for (int index = 0; index < 4; index++) begin
      next_window[31 - 8 * index -: 8] = bytes[int'(count) + index];
    end
  end

  assign total = 4'(window_count) + count - start;
  assign next_window_count = (total > 4'd4) ? 3'd4 : total[2:0];

endmodule
