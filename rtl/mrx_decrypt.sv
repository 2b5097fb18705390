// ============================================================================
// mrx_decrypt.sv
// Keystream XOR, inner type and tag check, byte masks
// ============================================================================

module mrx_decrypt #(
  parameter int KEYSTREAM_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,

  // classified beats
  input  logic         beat_valid,
  output logic         beat_pop,
  input  logic [63:0]  beat_data,
  input  logic [23:0]  beat_class,
  input  logic [3:0]   beat_rotate,
  input  logic [2:0]   beat_split,
  input  logic         beat_pop_first,
  input  logic         beat_pop_split,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [7:0]   beat_conn,
  input  logic [15:0]  beat_rseq,
  input  logic         segment_valid,
  output logic         segment_pop,
  input  logic [31:0]  segment_seq,
  input  logic         segment_lose,

  // keystream from the ring, with room reserved before each request
  output logic         keystream_room,
  input  logic         keystream_request,
  input  logic         keystream_valid,
  input  logic [127:0] keystream_block,
  input  logic         keystream_tag,

  // S xor received tag from GHASH
  input  logic         result_valid,
  output logic         result_pop,
  input  logic [127:0] result,

  // per-connection flags in the in-flight table
  output logic [7:0]   flag_conn,
  input  logic         flag_bad,
  input  logic         flag_override,
  output logic         flag_set_bad,
  output logic         flag_clear_bad,
  output logic         flag_post,
  output logic [31:0]  flag_post_seq,
  output logic [15:0]  flag_post_rseq,

  // plaintext towards the PDU unit
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic [7:0]   pt_conn,
  output logic         pt_seg_first,
  output logic         pt_seg_last,
  output logic [31:0]  pt_seq,
  output logic [63:0]  pt_data,
  output logic [7:0]   pt_keep,
  output logic [7:0]   pt_raw,
  output logic [7:0]   pt_content,
  output logic         pt_lose,
  output logic         pt_rec_end,
  output logic [2:0]   pt_rec_end_pos,
  output logic [1:0]   pt_tag_status
);

  localparam logic [2:0] ClassRaw     = 3'd1;
  localparam logic [2:0] ClassContent = 3'd3;
  localparam logic [2:0] ClassType    = 3'd4;
  localparam logic [2:0] ClassTagLast = 3'd6;

  localparam int KeystreamPointer = $clog2(KEYSTREAM_DEPTH);

  // ==========================================================================
  // Keystream FIFO
  // ==========================================================================

  logic [127:0]              keystream [KEYSTREAM_DEPTH];
  logic [KEYSTREAM_DEPTH-1:0] keystream_tag_mask;
  logic [KeystreamPointer-1:0] keystream_write;
  logic [KeystreamPointer-1:0] keystream_read;
  logic [KeystreamPointer:0]   keystream_count;
  logic [KeystreamPointer:0]   reserved;
  logic [1:0]                  pops;
  logic [127:0]              head0;
  logic [127:0]              head1;

  logic [KeystreamPointer:0]   keystream_available;

  // A block from the ring may be used in the cycle it arrives.
  assign keystream_available = keystream_count + (KeystreamPointer + 1)'(keystream_valid);
  assign head0 = (keystream_count == '0) ? keystream_block : keystream[keystream_read];
  assign head1 = (keystream_count == (KeystreamPointer + 1)'(1)) ? keystream_block : keystream[keystream_read + 1'b1];
  assign keystream_room = (reserved < (KeystreamPointer + 1)'(KEYSTREAM_DEPTH));

  for (genvar entry = 0; entry < KEYSTREAM_DEPTH; entry++) begin : g_keystream
    always_ff @(posedge clk) begin
      if (keystream_valid && keystream_write == KeystreamPointer'(entry)) begin
        keystream[entry] <= keystream_block;
        keystream_tag_mask[entry] <= keystream_tag;
      end
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [7:0] kept;
  logic [7:0] is_raw;
  logic [7:0] is_content;
  logic [7:0] is_text;
  logic [7:0] is_type;
  logic [7:0] is_tag_last;
  logic       tag_end;
  logic [2:0] tag_end_pos;
  logic       has_type;
  logic [2:0] type_pos;

  for (genvar index = 0; index < 8; index++) begin : g_class
    logic [2:0] kind;
    assign kind = beat_class[3 * index +: 3];
    assign kept[index] = (kind != 3'd0);
    assign is_raw[index] = (kind == ClassRaw);
    assign is_content[index] = (kind == ClassContent);
    assign is_type[index] = (kind == ClassType);
    assign is_text[index] = is_content[index] | is_type[index];
    assign is_tag_last[index] = (kind == ClassTagLast);
  end

  always_comb begin
    tag_end_pos = '0;
    type_pos = '0;
    for (int index = 0; index < 8; index++) begin
      if (is_tag_last[index]) begin
        tag_end_pos = 3'(index);
      end
      if (is_type[index]) begin
        type_pos = 3'(index);
      end
    end
  end

  assign tag_end = |is_tag_last;
  assign has_type = |is_type;

  // --------------------------------------------------------------------------
  // Keystream blocks of the beat, in request order
  // --------------------------------------------------------------------------

  logic [127:0] current;
  logic [127:0] block_first;
  logic [127:0] block_split;
  logic [127:0] tag_mask;
  logic [1:0]   needed;

  assign needed = 2'(tag_end) + 2'(beat_pop_first) + 2'(beat_pop_split);
  assign tag_mask = head0;
  assign block_first = beat_pop_first ? (tag_end ? head1 : head0) : current;
  assign block_split = beat_pop_first ? head1 : head0;

  logic [7:0]  split_mask;
  logic [63:0] plain;
  logic [63:0] decrypted;
  logic [7:0]  raw_mask;
  logic [7:0]  content_mask;

  assign split_mask = 8'hff << beat_split;

  for (genvar index = 0; index < 8; index++) begin : g_xor
    logic       second;
    logic [3:0] offset;
    logic [7:0] stream;

    assign second = beat_pop_split & split_mask[index];
    assign offset = second ? 4'(index) - {1'b0, beat_split} : beat_rotate + 4'(index);
    assign stream = second ? block_split[127 - 8 * offset -: 8] : block_first[127 - 8 * offset -: 8];
    assign decrypted[8 * index +: 8] = beat_data[8 * index +: 8] ^ (is_text[index] ? stream : 8'h00);
    assign plain[8 * index +: 8] = raw_mask[index] ? beat_data[8 * index +: 8] : decrypted[8 * index +: 8];
  end

  // --------------------------------------------------------------------------
  // Inner type and tag
  // --------------------------------------------------------------------------

  logic       bad_type;
  logic       bad_record;
  logic       tag_match;
  logic [7:0] after_tag;

  assign bad_type = has_type & (decrypted[8 * type_pos +: 8] != 8'd23);
  assign bad_record = flag_bad;
  assign tag_match = (result == tag_mask);

  assign after_tag = tag_end ? (8'hfe << tag_end_pos) : 8'h00;

  // After a record whose inner type is not application data, every later
  // byte of the connection leaves raw until the connection is in TRACK.
  always_comb begin
    if (flag_override) begin
      raw_mask = kept;
      content_mask = '0;
    end else if (tag_end && bad_record) begin
      raw_mask = is_raw | (after_tag & kept);
      content_mask = is_content & ~after_tag;
    end else begin
      raw_mask = is_raw;
      content_mask = is_content;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The PDU unit's input slot registers the entry, so the plaintext goes out
  // in the cycle its keystream arrives.
  logic take;

  assign pt_valid = beat_valid
                  & (~beat_first | segment_valid)
                  & ((KeystreamPointer + 1)'(needed) <= keystream_available)
                  & (~tag_end | result_valid);
  assign take = pt_valid & pt_ready;

  assign beat_pop = take;

  // J0 blocks and counter blocks must come in the order of the bytes.
  always_ff @(posedge clk) begin
    if (!rst && take && needed != 2'd0) begin
      assert (((keystream_count == '0) ? keystream_tag : keystream_tag_mask[keystream_read]) == tag_end)
        else $error("mrx_decrypt: keystream block out of order");
    end
  end
  assign segment_pop = take & beat_first;
  assign result_pop = take & tag_end;
  assign pops = take ? needed : 2'd0;

  assign flag_conn = beat_conn;
  assign flag_set_bad = take & ~flag_override & bad_type;
  assign flag_clear_bad = take & beat_first & segment_lose;
  assign flag_post = take & ~flag_override & tag_end & bad_record;

  logic [31:0] beat_seq;
  logic [31:0] running_seq;

  assign beat_seq = beat_first ? segment_seq : running_seq;
  assign flag_post_seq = beat_seq + 32'(tag_end_pos) + 32'd1;
  assign flag_post_rseq = beat_rseq;

  always_ff @(posedge clk) begin
    if (take) begin
      running_seq <= beat_seq + 32'd8;
    end
  end

  // ==========================================================================
  // Keystream bookkeeping
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      keystream_write <= '0;
      keystream_read <= '0;
      keystream_count <= '0;
      reserved <= '0;
    end else begin
      if (keystream_valid) begin
        keystream_write <= keystream_write + 1'b1;
      end
      keystream_read <= keystream_read + KeystreamPointer'(pops);
      keystream_count <= keystream_count + (KeystreamPointer + 1)'(keystream_valid) - (KeystreamPointer + 1)'(pops);
      reserved <= reserved + (KeystreamPointer + 1)'(keystream_request) - (KeystreamPointer + 1)'(pops);
    end
  end

  // block in use for ciphertext that continues into the next beat
  always_ff @(posedge clk) begin
    if (take && (beat_pop_first || beat_pop_split)) begin
      current <= beat_pop_split ? block_split : block_first;
    end
  end

  // ==========================================================================
  // Entry towards the PDU unit
  // ==========================================================================

  assign pt_conn = beat_conn;
  assign pt_seg_first = beat_first;
  assign pt_seg_last = beat_last;
  assign pt_seq = beat_seq;
  assign pt_data = plain;
  assign pt_keep = kept;
  assign pt_raw = raw_mask;
  assign pt_content = content_mask;
  assign pt_lose = beat_first & segment_lose;
  assign pt_rec_end = tag_end & ~flag_override;
  assign pt_rec_end_pos = tag_end_pos;

  always_comb begin
    if (!tag_match) begin
      pt_tag_status = 2'd2;
    end else if (bad_record) begin
      pt_tag_status = 2'd3;
    end else begin
      pt_tag_status = 2'd1;
    end
  end

endmodule
