// ============================================================================
// mrx_crc32c.sv
// CRC32C update over a byte range of a beat
// ============================================================================

// The range is moved to the top of the beat so that its last byte is always
// byte 7, and crc_in is XORed into the beat so that its first byte meets the
// first byte of the range. Leading zero bytes leave a zero CRC unchanged, so
// one fixed matrix (the CRC of a whole beat from a zero state) then gives the
// result. For a range of under four bytes the part of crc_in that reaches
// past byte 7 is shifted out and added after the matrix. The loop through
// crc_in is a byte shift, one XOR and the matrix, about 10 gate levels.

module mrx_crc32c (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [2:0]  first,
  input  logic [3:0]  count,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h82f63b78;

  // row of the beat matrix, found by running the CRC over each unit beat
  function automatic logic [63:0] beat_row(input logic [4:0] row);
    logic [31:0] state;
    logic [63:0] mask;
    for (int column = 0; column < 64; column++) begin
      state = 32'h0;
      for (int step = 0; step < 64; step++) begin
        state = (state >> 1) ^ (((step == column) ^ state[0]) ? POLYNOMIAL : 32'h0);
      end
      mask[column] = state[row];
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Range to the top of the beat
  // --------------------------------------------------------------------------

  logic [3:0]  end_byte;
  logic [3:0]  lift;
  logic [63:0] lifted;
  logic [7:0]  keep;
  logic [63:0] kept;

  assign end_byte = {1'b0, first} + count;
  assign lift = 4'd8 - end_byte;
  assign lifted = data << {lift, 3'b000};

  // top count bytes of the lifted beat
  assign keep = ~(8'hff >> count);

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_keep
    assign kept[8 * byte_index +: 8] = lifted[8 * byte_index +: 8] & {8{keep[byte_index]}};
  end

  // --------------------------------------------------------------------------
  // State aligned with the range
  // --------------------------------------------------------------------------

  logic [95:0] placed;
  logic [63:0] beat;

  // crc_in byte 0 lands on beat byte 8 - count, and bits 95:64 keep what
  // reaches past byte 7
  assign placed = {crc_in, 64'h0} >> {count, 3'b000};
  assign beat = kept ^ placed[63:0];

  // --------------------------------------------------------------------------
  // Beat matrix
  // --------------------------------------------------------------------------

  logic [31:0] beat_term;

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [63:0] Mask = beat_row(5'(row));

    assign beat_term[row] = ^(beat & Mask);
  end

  assign crc_out = beat_term ^ placed[95:64];

endmodule
