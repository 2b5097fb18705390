// ============================================================================
// mrx_record.sv
// Record tracker: byte classes, gaps and keystream requests
// ============================================================================

// A beat is worked through in one or more cycles. Each cycle handles one
// region: a run of record body bytes, a record header, or a search. A region
// stops early where a second keystream request would be needed, so at most
// one request leaves a cycle.
//
// Byte classes, three bits per byte in the beat FIFO:
//   0 unkept, 1 raw, 2 record header, 3 content ciphertext,
//   4 inner type byte, 5 tag, 6 last byte of the tag

module mrx_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // gate, head of the skid buffer
  input  logic         gate_valid,
  output logic         gate_pop,
  input  logic [63:0]  gate_data,
  input  logic [7:0]   gate_keep,
  input  logic         gate_first,
  input  logic         gate_last,
  input  logic [7:0]   gate_conn,
  input  logic [31:0]  gate_seq,
  input  logic         gate_allow,
  output logic         gate_enter,

  // context macros
  output logic         record_read,
  output logic [7:0]   record_read_conn,
  input  logic [127:0] key_rdata,
  input  logic [127:0] record0_rdata,
  input  logic [127:0] record1_rdata,
  output logic         record_write,
  output logic         record_write_both,
  output logic [7:0]   record_write_conn,
  output logic [127:0] record_write_data0,
  output logic [127:0] record_write_data1,
  input  logic         invalidate,
  input  logic [7:0]   invalidate_conn,
  input  logic         conn_flagged,
  output logic         report_valid,
  output logic [7:0]   report_conn,
  output logic [31:0]  report_seq,

  // header search over the beat in hand
  output logic [31:0]  search_window,
  output logic [2:0]   search_window_count,
  output logic [63:0]  search_data,
  output logic [3:0]   search_start,
  output logic [3:0]   search_count,
  input  logic         search_found,
  input  logic [2:0]   search_index,
  input  logic [14:0]  search_length,
  input  logic [31:0]  search_next_window,
  input  logic [2:0]   search_next_count,

  // keystream request
  output logic         request_valid,
  input  logic         request_taken,
  output logic [127:0] request_key,
  output logic [127:0] request_block,

  // classified beats
  output logic         beat_push,
  input  logic         beat_full,
  output logic [63:0]  beat_data,
  output logic [23:0]  beat_class,
  output logic [3:0]   beat_rotate,
  output logic [2:0]   beat_split,
  output logic         beat_pop_first,
  output logic         beat_pop_split,
  output logic [2:0]   beat_header_rotate,
  output logic [3:0]   beat_tag_rotate,
  output logic         beat_first,
  output logic         beat_last,
  output logic [7:0]   beat_conn,
  output logic [31:0]  beat_aux,
  output logic         beat_open,
  output logic         beat_patch,
  output logic         beat_prefix,
  input  logic         crypt_empty,
  input  logic         crypt_held,
  output logic         segment_push,
  input  logic         segment_full,
  output logic [31:0]  segment_seq,
  output logic         segment_lose,
  output logic         segment_continue
);

  localparam logic [1:0] StateOff     = 2'd0;
  localparam logic [1:0] StateDecrypt = 2'd1;
  localparam logic [1:0] StateSearch  = 2'd2;
  localparam logic [1:0] StateTrack   = 2'd3;

  localparam logic [2:0] ClassRaw     = 3'd1;
  localparam logic [2:0] ClassHeader  = 3'd2;
  localparam logic [2:0] ClassContent = 3'd3;
  localparam logic [2:0] ClassType    = 3'd4;
  localparam logic [2:0] ClassTag     = 3'd5;
  localparam logic [2:0] ClassTagLast = 3'd6;

  // ==========================================================================
  // Tracker registers
  // ==========================================================================

  // beat in hand
  logic        beat_valid;
  logic [63:0] data;
  logic        first;
  logic        last;
  logic [7:0]  conn;
  logic [31:0] beat_seq;
  logic [3:0]  count;
  logic [3:0]  pointer;
  logic [3:0]  available;

  // annotations gathered over the regions of the beat
  logic [23:0] classes;
  logic [3:0]  rotate;
  logic [2:0]  split;
  logic        pop_first;
  logic        pop_split;
  logic [2:0]  header_rotate;
  logic [3:0]  tag_rotate;
  logic [31:0] aux_field;
  logic        content_started;

  // connection context
  logic [1:0]   state;
  logic [31:0]  expected_seq;
  logic [14:0]  remain;
  logic [14:0]  aux;
  logic [14:0]  position;
  logic [63:0]  rseq;
  logic [95:0]  iv;
  logic [31:0]  cand;
  logic         cand_dirty;
  logic [127:0] key;

  // segment
  logic        content_seen;
  logic        lose;
  logic        continuing;
  logic        prefix_pending;
  logic        prefix_sent;

  // forwarding and write-back
  logic        forward_valid;
  logic        write_pending;

  // ==========================================================================
  // Region
  // ==========================================================================

  logic        confirm_take;
  logic [2:0]  header_count;
  logic        header_good;
  logic [7:0]  header_high;
  logic        confirm;
  logic        armed;

  logic        gap_pending;

  assign header_count = aux[2:0];
  assign gap_pending = (aux[2:0] == 3'd7);
  assign header_good = (aux[2:0] == 3'd0) | aux[3];
  assign header_high = aux[11:4];
  assign confirm = aux[14];
  assign armed = aux[13];

  // A confirm is armed by the first record end or header end after it, and
  // the connection decrypts from the next header's first byte.
  assign confirm_take = (state == StateTrack) & confirm & armed & (remain == '0) & (header_count == 3'd0);

  // results of the region
  logic [23:0]  region_class;
  logic [3:0]   region_next;
  logic [3:0]   region_left;
  logic [1:0]   next_state;
  logic [14:0]  next_remain;
  logic [14:0]  next_aux;
  logic [14:0]  next_position;
  logic [63:0]  next_rseq;
  logic         next_content_seen;
  logic         found_candidate;
  logic [31:0]  candidate_seq;
  logic         need_request;
  logic [31:0]  request_counter;
  logic         request_pop_first;
  logic [2:0]   request_split;
  logic         set_rotate;
  logic [3:0]   new_rotate;
  logic         set_header_rotate;
  logic         set_tag_rotate;
  logic         set_type;
  logic         set_tag_last;
  logic         region_content;
  logic         annotate_pop;
  logic         patch_previous;
  logic         prefix_release;
  logic         early_request;
  logic         block_zero_sent;
  logic         header_stop;

  // --------------------------------------------------------------------------
  // Body region
  // --------------------------------------------------------------------------

  logic [3:0]  body_take;
  logic [3:0]  body_count;
  logic [14:0] content_left;
  logic [3:0]  content_count;
  logic [3:0]  block_offset;
  logic [3:0]  to_boundary;
  logic        body_ends;
  logic        body_cut;
  logic        body_request;
  logic        body_request_at_start;
  logic [10:0] block_index;

  assign body_take = ({11'h0, available} < remain) ? available : remain[3:0];
  assign content_left = (remain > 15'd16) ? remain - 15'd16 : 15'd0;
  assign content_count = ({11'h0, body_take} < content_left) ? body_take : content_left[3:0];
  assign block_offset = position[3:0];
  assign to_boundary = 4'd0 - block_offset;
  assign block_index = position[14:4];

  // Requests: the block of a segment's first ciphertext byte (the cut block
  // again) and every block that starts in the segment.
  always_comb begin
    body_request = 1'b0;
    body_request_at_start = 1'b1;
    body_cut = 1'b0;
    if (state == StateDecrypt && content_count != 4'd0) begin
      if (block_offset == 4'd0) begin
        body_request = 1'b1;
      end else if (!content_seen) begin
        body_request = 1'b1;
        body_cut = (to_boundary < content_count);
      end else if (to_boundary < content_count) begin
        body_request = 1'b1;
        body_request_at_start = 1'b0;
      end
    end
  end

  assign body_count = body_cut ? to_boundary : body_take;
  assign body_ends = ({11'h0, body_count} == remain);

  // --------------------------------------------------------------------------
  // Header region
  // --------------------------------------------------------------------------

  logic [3:0]  header_take;
  logic [2:0]  header_after;
  logic        header_complete;
  logic [7:0]  header_byte [5];
  logic [3:0]  header_in_region;
  logic        prefix_good;
  logic [15:0] header_length;
  logic        length_good;
  logic [7:0]  length_high;
  logic [7:0]  length_high_kept;

  assign header_take = (available < (4'd5 - {1'b0, header_count})) ? available : (4'd5 - {1'b0, header_count});
  assign header_after = header_count + header_take[2:0];
  assign header_complete = (header_after == 3'd5);

  for (genvar index = 0; index < 5; index++) begin : g_header
    logic [2:0] beat_index;
    assign beat_index = pointer[2:0] + 3'(index) - header_count;
    assign header_byte[index] = data[8 * beat_index +: 8];
  end

  for (genvar index = 0; index < 4; index++) begin : g_in_region
    assign header_in_region[index] = (3'(index) >= header_count) & (3'(index) < header_after);
  end

  assign prefix_good = header_good
                     & (~header_in_region[0] | (header_byte[0] == 8'h17))
                     & (~header_in_region[1] | (header_byte[1] == 8'h03))
                     & (~header_in_region[2] | (header_byte[2] == 8'h03));
  assign length_high = header_in_region[3] ? header_byte[3] : header_high;
  assign length_high_kept = header_in_region[3] ? header_byte[3] : header_high;
  assign header_length = {length_high, header_byte[4]};
  assign length_good = (header_length >= 16'd17) & (header_length <= 16'd16640);

  // prefix of a header that began in an earlier beat, as a search window
  logic [31:0] prefix_window;

  always_comb begin
    case (header_count)
      3'd1: prefix_window = 32'h0000_0017;
      3'd2: prefix_window = 32'h0000_1703;
      3'd3: prefix_window = 32'h0017_0303;
      3'd4: prefix_window = {24'h170303, header_high};
      default: prefix_window = 32'h0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Search region
  // --------------------------------------------------------------------------

  // The search itself is mrx_resync beside the tracker.
  assign search_window = rseq[31:0];
  assign search_window_count = rseq[34:32];
  assign search_data = data;
  assign search_start = pointer;
  assign search_count = count;

  // --------------------------------------------------------------------------
  // Region decision
  // --------------------------------------------------------------------------

  function automatic logic [23:0] fill(input logic [3:0] from, input logic [3:0] to, input logic [2:0] value);
    fill = '0;
    for (int index = 0; index < 8; index++) begin
      if (4'(index) >= from && 4'(index) < to) begin
        fill[3 * index +: 3] = value;
      end
    end
  endfunction

  always_comb begin
    region_class = '0;
    region_next = count;
    region_left = '0;
    next_state = state;
    next_remain = remain;
    next_aux = aux;
    next_position = position;
    next_rseq = rseq;
    next_content_seen = content_seen;
    found_candidate = 1'b0;
    candidate_seq = beat_seq + 32'(search_index) - 32'd4;
    need_request = 1'b0;
    request_counter = 32'd1;
    request_pop_first = 1'b0;
    request_split = '0;
    set_rotate = 1'b0;
    new_rotate = block_offset - pointer;
    set_header_rotate = 1'b0;
    set_tag_rotate = 1'b0;
    set_type = 1'b0;
    set_tag_last = 1'b0;
    region_content = 1'b0;
    annotate_pop = 1'b0;
    patch_previous = 1'b0;
    prefix_release = 1'b0;
    early_request = 1'b0;
    header_stop = 1'b0;

    if (confirm_take) begin
      // a region of its own, without bytes
      region_next = pointer;
      region_left = available;
      next_state = StateDecrypt;
      next_rseq = rseq + 64'd1;
      next_aux = '0;
    end else case (state)
      StateOff: begin
        region_class = fill(pointer, count, ClassRaw);
      end

      StateSearch: begin
        if (search_found) begin
          region_class = fill(pointer, {1'b0, search_index} + 4'd1, ClassRaw);
          region_next = {1'b0, search_index} + 4'd1;
          region_left = count - {1'b0, search_index} - 4'd1;
          next_state = StateTrack;
          next_remain = search_length;
          next_aux = '0;
          next_position = '0;
          next_rseq = '0;
          found_candidate = 1'b1;
        end else begin
          region_class = fill(pointer, count, ClassRaw);
          next_rseq = {29'h0, search_next_count, search_next_window};
        end
      end

      default: begin
        if (remain != '0) begin
          // body bytes, classed by how many are left in the record
          region_next = pointer + body_count;
          region_left = available - body_count;
          next_remain = remain - {11'h0, body_count};
          next_position = position + {11'h0, body_count};
          for (int index = 0; index < 8; index++) begin
            if (4'(index) >= pointer && 4'(index) < pointer + body_count) begin
              logic [14:0] left;
              left = remain - 15'(4'(index) - pointer);
              if (state == StateTrack) begin
                region_class[3 * index +: 3] = ClassRaw;
              end else if (left > 15'd17) begin
                region_class[3 * index +: 3] = ClassContent;
              end else if (left == 15'd17) begin
                region_class[3 * index +: 3] = ClassType;
              end else if (left == 15'd1) begin
                region_class[3 * index +: 3] = ClassTagLast;
              end else begin
                region_class[3 * index +: 3] = ClassTag;
              end
            end
          end
          if (state == StateDecrypt) begin
            region_content = (content_count != 4'd0);
            set_rotate = region_content & ~content_started;
            set_tag_rotate = (remain - {11'h0, body_count}) < 15'd16;
            set_type = (remain > 15'd16) & (remain - {11'h0, body_count} <= 15'd16);
            if (region_content) begin
              next_content_seen = 1'b1;
            end
            if (body_request) begin
              need_request = ~block_zero_sent;
              annotate_pop = 1'b1;
              if (body_request_at_start) begin
                request_counter = {21'h0, block_index} + 32'd2;
                request_pop_first = ~content_started;
                request_split = pointer[2:0];
              end else begin
                request_counter = {21'h0, block_index} + 32'd3;
                request_pop_first = 1'b0;
                request_split = pointer[2:0] + to_boundary[2:0];
              end
            end
            if (body_ends) begin
              need_request = 1'b1;
              request_counter = 32'd1;
              set_tag_last = 1'b1;
            end
          end
          if (body_ends) begin
            if (state == StateDecrypt) begin
              next_rseq = rseq + 64'd1;
              next_aux = '0;
            end else begin
              next_aux = {confirm, confirm | armed, 13'h0};
            end
          end
        end else begin
          // record header
          region_next = pointer + header_take;
          region_left = available - header_take;
          next_aux = {aux[14:13], 1'b0, length_high_kept, prefix_good, header_after};
          if (state == StateDecrypt) begin
            if (!prefix_good || (header_complete && !length_good)) begin
              // An implausible header takes no bytes in this region. It
              // first waits until decrypt has checked the inner type of
              // every earlier record, which an open beat cannot hold.
              // Its bytes in the previous beat of the segment leave raw,
              // and those of earlier segments as a prefix beat.
              region_next = pointer;
              region_left = available;
              header_stop = 1'b1;
              patch_previous = (header_count != 3'd0) & ~first;
              next_rseq = {29'h0, header_count, prefix_window};
              if (!crypt_empty && !crypt_held) begin
                next_aux = aux;
              end else if (gap_pending) begin
                next_state = StateSearch;
                next_rseq = '0;
                next_aux = '0;
              end else if (!conn_flagged) begin
                // back to the search from the header's first byte, a cycle
                // later when a prefix beat leaves first
                prefix_release = (header_count != 3'd0) & first & ~prefix_pending;
                if (prefix_release) begin
                  next_aux = aux;
                end else begin
                  next_state = StateSearch;
                  next_aux = '0;
                end
              end else begin
                // An earlier record was not application data, so the
                // connection is in TRACK from the header after it. The
                // header is read again in TRACK, and the search starts
                // after its fifth byte.
                next_state = StateTrack;
                next_aux = aux;
              end
            end else begin
              region_class = fill(pointer, pointer + header_take, ClassHeader);
              set_header_rotate = 1'b1;
              if (header_complete) begin
                next_remain = header_length[14:0];
                next_aux = header_length[14:0];
                next_position = '0;
                // The record's first block leaves at once when its
                // ciphertext starts in this beat, to save a cycle.
                if (pointer + header_take != count) begin
                  need_request = 1'b1;
                  early_request = 1'b1;
                  request_counter = 32'd2;
                end
              end
            end
          end else begin
            region_class = fill(pointer, pointer + header_take, ClassRaw);
            if (header_complete) begin
              if (prefix_good && length_good) begin
                // the count from the candidate follows the headers
                next_remain = header_length[14:0];
                next_aux = {confirm, confirm | armed, 13'h0};
                next_position = '0;
                next_rseq = rseq + 64'd1;
              end else begin
                next_state = StateSearch;
                next_rseq = '0;
                next_aux = '0;
              end
            end
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Cycle control
  // --------------------------------------------------------------------------

  logic request_busy;
  logic beat_done;
  logic stall;
  logic advance;

  assign request_busy = request_valid & ~request_taken;
  assign beat_done = (region_left == 4'd0);
  assign stall = (need_request & request_busy) | (beat_done & (beat_full | (first & segment_full)));
  assign advance = beat_valid & ~stall;

  // ==========================================================================
  // Gate, staging and loading
  // ==========================================================================

  // The next segment's context is read ahead into the staging registers,
  // unless it is the connection in hand, whose state is forwarded from the
  // tracker's own registers.
  logic         staged;
  logic         staging_read;
  logic [7:0]   staged_conn;
  logic [127:0] staged_key;
  logic [127:0] staged_record0;
  logic [127:0] staged_record1;
  logic         forward;
  logic         want_stage;
  logic         load_ready;
  logic [127:0] source_key;
  logic [127:0] source_record0;
  logic [127:0] source_record1;
  logic         loading;
  logic         taking;
  logic         free_next;
  logic         forward_gap;
  logic         source_gap;

  assign forward = forward_valid & (gate_conn == conn);
  assign want_stage = gate_valid & gate_first & gate_allow & ~forward & ~(staged & (staged_conn == gate_conn)) & ~staging_read;
  assign record_read = want_stage & ~write_pending;
  assign record_read_conn = gate_conn;

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_read <= 1'b0;
      staged <= 1'b0;
    end else begin
      staging_read <= record_read;
      if (loading || (invalidate && invalidate_conn == staged_conn)) begin
        staged <= 1'b0;
      end else if (staging_read) begin
        staged <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Key and IV are written on loading, which depends on the tracker's stall
  // and comes too late for an inferred gate. Their clock is gated explicitly
  // by a wider enable made of registers, which is clear while the engine is
  // idle. The beat and context registers that decide the stall stay on clk,
  // because a later launch from behind a gate would make the enables of the
  // beat FIFO late.
  logic segment_clk;

  mrx_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (gate_valid & gate_first),
    .test_enable (test_mode),
    .gated_clk   (segment_clk)
  );

  // The other beat and context registers do not feed the stall. They change
  // only with a beat at the gate (a take or a context read) or with a beat
  // in hand (an advance), so their clock is gated on those two.
  logic tracker_clk;

  mrx_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (gate_valid | beat_valid),
    .test_enable (test_mode),
    .gated_clk   (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    if (record_read) begin
      staged_conn <= gate_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_read) begin
      staged_key <= key_rdata;
      staged_record0 <= record0_rdata;
      staged_record1 <= record1_rdata;
    end
  end

  // Data read in the last cycle can be loaded straight from the macros.
  assign load_ready = (staged | staging_read) & (staged_conn == gate_conn);
  assign source_key = staging_read ? key_rdata : staged_key;
  assign source_record0 = staging_read ? record0_rdata : staged_record0;
  assign source_record1 = staging_read ? record1_rdata : staged_record1;

  // The tracker frees up at the end of this cycle, or is empty. A new
  // context may only be loaded into an empty tracker, after the write-back.
  assign free_next = ~beat_valid | (advance & beat_done);

  always_comb begin
    taking = 1'b0;
    loading = 1'b0;
    if (gate_valid && free_next) begin
      if (!gate_first) begin
        taking = 1'b1;
      end else if (gate_allow && forward) begin
        taking = 1'b1;
      end else if (gate_allow && load_ready && !beat_valid) begin
        taking = 1'b1;
        loading = 1'b1;
      end
    end
  end

  assign gate_pop = taking;
  assign gate_enter = taking & gate_first;

  // ==========================================================================
  // Register updates
  // ==========================================================================

  logic [3:0] keep_count;

  always_comb begin
    keep_count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (gate_keep[index]) begin
        keep_count = 4'(index + 1);
      end
    end
  end

  // beat in hand
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (taking) begin
      beat_valid <= 1'b1;
    end else if (advance && beat_done) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      data <= gate_data;
      first <= gate_first;
      count <= keep_count;
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (taking) begin
      last <= gate_last;
      conn <= gate_conn;
      beat_seq <= gate_first ? gate_seq : beat_seq + 32'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      pointer <= '0;
      available <= keep_count;
    end else if (advance) begin
      pointer <= region_next;
      available <= region_left;
    end
  end

  // annotations
  always_ff @(posedge tracker_clk) begin
    if (taking) begin
      classes <= '0;
      rotate <= '0;
      split <= '0;
      pop_first <= 1'b0;
      pop_split <= 1'b0;
      header_rotate <= '0;
      tag_rotate <= '0;
      content_started <= 1'b0;
    end else if (advance) begin
      classes <= classes | region_class;
      if (set_rotate) begin
        rotate <= new_rotate;
        content_started <= 1'b1;
      end
      if (annotate_pop) begin
        if (request_pop_first) begin
          pop_first <= 1'b1;
        end else begin
          pop_split <= 1'b1;
          split <= request_split;
        end
      end
      if (set_header_rotate) begin
        header_rotate <= 3'(header_count) - pointer[2:0];
      end
      // A beat can end one tag and start the next (L = 17). The later
      // tag's rotation is kept, and GHASH places a last tag byte by class.
      if (set_tag_rotate) begin
        tag_rotate <= 4'd0 - remain[3:0] - pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && set_type) begin
      aux_field[15:0] <= {1'b0, aux};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && set_tag_last) begin
      aux_field[31:16] <= rseq[15:0];
    end
  end

  // ==========================================================================
  // Context registers
  // ==========================================================================

  // A forwarded segment may follow straight on the region that ends the
  // previous one, so it starts from the values after this cycle. A take
  // with a beat in hand implies that the beat ends this cycle, so the
  // selects below use beat_valid in place of advance and beat_done.
  logic [1:0]   held_state;
  logic [31:0]  held_expected;
  logic [14:0]  held_remain;
  logic [14:0]  held_aux;
  logic [14:0]  held_position;
  logic [63:0]  held_rseq;
  logic [31:0]  segment_end;

  assign segment_end = beat_seq + {28'h0, count};
  assign held_state = beat_valid ? next_state : state;
  assign held_remain = beat_valid ? next_remain : remain;
  assign held_aux = beat_valid ? next_aux : aux;
  assign held_position = beat_valid ? next_position : position;
  assign held_rseq = beat_valid ? next_rseq : rseq;
  assign held_expected = (beat_done & last) ? segment_end : expected_seq;

  // The state never enters or leaves OFF inside a segment.
  assign forward_gap = (state != StateOff) & (gate_seq != ((beat_valid & last) ? segment_end : expected_seq));
  assign source_gap = (source_record1[127:126] != StateOff) & (gate_seq != source_record1[125:94]);

  // gap check on the loaded or forwarded context
  logic [1:0]   load_state;
  logic [31:0]  load_expected;
  logic [14:0]  load_remain;
  logic [14:0]  load_aux;
  logic [14:0]  load_position;
  logic [63:0]  load_rseq;
  logic         gap;
  logic         load_continuing;

  assign load_state = loading ? source_record1[127:126] : held_state;
  assign load_expected = loading ? source_record1[125:94] : ((beat_valid & last) ? segment_end : expected_seq);
  assign load_remain = loading ? source_record1[93:79] : held_remain;
  assign load_aux = loading ? source_record1[78:64] : held_aux;
  assign load_position = loading ? source_record1[78:64] - source_record1[93:79] : held_position;
  assign load_rseq = loading ? source_record1[63:0] : held_rseq;
  assign gap = loading ? source_gap : forward_gap;
  // A region that stops at an implausible header never ends a beat, so no
  // segment follows on from it, as release 1.0 had it.
  assign load_continuing = (load_state == StateDecrypt) & ~gap & ((load_remain != '0) | (load_aux[2:0] != 3'd0))
                         & ~(~loading & beat_valid & header_stop);

  always_ff @(posedge tracker_clk) begin
    if (taking && gate_first) begin
      lose <= gap;
      continuing <= load_continuing;
    end
  end

  always_ff @(posedge clk) begin
    if (taking && gate_first) begin
      content_seen <= 1'b0;
    end else if (advance) begin
      content_seen <= next_content_seen;
    end
  end

  // The bytes of an implausible header that came in earlier segments left
  // as header bytes, without a beat. They leave raw in the next cycle, as
  // the first beat of this segment, while the header region is repeated.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_pending <= 1'b0;
    end else if (advance) begin
      prefix_pending <= prefix_release;
    end
  end

  // The prefix beat opens the segment downstream, so the beat's own bytes
  // follow it as a later beat of the segment.
  always_ff @(posedge clk) begin
    if (taking) begin
      prefix_sent <= 1'b0;
    end else if (prefix_pending) begin
      prefix_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (taking && gate_first) begin
      if (gap) begin
        // A gap enters DECRYPT with a header count of 7, which no header
        // has. Its first region waits like an implausible header and then
        // searches from the gap's first byte.
        state <= StateDecrypt;
        remain <= '0;
        aux <= 15'd7;
        rseq[34:0] <= '0;
      end else begin
        state <= load_state;
        remain <= load_remain;
        aux <= load_aux;
        rseq[34:0] <= load_rseq[34:0];
      end
      position[3:0] <= load_position[3:0];
    end else if (advance) begin
      state <= next_state;
      remain <= next_remain;
      aux <= next_aux;
      rseq[34:0] <= next_rseq[34:0];
      position[3:0] <= next_position[3:0];
    end
  end

  // The bits of rseq above the search window and those of position above the
  // block offset only feed requests and write-backs, so they go on the gated
  // clock.
  always_ff @(posedge tracker_clk) begin
    if (taking && gate_first) begin
      rseq[63:35] <= gap ? '0 : load_rseq[63:35];
      position[14:4] <= load_position[14:4];
      expected_seq <= load_expected;
    end else if (advance) begin
      rseq[63:35] <= next_rseq[63:35];
      position[14:4] <= next_position[14:4];
      expected_seq <= held_expected;
    end
  end

  always_ff @(posedge segment_clk) begin
    if (loading) begin
      iv <= source_record0[127:32];
      key <= source_key;
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (loading) begin
      cand <= source_record0[31:0];
    end else if (advance && found_candidate) begin
      cand <= candidate_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_dirty <= 1'b0;
    end else if (loading) begin
      cand_dirty <= 1'b0;
    end else if (advance && found_candidate) begin
      cand_dirty <= 1'b1;
    end else if (write_pending) begin
      cand_dirty <= 1'b0;
    end
  end

  // forwarding holds from a segment's load until a command rewrites it
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end else if (loading) begin
      forward_valid <= 1'b1;
    end else if (invalidate && invalidate_conn == conn && !beat_valid) begin
      forward_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= advance & beat_done & last;
    end
  end

  assign record_write = write_pending;
  assign record_write_both = write_pending & cand_dirty;
  assign record_write_conn = conn;
  assign record_write_data0 = {iv, cand};
  assign record_write_data1 = {state, expected_seq, remain, aux, rseq};

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= advance & found_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && found_candidate) begin
      report_conn <= conn;
      report_seq <= candidate_seq;
    end
  end

  // ==========================================================================
  // Keystream request
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      block_zero_sent <= 1'b0;
    end else if (advance) begin
      block_zero_sent <= early_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (advance && need_request) begin
      request_valid <= 1'b1;
    end else if (request_taken) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && need_request) begin
      request_key <= key;
      request_block <= {iv[95:64], iv[63:0] ^ rseq, request_counter};
    end
  end

  // ==========================================================================
  // Beat and segment out
  // ==========================================================================

  // prefix beat of the header's bytes held
  logic [63:0] prefix_data;
  logic [23:0] prefix_class;

  // Type and version are known once checked, and the first length byte is
  // kept for the length.
  assign prefix_data = {32'h0, header_high, 8'h03, 8'h03, 8'h17};
  assign prefix_class = prefix_pending ? fill(4'd0, {1'b0, header_count}, ClassRaw) : '0;

  // The prefix beat is pushed without a room check. Its header waited until
  // decrypt had taken every earlier beat, so both FIFOs are empty.
  always_ff @(posedge clk) begin
    if (!rst && prefix_pending) begin
      assert (advance && !beat_full && !segment_full && header_stop && next_state == StateSearch)
        else $error("mrx_record: prefix beat without room or header");
    end
  end

  assign beat_push = (advance & beat_done) | prefix_pending;
  assign beat_data = prefix_pending ? prefix_data : data;
  assign beat_class = classes | region_class | prefix_class;
  assign beat_rotate = set_rotate ? new_rotate : rotate;
  assign beat_split = (annotate_pop && !request_pop_first) ? request_split : split;
  assign beat_pop_first = pop_first | (annotate_pop & request_pop_first);
  assign beat_pop_split = pop_split | (annotate_pop & ~request_pop_first);
  assign beat_header_rotate = set_header_rotate ? 3'(header_count) - pointer[2:0] : header_rotate;
  assign beat_tag_rotate = set_tag_rotate ? 4'd0 - remain[3:0] - pointer : tag_rotate;
  assign beat_first = first & ~prefix_sent;
  assign beat_last = last & ~prefix_pending;
  assign beat_conn = conn;
  assign beat_aux = {set_tag_last ? rseq[15:0] : aux_field[31:16], set_type ? {1'b0, aux} : aux_field[15:0]};

  // A beat that ends inside a header waits in the FIFO until the next beat
  // has settled that header. A region that stops at an implausible header
  // never ends a beat, so it is left out, as release 1.0 had it.
  assign beat_open = (next_state == StateDecrypt) & (next_remain == '0) & (next_aux[2:0] != 3'd0) & ~header_stop;
  assign beat_patch = advance & patch_previous;
  assign beat_prefix = prefix_pending;

  // The prefix beat stands eight bytes ahead of the segment, so that decrypt
  // counts the segment's own beats from its sequence number.
  assign segment_push = (advance & beat_done & first & ~prefix_sent) | prefix_pending;
  assign segment_seq = prefix_pending ? beat_seq - 32'd8 : beat_seq;
  assign segment_lose = lose;
  assign segment_continue = continuing;

endmodule
