// ============================================================================
// mrx_aes_round.sv
// AES-128 round unit with on-the-fly key expansion
// ============================================================================

// The round and the key expansion step follow the thesis "An innovative
// lightweight cryptography system for Internet-of-Things ULP applications",
// section 3.2 (ShiftRows as byte selection, combinational MixColumns, round
// key expanded on the fly from the previous one and a table of round
// constants). Here the 32-bit datapath of the thesis is widened to the full
// block and split in two stages at the S-box cut.

module mrx_aes_round #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // block from the previous unit
  input  logic                 ring_valid,
  input  logic [127:0]         ring_state,
  input  logic [127:0]         ring_key,
  input  logic [3:0]           ring_round,
  input  logic [TAG_WIDTH-1:0] ring_tag,

  // new block after round 0
  input  logic                 entry_valid,
  input  logic                 entry_pick,
  input  logic [127:0]         entry_state,
  input  logic [127:0]         entry_key,
  input  logic [TAG_WIDTH-1:0] entry_tag,

  // block after this round
  output logic                 next_passing,
  output logic                 out_valid,
  output logic                 out_last,
  output logic [127:0]         out_state,
  output logic [127:0]         out_key,
  output logic [3:0]           out_round,
  output logic [TAG_WIDTH-1:0] out_tag
);

  function automatic logic [7:0] round_constant(input logic [3:0] round);
    case (round)
      4'd1: round_constant = 8'h01;
      4'd2: round_constant = 8'h02;
      4'd3: round_constant = 8'h04;
      4'd4: round_constant = 8'h08;
      4'd5: round_constant = 8'h10;
      4'd6: round_constant = 8'h20;
      4'd7: round_constant = 8'h40;
      4'd8: round_constant = 8'h80;
      4'd9: round_constant = 8'h1b;
      4'd10: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] a);
    xtime = {a[6:0], 1'b0} ^ {3'b000, a[7], a[7], 1'b0, a[7], a[7]};
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    mix_column[15:8] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    mix_column[7:0] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: entry select, ShiftRows, S-box first half, key prefix
  // --------------------------------------------------------------------------

  logic                 load;
  logic [127:0]         start_state;
  logic [127:0]         start_key;
  logic [3:0]           start_round;
  logic [TAG_WIDTH-1:0] start_tag;
  logic [7:0]           constant;
  logic [127:0]         key_prefix;

  // The ring never drives both inputs in one cycle. The wide selects use
  // entry_pick, a register, to keep the request off the multiplexers. A unit
  // that is neither passed a block nor picked for the next entry sees the
  // previous unit's output registers, which hold, so its S-boxes do not
  // follow the request.
  assign load = ring_valid | entry_valid;
  assign start_state = entry_pick ? entry_state : ring_state;
  assign start_key = entry_pick ? entry_key : ring_key;
  assign start_round = ring_valid ? ring_round + 4'd1 : 4'd1;
  assign start_tag = ring_valid ? ring_tag : entry_tag;

  // Rcon is folded into byte 0 of every prefix word, so stage 2 needs only
  // one XOR between the key S-boxes and the new round key.
  assign constant = round_constant(start_round);
  assign key_prefix[127:96] = start_key[127:96] ^ {constant, 24'h0};
  assign key_prefix[95:64] = start_key[127:96] ^ start_key[95:64] ^ {constant, 24'h0};
  assign key_prefix[63:32] = start_key[127:96] ^ start_key[95:64] ^ start_key[63:32] ^ {constant, 24'h0};
  assign key_prefix[31:0] = start_key[127:96] ^ start_key[95:64] ^ start_key[63:32] ^ start_key[31:0] ^ {constant, 24'h0};

  // The registers of the S-boxes load together. Synthesis would give each
  // S-box a gate of its own, so the four of a column and the four of the
  // key share one, small enough to need no tree behind it.
  logic [3:0] column_clk;
  logic       key_clk;

  for (genvar column = 0; column < 4; column++) begin : g_column_gate
    mrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (column_clk[column])
    );
  end

  mrx_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (key_clk)
  );

  // state S-boxes, input byte 4c+r taken from column c+r (ShiftRows)
  logic [127:0] substituted;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      localparam int Source = 4 * ((column + row) % 4) + row;
      localparam int Target = 4 * column + row;

      mrx_sbox u_sbox (
        .clk      (column_clk[column]),
        .in_byte  (start_state[127 - 8 * Source -: 8]),
        .out_byte (substituted[127 - 8 * Target -: 8])
      );
    end
  end

  // key S-boxes on RotWord of the last word
  logic [31:0] sub_word;

  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    mrx_sbox u_sbox (
      .clk      (key_clk),
      .in_byte  (start_key[31 - 8 * ((index + 1) % 4) -: 8]),
      .out_byte (sub_word[31 - 8 * index -: 8])
    );
  end

  logic                 valid_1;
  logic                 last_1;
  logic [3:0]           round_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [127:0]         key_prefix_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      last_1 <= start_round == 4'd10;
      round_1 <= start_round;
      tag_1 <= start_tag;
      key_prefix_1 <= key_prefix;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: S-box second half, MixColumns, AddRoundKey
  // --------------------------------------------------------------------------

  logic [127:0] round_key;
  logic [127:0] mixed;
  logic [127:0] next_state;

  assign round_key[127:96] = key_prefix_1[127:96] ^ sub_word;
  assign round_key[95:64] = key_prefix_1[95:64] ^ sub_word;
  assign round_key[63:32] = key_prefix_1[63:32] ^ sub_word;
  assign round_key[31:0] = key_prefix_1[31:0] ^ sub_word;

  for (genvar column = 0; column < 4; column++) begin : g_mix
    assign mixed[127 - 32 * column -: 32] = mix_column(substituted[127 - 32 * column -: 32]);
  end

  // MixColumns is skipped in round 10
  assign next_state = (last_1 ? substituted : mixed) ^ round_key;

  logic valid_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      out_last <= last_1;
      out_round <= round_1;
      out_tag <= tag_1;
      out_state <= next_state;
    end
  end

  // The key of round 10 is never passed on.
  always_ff @(posedge clk) begin
    if (valid_1 && !last_1) begin
      out_key <= round_key;
    end
  end

  assign out_valid = valid_2;

  // a block that goes on to the next unit in the next cycle
  assign next_passing = valid_1 & ~last_1;

endmodule
