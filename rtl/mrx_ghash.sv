// ============================================================================
// mrx_ghash.sv
// GHASH of record header and ciphertext, tag term
// ============================================================================

// The packer walks the classified beats and gathers header, ciphertext and
// tag bytes into 16-byte blocks. Each full block, the padded last ciphertext
// block, the lengths block and the received tag leave as one operation to
// the folder, which multiplies by H with mrx_clmul and finally hands
// S xor tag to the decrypt stage. The partial block of a connection waits in
// u_stage0/u_stage1 between segments, its hash in u_ghash.

module mrx_ghash #(
  parameter int FOLDS = 3,
  parameter int RESULT_DEPTH = 4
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
  input  logic         beat_pop_split,
  input  logic [2:0]   beat_header_rotate,
  input  logic [3:0]   beat_tag_rotate,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [7:0]   beat_conn,
  input  logic [14:0]  beat_length,
  input  logic         segment_valid,
  output logic         segment_pop,
  input  logic         segment_continue,

  // context macros
  output logic         hash_read,
  output logic         hash_read_partial,
  output logic [7:0]   hash_read_conn,
  input  logic [127:0] subkey_rdata,
  input  logic [127:0] ghash_rdata,
  output logic         hash_write,
  output logic [7:0]   hash_write_conn,
  output logic [127:0] hash_write_data,
  output logic         stage_read,
  output logic [7:0]   stage_read_conn,
  input  logic [127:0] stage_rdata,
  output logic         stage_write,
  output logic [7:0]   stage_write_conn,
  output logic [127:0] stage_write_data,
  input  logic         invalidate,
  input  logic [7:0]   invalidate_conn,
  input  logic [7:0]   query_conn,
  output logic         query_busy,

  // S xor received tag, one per record end
  output logic         result_valid,
  input  logic         result_pop,
  output logic [127:0] result
);

  localparam logic [2:0] ClassHeader  = 3'd2;
  localparam logic [2:0] ClassContent = 3'd3;
  localparam logic [2:0] ClassType    = 3'd4;
  localparam logic [2:0] ClassTag     = 3'd5;
  localparam logic [2:0] ClassTagLast = 3'd6;

  localparam logic [2:0] OpNone   = 3'd0;
  localparam logic [2:0] OpHeader = 3'd1;
  localparam logic [2:0] OpBlock  = 3'd2;
  localparam logic [2:0] OpLength = 3'd3;
  localparam logic [2:0] OpTag    = 3'd4;

  // ==========================================================================
  // Packer
  // ==========================================================================

  logic         pack_started;
  logic         pack_loading;
  logic [3:0]   pointer;
  logic [127:0] partial;
  logic [7:0]   pack_conn;
  logic         pack_forward;
  logic         pack_valid;
  logic         pack_touched;
  logic         pack_ops;
  logic         pack_continue;
  logic         length_pending;
  logic [14:0]  length_value;
  logic         stage_pending;
  logic         stage_blocked;

  // operation towards the folder
  logic         op_valid;
  logic [2:0]   op_kind;
  logic [127:0] op_block;
  logic [7:0]   op_conn;
  logic         op_load;
  logic         op_continue;
  logic         op_write;
  logic         op_taken;

  // second operation, formed while the first waits
  logic         spare_valid;
  logic [2:0]   spare_kind;
  logic [127:0] spare_block;
  logic [7:0]   spare_conn;
  logic         spare_load;
  logic         spare_continue;
  logic         spare_write;

  // --------------------------------------------------------------------------
  // Byte kinds and block offsets
  // --------------------------------------------------------------------------

  logic [7:0] is_text;
  logic [7:0] is_header;
  logic [7:0] is_tag;
  logic [7:0] boundary;
  logic [7:0] is_type;
  logic [7:0] is_tag_last;
  logic [3:0] offset [8];
  logic [3:0] count;

  always_comb begin
    count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (beat_class[3 * index +: 3] != 3'd0) begin
        count = 4'(index + 1);
      end
    end
  end

  logic [7:0] split_mask;

  assign split_mask = 8'hff << beat_split;

  for (genvar index = 0; index < 8; index++) begin : g_byte
    logic [2:0] kind;
    assign kind = beat_class[3 * index +: 3];
    assign is_text[index] = (kind == ClassContent) | (kind == ClassType);
    assign is_type[index] = (kind == ClassType);
    assign is_header[index] = (kind == ClassHeader);
    assign is_tag[index] = (kind == ClassTag) | (kind == ClassTagLast);
    assign is_tag_last[index] = (kind == ClassTagLast);

    always_comb begin
      if (is_header[index]) begin
        offset[index] = {1'b0, beat_header_rotate + 3'(index)};
      end else if (is_tag[index]) begin
        // A record without content puts the next tag's first byte in the
        // beat that ends this tag, and the rotation is the later tag's.
        // The last byte of a tag is therefore placed at 15 by its class.
        offset[index] = (beat_tag_rotate + 4'(index)) | {4{is_tag_last[index]}};
      end else if (beat_pop_split && split_mask[index]) begin
        offset[index] = 4'(index) - {1'b0, beat_split};
      end else begin
        offset[index] = beat_rotate + 4'(index);
      end
    end

    assign boundary[index] = (is_text[index] & ((offset[index] == 4'd15) | is_type[index]))
                           | (is_header[index] & (offset[index] == 4'd4))
                           | is_tag_last[index];
  end

  // --------------------------------------------------------------------------
  // Step: bytes from the pointer up to the first boundary
  // --------------------------------------------------------------------------

  logic [7:0]   from_pointer;
  logic [7:0]   step_bytes;
  logic [7:0]   up_to_last;
  logic         step_boundary;
  logic [2:0]   step_last;
  logic [127:0] placed;
  logic [2:0]   step_kind;

  assign from_pointer = 8'hff << pointer;
  assign up_to_last = 8'hff >> (3'd7 - step_last);

  always_comb begin
    step_boundary = 1'b0;
    step_last = 3'(count - 4'd1);
    for (int index = 7; index >= 0; index--) begin
      if (from_pointer[index] && boundary[index]) begin
        step_boundary = 1'b1;
        step_last = 3'(index);
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_step
    assign step_bytes[index] = from_pointer[index] & up_to_last[index] & (is_text[index] | is_header[index] | is_tag[index]);
  end

  always_comb begin
    placed = partial;
    for (int target = 0; target < 16; target++) begin
      for (int index = 0; index < 8; index++) begin
        if (step_bytes[index] && offset[index] == 4'(target)) begin
          placed[127 - 8 * target -: 8] = beat_data[8 * index +: 8];
        end
      end
    end
  end

  always_comb begin
    step_kind = OpNone;
    if (step_boundary) begin
      if (is_header[step_last]) begin
        step_kind = OpHeader;
      end else if (is_tag[step_last]) begin
        step_kind = OpTag;
      end else begin
        step_kind = OpBlock;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packer control
  // --------------------------------------------------------------------------

  logic op_free;
  logic segment_start;
  logic need_stage;
  logic step_go;
  logic step_ends_beat;
  logic step_emits;
  logic pack_type;
  logic final_step;
  logic emit_flush;

  assign op_free = ~spare_valid | op_taken;
  assign segment_start = beat_valid & beat_first & ~pack_started & ~pack_loading;
  assign pack_forward = pack_valid & (pack_conn == beat_conn);
  assign need_stage = segment_continue & ~pack_forward;

  // The stage read of a segment start goes ahead of the previous segment's
  // write-back, which waits a cycle in partial, unless both are for the
  // same connection.
  assign stage_blocked = stage_pending & (stage_write_conn == beat_conn);
  assign stage_read = segment_start & segment_valid & need_stage & ~stage_blocked;
  assign stage_read_conn = beat_conn;

  assign pack_type = step_boundary & is_type[step_last];
  assign step_ends_beat = ~length_pending & ~pack_type & (~step_boundary | (4'(step_last) + 4'd1 >= count));
  assign final_step = beat_last & (step_ends_beat | (length_pending & (pointer >= count)));
  assign step_emits = length_pending | step_boundary;
  assign emit_flush = final_step & ~step_emits & pack_ops;
  assign step_go = beat_valid & pack_started & (op_free | (~step_emits & ~emit_flush));

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_started <= 1'b0;
      pack_loading <= 1'b0;
      pack_valid <= 1'b0;
      length_pending <= 1'b0;
      stage_pending <= 1'b0;
      pointer <= '0;
    end else begin
      stage_pending <= stage_pending & stage_read;
      if (pack_loading) begin
        pack_loading <= 1'b0;
        pack_started <= 1'b1;
      end else if (segment_start && segment_valid) begin
        if (!need_stage) begin
          pack_started <= 1'b1;
        end else if (!stage_blocked) begin
          pack_loading <= 1'b1;
        end
      end else if (step_go) begin
        if (length_pending) begin
          length_pending <= 1'b0;
          if (pointer >= count) begin
            pointer <= '0;
            if (beat_last) begin
              pack_started <= 1'b0;
              stage_pending <= pack_touched;
            end
          end
        end else if (step_ends_beat) begin
          pointer <= '0;
          if (beat_last) begin
            pack_started <= 1'b0;
            stage_pending <= pack_touched | (|step_bytes);
          end
        end else begin
          pointer <= 4'(step_last) + 4'd1;
          length_pending <= pack_type;
        end
      end
      if (segment_start && segment_valid && (!need_stage || !stage_blocked)) begin
        pack_valid <= 1'b1;
      end else if (invalidate && invalidate_conn == pack_conn) begin
        pack_valid <= 1'b0;
      end
    end
  end

  // A beat leaves when its last step is taken.
  assign beat_pop = step_go & ((length_pending & (pointer >= count)) | (~length_pending & step_ends_beat));
  assign segment_pop = segment_start & segment_valid & (~need_stage | ~stage_blocked);

  always_ff @(posedge clk) begin
    if (segment_start && segment_valid && (!need_stage || !stage_blocked)) begin
      pack_conn <= beat_conn;
      pack_continue <= segment_continue;
      pack_touched <= segment_continue;
      pack_ops <= 1'b0;
    end else if (step_go) begin
      if (|step_bytes) begin
        pack_touched <= 1'b1;
      end
      if (step_emits) begin
        pack_ops <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_loading) begin
      partial <= stage_rdata;
    end else if (segment_start && segment_valid && !segment_continue) begin
      partial <= '0;
    end else if (step_go && !length_pending) begin
      partial <= step_boundary ? 128'h0 : placed;
    end
  end

  always_ff @(posedge clk) begin
    if (step_go && pack_type) begin
      length_value <= beat_length;
    end
  end

  // stage write-back one cycle after the segment's last step
  always_ff @(posedge clk) begin
    if (step_go && final_step) begin
      stage_write_conn <= pack_conn;
    end
  end

  assign stage_write = stage_pending & ~stage_read;
  assign stage_write_data = partial;

  // --------------------------------------------------------------------------
  // Operation register and spare
  // --------------------------------------------------------------------------

  logic [63:0] length_bits;

  assign length_bits = {46'h0, length_value - 15'd16, 3'b000};

  logic         op_write_enable;
  logic         head_free;
  logic         head_from_spare;
  logic         head_from_new;
  logic         spare_from_new;
  logic [2:0]   new_kind;
  logic [127:0] new_block;

  // The packer fills the operation register when it is free at the end of
  // the cycle and holds nothing behind it, and the spare otherwise.
  assign op_write_enable = step_go & (step_emits | emit_flush);
  assign head_free = ~op_valid | op_taken;
  assign head_from_spare = head_free & spare_valid;
  assign head_from_new = head_free & ~spare_valid & op_write_enable;
  assign spare_from_new = op_write_enable & ~head_from_new;

  always_comb begin
    if (length_pending) begin
      new_kind = OpLength;
      new_block = {64'd40, length_bits};
    end else if (emit_flush) begin
      new_kind = OpNone;
      new_block = '0;
    end else begin
      new_kind = step_kind;
      new_block = placed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      op_valid <= head_from_spare | head_from_new | (op_valid & ~op_taken);
      spare_valid <= spare_from_new | (spare_valid & ~head_from_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      op_conn <= spare_conn;
      op_load <= spare_load;
      op_continue <= spare_continue;
      op_write <= spare_write;
      op_kind <= spare_kind;
      op_block <= spare_block;
    end else if (head_from_new) begin
      op_conn <= pack_conn;
      op_load <= ~pack_ops;
      op_continue <= pack_continue;
      op_write <= final_step;
      op_kind <= new_kind;
      op_block <= new_block;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_from_new) begin
      spare_conn <= pack_conn;
      spare_load <= ~pack_ops;
      spare_continue <= pack_continue;
      spare_write <= final_step;
      spare_kind <= new_kind;
      spare_block <= new_block;
    end
  end

  // ==========================================================================
  // Folder
  // ==========================================================================

  logic         multiply_start;
  logic         multiply_busy;
  logic         multiply_done;
  logic [127:0] product;
  logic [127:0] hash;
  logic [127:0] subkey;
  logic [7:0]   fold_conn;
  logic         fold_valid;
  logic         fold_write;
  logic [7:0]   fold_write_conn;
  logic         load_wait;
  logic         fetched;
  logic         result_full;
  logic [127:0] hash_now;
  logic [127:0] multiply_x;
  logic         folding;
  logic         fold_forward;
  logic         load_now;
  logic         preload;
  logic         fetch;
  logic         fetch_partial;
  logic         pack_is_fold;
  logic         write_now;
  logic         execute;
  logic         behind;
  logic         tag_waiting;
  logic [127:0] tag_block;

  // Y of the fold that ends this cycle is taken straight from the
  // multiplier, unless the next segment's Y has already been fetched.
  assign hash_now = (multiply_done & ~fetched) ? product : hash;

  // op_conn == fold_conn, kept as a register
  logic same_conn;

  assign fold_forward = fold_valid & same_conn;
  assign folding = (op_kind == OpHeader) | (op_kind == OpBlock) | (op_kind == OpLength);

  // Y of a fold that ends this cycle and closes a segment goes out now
  assign write_now = multiply_done & fold_write;

  // The next segment's H and Y are read while the multiplier still works
  // on the last fold of the previous segment. The multiplier holds its own
  // copy of H, and that fold's Y goes back straight from its output.
  assign load_now = op_valid & op_load & ~fold_forward & ~load_wait & ~write_now;

  // A new segment's H and Y are also read before its first operation, once
  // the operation register is empty. A Y still on its way back for the same
  // connection is waited for.
  assign preload = (pack_started | pack_loading) & ~pack_ops & ~op_valid & ~load_wait & ~write_now
                 & ~(fold_valid & pack_is_fold)
                 & ~((multiply_busy | fold_write) & (fold_write_conn == pack_conn));
  assign fetch = load_now | preload;

  // With four folds, a tag whose H and Y are read while a fold runs can be
  // ready in the cycle in which that fold ends and pushes the result of the
  // tag taken behind it. The queue takes one push a cycle, so the later tag
  // waits. With three folds the two cycles of the read keep them apart, and
  // the term is left out of execute.
  localparam bit TagClash = (FOLDS > 3);
  logic tag_held;

  assign tag_held = result_full | (TagClash & tag_waiting);
  assign execute = op_valid & ~load_wait & ~multiply_busy & (~op_load | fold_forward) & ~((op_kind == OpTag) & tag_held);

  // A tag or a write-back behind the fold in flight is taken at once and
  // completes with that fold, so the multiplier starts the next record's
  // header block in the same cycle.
  assign behind = op_valid & multiply_busy & ~op_load & ~folding & ~tag_waiting & ~((op_kind == OpTag) & result_full);
  assign op_taken = execute | behind;
  assign multiply_start = execute & folding;

  // The five header bytes start on a zero hash and fill no more than the
  // lowest chunk, so with W >= 40 they take a single fold.
  localparam int ChunkBits = (128 + FOLDS - 1) / FOLDS;
  localparam bit HeaderSingle = (ChunkBits >= 40);
  localparam int HeaderShift = HeaderSingle ? (FOLDS - 1) * ChunkBits : 0;

  assign multiply_x = (op_kind == OpHeader) ? (op_block >> HeaderShift) : hash_now ^ op_block;

  assign hash_read = fetch;
  assign hash_read_partial = preload ? pack_continue : op_continue;
  assign hash_read_conn = preload ? pack_conn : op_conn;

  mrx_clmul #(
    .FOLDS (FOLDS)
  ) u_clmul (
    .clk    (clk),
    .rst    (rst),
    .start  (multiply_start),
    .single (HeaderSingle && op_kind == OpHeader),
    .x      (multiply_x),
    .h      (subkey),
    .busy   (multiply_busy),
    .done   (multiply_done),
    .z      (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      load_wait <= 1'b0;
      tag_waiting <= 1'b0;
      fetched <= 1'b0;
      fold_valid <= 1'b0;
      fold_write <= 1'b0;
    end else begin
      load_wait <= fetch;
      if (load_wait) begin
        fetched <= 1'b1;
      end else if (execute) begin
        fetched <= 1'b0;
      end
      if (load_wait) begin
        fold_valid <= 1'b1;
      end else if (invalidate && invalidate_conn == fold_conn) begin
        fold_valid <= 1'b0;
      end
      if (multiply_start) begin
        fold_write <= op_write;
      end else if (behind && op_write) begin
        fold_write <= 1'b1;
      end else if (multiply_done) begin
        fold_write <= 1'b0;
      end
      if (behind && op_kind == OpTag) begin
        tag_waiting <= 1'b1;
      end else if (multiply_done) begin
        tag_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fold_conn <= hash_read_conn;
      fetch_partial <= hash_read_partial;
    end
  end

  // The compares are made on the registers, so that the late operation
  // write and load only select among them. A preload needs an empty
  // operation register, and a load an operation register that stays.
  assign pack_is_fold = (pack_conn == fold_conn);

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      same_conn <= (spare_conn == fold_conn);
    end else if (head_from_new) begin
      same_conn <= preload | pack_is_fold;
    end else if (load_now) begin
      same_conn <= 1'b1;
    end else begin
      same_conn <= (op_conn == fold_conn);
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      fold_write_conn <= op_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (behind && op_kind == OpTag) begin
      tag_block <= op_block;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wait) begin
      subkey <= subkey_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (load_wait) begin
      hash <= fetch_partial ? ghash_rdata : 128'h0;
    end else if (multiply_done && !fetched) begin
      hash <= product;
    end
  end

  // Y back to u_ghash after the last operation of a segment
  always_comb begin
    hash_write = 1'b0;
    hash_write_data = hash_now;
    hash_write_conn = fold_conn;
    if (write_now) begin
      hash_write = 1'b1;
      hash_write_data = product;
      hash_write_conn = fold_write_conn;
    end else if (execute && op_write && !folding) begin
      hash_write = 1'b1;
      hash_write_data = hash_now;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic         result_empty;
  logic [127:0] tag_term;

  // The term of a tag operation is held at zero under other operations, so
  // that the queue's inputs do not follow every new hash.
  assign tag_term = (hash_now ^ op_block) & {128{op_kind == OpTag}};

  mrx_fifo #(
    .WIDTH (128),
    .DEPTH (RESULT_DEPTH)
  ) u_results (
    .clk       (clk),
    .rst       (rst),
    .push      ((execute & (op_kind == OpTag)) | (tag_waiting & multiply_done)),
    .push_data (tag_waiting ? product ^ tag_block : tag_term),
    .pop       (result_pop),
    .head      (result),
    .empty     (result_empty),
    .full      (result_full)
  );

  assign result_valid = ~result_empty;

  // ==========================================================================
  // Connection still held inside, for the command sequencer
  // ==========================================================================

  assign query_busy = (beat_valid & ~beat_first & (beat_conn == query_conn))
                    | ((pack_started | pack_loading) & (pack_conn == query_conn))
                    | (stage_pending & (stage_write_conn == query_conn))
                    | (op_valid & (op_conn == query_conn))
                    | (spare_valid & (spare_conn == query_conn))
                    | (load_wait & (fold_conn == query_conn))
                    | ((multiply_busy | fold_write) & (fold_write_conn == query_conn));

endmodule
