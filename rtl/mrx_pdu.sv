// ============================================================================
// mrx_pdu.sv
// NVMe/TCP PDU delineation and digest checks
// ============================================================================

// An ingress beat is taken in steps. A step covers content bytes of one PDU,
// or of unknown position, up to the next event: the end of the PDU, header
// byte 7, or the byte that a seek is waiting for. The validity of a header is
// decided in the step after its byte 7, from registers, so that no step has
// to parse a header and split on it in the same cycle. Steps of one beat are
// gathered into at most two runs (A and B), which egress sends as data beats.
//
// The CRC stage follows one cycle behind the steps. A digest is checked by
// running the CRC over the digest bytes too and comparing the register with
// the CRC32C residue, so each step needs at most two CRC runs: the end of the
// header region and the start of the data region. A record with both takes
// two cycles in the CRC stage, which happens about once a PDU.
//
// The connection of each segment is queued as the segment enters the record
// tracker, and the next segment's context is read into a buffer before its
// first beat arrives. A write-back issued after that read also goes into the
// buffer. The engine is loaded from the buffer between segments. A segment of
// the connection that the engine last held takes the engine's registers and
// the CRC stage's register instead. The context is written back when the
// segment's last step leaves the CRC stage.

module mrx_pdu (
  input  logic         clk,
  input  logic         rst,

  input  logic         ahead_push,
  input  logic [7:0]   ahead_conn,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [7:0]   pt_conn,
  input  logic         pt_seg_first,
  input  logic         pt_seg_last,
  input  logic [31:0]  pt_seq,
  input  logic [63:0]  pt_data,
  input  logic [7:0]   pt_keep,
  input  logic [7:0]   pt_raw,
  input  logic [7:0]   pt_content,
  input  logic         pt_lose,
  input  logic         pt_rec_end,
  input  logic [2:0]   pt_rec_end_pos,
  input  logic [1:0]   pt_tag_status,

  output logic         pdu_rd_valid,
  output logic [7:0]   pdu_rd_conn,
  // bits 191 to 165 of the context are spare and read back as written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] pdu_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pdu_wr_valid,
  output logic [7:0]   pdu_wr_conn,
  output logic [191:0] pdu_wr_data,
  input  logic         pdu_inval_valid,
  input  logic [7:0]   pdu_inval_conn,

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [7:0]   entry_conn,
  output logic         entry_last,
  output logic [63:0]  entry_data,
  output logic [7:0]   entry_raw,
  output logic [7:0]   entry_run_a,
  output logic [7:0]   entry_run_b,
  output logic [7:0]   entry_type_a,
  output logic [7:0]   entry_type_b,
  output logic [31:0]  entry_offset_a,
  output logic [31:0]  entry_offset_b,
  output logic         entry_unknown_a,
  output logic         entry_unknown_b,
  output logic         entry_header_check,
  output logic         entry_header_run,
  output logic [31:0]  entry_header_crc,
  output logic         entry_data_check,
  output logic         entry_data_run,
  output logic [31:0]  entry_data_crc,
  output logic         entry_rec_end,
  output logic [2:0]   entry_rec_end_pos,
  output logic [1:0]   entry_tag_status
);

  localparam logic [1:0] TAG_NOT_DATA = 2'd3;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  conn;
    logic        seg_first;
    logic        seg_last;
    logic [63:0] data;
    logic [7:0]  raw;
    logic        has_content;
    logic [2:0]  first;
    logic [2:0]  last;
    logic [31:0] first_seq;
    logic [31:0] target_offset;
    logic        lose;
    logic        rec_end;
    logic [2:0]  rec_end_pos;
    logic [1:0]  tag_status;
  } entry_t;

  // PDU state of one connection. tail holds header bytes 4 to 7 (PLEN) until
  // the header has been checked, and the bytes left in the PDU after that.
  typedef struct packed {
    logic        known;
    logic        seeking;
    logic [31:0] target;
    logic        stale;
    logic        checking;
    logic        seen;
    logic [31:0] offset;
    logic [31:0] head;
    logic [31:0] tail;
  } state_t;

  typedef struct packed {
    logic [7:0]  mask;
    logic [7:0]  pdu_type;
    logic [31:0] offset;
    logic        unknown;
  } run_t;

  // what egress needs of one ingress beat besides its data, connection and
  // digest values
  typedef struct packed {
    logic [7:0]  raw;
    run_t        run_a;
    run_t        run_b;
    logic        header_check;
    logic        header_run;
    logic        data_check;
    logic        data_run;
    logic        rec_end;
    logic [2:0]  rec_end_pos;
    logic [1:0]  tag_status;
  } beat_t;

  // --------------------------------------------------------------------------
  // Context layout
  // --------------------------------------------------------------------------

  // [0] seek, [32:1] target, [33] stale, [34] known are shared with the
  // context manager. The rest is zero after a command or the sweep.
  function automatic logic [191:0] pack_context(input state_t state, input logic [31:0] crc);
    logic [191:0] word;
    word = '0;
    word[0] = state.seeking;
    word[32:1] = state.target;
    word[33] = state.stale;
    word[34] = state.known;
    word[35] = state.checking;
    word[36] = state.seen;
    word[68:37] = state.offset;
    word[100:69] = state.head;
    word[132:101] = state.tail;
    word[164:133] = crc;
    return word;
  endfunction

  function automatic state_t unpack_context(input logic [132:0] word);
    state_t state;
    state.seeking = word[0];
    state.target = word[32:1];
    state.stale = word[33];
    state.known = word[34];
    state.checking = word[35];
    state.seen = word[36];
    state.offset = word[68:37];
    state.head = word[100:69];
    state.tail = word[132:101];
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Engine and buffer registers
  // --------------------------------------------------------------------------

  state_t       state;
  logic [7:0]   state_conn;
  logic         state_usable;
  logic         buffer_valid;
  logic [7:0]   buffer_conn;
  logic [164:0] buffer_data;
  logic         target_known;
  logic [31:0]  target_value;

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  // Two entries, so that pt_ready comes from a register.
  entry_t slot [2];
  logic   slot_valid [2];
  logic   slot_target_known [2];
  entry_t arriving;
  logic   arriving_target_known;
  logic   pt_take;
  logic   head_pop;
  logic [7:0] content;

  assign pt_ready = ~slot_valid[1];
  assign pt_take = pt_valid & pt_ready;
  assign content = pt_content & pt_keep;

  // first and last content byte
  always_comb begin
    arriving.first = 3'd0;
    arriving.last = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (content[index]) begin
        arriving.first = 3'(index);
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (content[index]) begin
        arriving.last = 3'(index);
      end
    end
  end

  assign arriving.conn = pt_conn;
  assign arriving.seg_first = pt_seg_first;
  assign arriving.seg_last = pt_seg_last;
  assign arriving.data = pt_data;
  assign arriving.raw = pt_raw & pt_keep;
  assign arriving.has_content = |content;
  assign arriving.first_seq = pt_seq + 32'(arriving.first);
  assign arriving.lose = pt_lose;
  assign arriving.rec_end = pt_rec_end;
  assign arriving.rec_end_pos = pt_rec_end_pos;
  assign arriving.tag_status = pt_tag_status;

  // Offset of the seek target from byte 0 of the beat. The target changes
  // only by a command, so the engine's copy and the buffer's agree.
  always_comb begin
    target_known = 1'b0;
    target_value = buffer_data[32:1];
    if (state_usable & (state_conn == pt_conn)) begin
      target_known = 1'b1;
      target_value = state.target;
    end else if (buffer_valid & (buffer_conn == pt_conn)) begin
      target_known = 1'b1;
    end
  end

  assign arriving.target_offset = target_value - pt_seq;
  assign arriving_target_known = target_known & ~(pdu_inval_valid & (pdu_inval_conn == pt_conn));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else begin
      if (head_pop) begin
        slot_valid[0] <= slot_valid[1] | pt_take;
        slot_valid[1] <= slot_valid[1] & pt_take;
      end else if (pt_take) begin
        slot_valid[0] <= 1'b1;
        slot_valid[1] <= slot_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop ? (slot_valid[1] | pt_take) : (pt_take & ~slot_valid[0])) begin
      slot[0] <= (head_pop & slot_valid[1]) ? slot[1] : arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (pt_take & slot_valid[0] & ~(head_pop & ~slot_valid[1])) begin
      slot[1] <= arriving;
    end
  end

  // a command clears the offsets of every queued beat
  always_ff @(posedge clk) begin
    if (pdu_inval_valid) begin
      slot_target_known[0] <= 1'b0;
      slot_target_known[1] <= 1'b0;
    end else begin
      if (head_pop ? (slot_valid[1] | pt_take) : (pt_take & ~slot_valid[0])) begin
        slot_target_known[0] <= (head_pop & slot_valid[1]) ? slot_target_known[1] : arriving_target_known;
      end
      if (pt_take & slot_valid[0] & ~(head_pop & ~slot_valid[1])) begin
        slot_target_known[1] <= arriving_target_known;
      end
    end
  end

  entry_t head;
  logic   head_valid;

  assign head = slot[0];
  assign head_valid = slot_valid[0];

  // --------------------------------------------------------------------------
  // Step engine state
  // --------------------------------------------------------------------------

  logic        head_started;
  logic [2:0]  head_position;
  logic        head_lost;
  logic        boundary;
  logic        seek_ready;
  logic [31:0] seek_distance;
  logic        gather_a;
  logic        gather_b;
  run_t        gather_run_a;
  run_t        gather_run_b;
  logic        gather_header_check;
  logic        gather_header_run;
  logic        gather_data_check;
  logic        gather_data_run;

  logic        step_now;
  logic        step_done;
  logic        head_done;
  logic        record_valid;
  logic        record_write_back;
  logic [7:0]  record_conn;
  logic        write_valid;

  // --------------------------------------------------------------------------
  // Segments ahead
  // --------------------------------------------------------------------------

  // Connections of the segments between the record tracker and the first step
  // of their first beat, oldest first. Once the queue has been full, new
  // segments are only counted until it has drained, so that its order holds,
  // and a counted segment's context is read when its first beat is the head.
  localparam int AHEAD_DEPTH = 8;

  logic [7:0] ahead_queue [AHEAD_DEPTH];
  logic [2:0] ahead_read;
  logic [2:0] ahead_write;
  logic [3:0] ahead_count;
  logic [5:0] ahead_counted;
  logic       ahead_store;
  logic       ahead_take;
  logic       ahead_skip;
  logic       ahead_drop;
  logic       segment_begin;

  assign segment_begin = step_now & head.seg_first & ~head_started;
  assign ahead_store = ahead_push & (ahead_counted == '0) & (ahead_count != 4'(AHEAD_DEPTH));
  assign ahead_take = segment_begin & (ahead_count != '0);
  assign ahead_skip = ahead_push & ~ahead_store;
  assign ahead_drop = segment_begin & ~ahead_take & (ahead_counted != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_read <= '0;
      ahead_write <= '0;
      ahead_count <= '0;
      ahead_counted <= '0;
    end else begin
      if (ahead_store) begin
        ahead_write <= ahead_write + 3'd1;
      end
      if (ahead_take) begin
        ahead_read <= ahead_read + 3'd1;
      end
      ahead_count <= ahead_count + 4'(ahead_store) - 4'(ahead_take);
      ahead_counted <= ahead_counted + 6'(ahead_skip) - 6'(ahead_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_store) begin
      ahead_queue[ahead_write] <= ahead_conn;
    end
  end

  // --------------------------------------------------------------------------
  // Context buffer
  // --------------------------------------------------------------------------

  // The buffer serves the oldest segment that has not begun, or the one after
  // it once the engine holds that segment's context (committed). The engine
  // is loaded from the buffer only between segments.
  logic        committed;
  logic        state_open;
  logic        target_valid;
  logic [7:0]  target_conn;
  logic        target_held;
  logic        target_hazard;
  logic        buffer_reading;
  logic        buffer_snooped;
  logic [1:0]  read_wait;
  logic        read_arrived;
  logic        snoop;
  logic        buffer_drop;
  logic        load;
  logic        forward;

  always_comb begin
    target_valid = 1'b0;
    target_conn = ahead_queue[ahead_read];
    if (ahead_count != '0) begin
      if (~committed) begin
        target_valid = 1'b1;
      end else begin
        target_valid = (ahead_count > 4'd1);
        target_conn = ahead_queue[ahead_read + 3'd1];
      end
    end else if ((ahead_counted != '0) & ~committed) begin
      target_valid = head_valid & head.seg_first & ~head_started;
      target_conn = head.conn;
    end
  end

  assign target_held = state_usable & (state_conn == target_conn);
  assign target_hazard = (write_valid & (pdu_wr_conn == target_conn))
                       | (record_valid & record_write_back & (record_conn == target_conn))
                       | (pdu_inval_valid & (pdu_inval_conn == target_conn));

  // one read in flight, never in a cycle with a write
  assign pdu_rd_valid = target_valid & ~target_held & ~buffer_valid & ~buffer_reading & (read_wait == 2'b00)
                      & ~write_valid & ~(pdu_inval_valid & (pdu_inval_conn == target_conn));
  assign pdu_rd_conn = target_conn;
  assign read_arrived = read_wait[1];

  assign snoop = write_valid & (pdu_wr_conn == buffer_conn) & (buffer_valid | buffer_reading);
  assign buffer_drop = (buffer_valid | buffer_reading)
                     & (~target_valid | (buffer_conn != target_conn)
                        | (pdu_inval_valid & (pdu_inval_conn == buffer_conn)));
  assign load = ~committed & ~state_open & target_valid & buffer_valid & (buffer_conn == target_conn)
              & ~target_held & ~target_hazard;
  assign forward = state_usable & (head.conn == state_conn);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
      buffer_reading <= 1'b0;
      buffer_snooped <= 1'b0;
      read_wait <= 2'b00;
    end else begin
      read_wait <= {read_wait[0], pdu_rd_valid};
      buffer_snooped <= ~pdu_rd_valid & (buffer_snooped | snoop);
      if (load | buffer_drop) begin
        buffer_valid <= 1'b0;
        buffer_reading <= 1'b0;
      end else if (pdu_rd_valid) begin
        buffer_reading <= 1'b1;
      end else if (buffer_reading & read_arrived) begin
        buffer_reading <= 1'b0;
        buffer_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pdu_rd_valid) begin
      buffer_conn <= target_conn;
    end
  end

  // a write-back issued after the read replaces the read data
  always_ff @(posedge clk) begin
    if (snoop) begin
      buffer_data <= pdu_wr_data[164:0];
    end else if (buffer_reading & read_arrived & ~buffer_snooped) begin
      buffer_data <= pdu_rd_data[164:0];
    end
  end

  // A gap on the first beat clears the position as the context is loaded, or
  // as the beat arrives behind a loaded context, to keep the step free.
  logic lose_arriving;
  logic lose_at_load;
  logic lose_on_arrival;

  assign lose_arriving = ~head_valid & pt_take & pt_seg_first & pt_lose;
  assign lose_at_load = (head_valid & head.seg_first & ~head_started & head.lose & ~head_lost) | lose_arriving;
  assign lose_on_arrival = ~load & lose_arriving & ~state_open
                         & (committed | (state_usable & (state_conn == pt_conn)));

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------

  logic        step_ready;
  logic        context_ready;
  logic        lose_now;
  logic        record_free;

  assign context_ready = ~head.seg_first | head_started | forward;
  assign lose_now = head.seg_first & ~head_started & head.lose & ~head_lost;
  assign step_ready = head_valid & context_ready;
  assign step_now = step_ready & ~lose_now & record_free;

  // fields of the current header
  logic [7:0]  pdu_type;
  logic        header_digest;
  logic        data_digest;
  logic [7:0]  header_length;
  logic [7:0]  data_offset;
  logic [31:0] pdu_length;
  logic [8:0]  header_end;
  logic [8:0]  data_end_minimum;
  logic        header_valid;

  assign pdu_type = state.head[7:0];
  assign header_digest = state.head[8];
  assign data_digest = state.head[9];
  assign header_length = state.head[23:16];
  assign data_offset = state.head[31:24];
  assign pdu_length = state.tail;
  assign header_end = {1'b0, header_length} + {6'd0, header_digest, 2'b00};
  assign data_end_minimum = {1'b0, data_offset} + {6'd0, data_digest, 2'b00};

  always_comb begin
    if (header_length < 8'd8) begin
      header_valid = 1'b0;
    end else if (data_offset == 8'd0) begin
      header_valid = (pdu_length[31:9] == '0) & (pdu_length[8:0] == header_end);
    end else begin
      header_valid = ({1'b0, data_offset} >= header_end) & ((pdu_length[31:9] != '0) | (pdu_length[8:0] >= data_end_minimum));
    end
  end

  // step outcome
  logic [2:0]  position;
  logic [3:0]  available;
  logic [3:0]  count;
  logic        run_new;
  logic        run_unknown;
  logic [7:0]  run_type;
  logic        boundary_next;
  logic        seek_start;
  state_t      state_next;
  logic        crc_first_enable;
  logic [2:0]  crc_first_start;
  logic [3:0]  crc_first_count;
  logic        crc_first_init;
  logic        crc_second_enable;
  logic [2:0]  crc_second_start;
  logic [3:0]  crc_second_count;
  logic        header_check;
  logic        data_check;

  // working values of the known modes
  logic        mode_header;
  logic        mode_check;
  logic [2:0]  small_offset;
  logic [3:0]  header_room;
  logic [2:0]  rotation;
  logic [63:0] rotated;
  logic        ends_here;
  logic [3:0]  data_count;
  logic [3:0]  end_count;
  logic [31:0] remaining_after;
  logic [31:0] offset_after;
  logic        offset_low;
  logic        in_header;
  logic [8:0]  to_header_end;
  logic [3:0]  header_part;
  logic        data_starts;
  logic        data_continues;
  logic [8:0]  to_data;
  logic        seek_hit;
  logic        seek_stale;
  logic [3:0]  seek_reach;
  logic        seek_decide;
  logic        quick_low;
  logic        quick_hit;
  logic        quick_stale;
  logic [2:0]  quick_count;
  logic        seek_found;
  logic        seek_late;
  logic [2:0]  seek_count;

  assign position = head_started ? head_position : head.first;
  assign available = {1'b0, head.last} - {1'b0, position} + 4'd1;
  assign mode_header = state.known & ~state.checking & (state.offset[31:3] == '0);
  assign mode_check = state.known & state.checking;
  assign small_offset = state.offset[2:0];
  assign header_room = 4'd8 - {1'b0, small_offset};

  // beat rotated so that byte position lands on header byte small_offset
  assign rotation = position - small_offset;

  for (genvar index = 0; index < 8; index++) begin : g_rotate
    assign rotated[8 * index +: 8] = head.data[8 * 3'(index + rotation) +: 8];
  end

  // Data phase. In the step after byte 7 the bytes left are PLEN - 8, which
  // is folded into each comparison to keep one adder deep.
  assign ends_here = mode_check ? ((pdu_length[31:5] == '0) & (pdu_length[4:0] <= {1'b0, available} + 5'd8))
                                : ((state.tail[31:4] == '0) & (state.tail[3:0] <= available));
  assign end_count = mode_check ? 4'(pdu_length[4:0] - 5'd8) : state.tail[3:0];
  assign data_count = ends_here ? end_count : available;
  assign remaining_after = mode_check ? (pdu_length - {27'd0, {1'b0, available} + 5'd8}) : (state.tail - {28'd0, available});
  assign offset_after = state.offset + {28'd0, available};

  // digest regions of the step
  assign offset_low = (state.offset[31:9] == '0);
  assign in_header = offset_low & (state.offset[8:0] < header_end);
  assign to_header_end = header_end - state.offset[8:0];
  assign to_data = {1'b0, data_offset} - state.offset[8:0];
  assign data_starts = (data_offset != 8'd0) & offset_low & (state.offset[8:0] <= {1'b0, data_offset}) & (to_data < {5'd0, data_count});
  assign data_continues = (data_offset != 8'd0) & ~(offset_low & (state.offset[8:0] <= {1'b0, data_offset}));
  assign header_part = (to_header_end < {5'd0, data_count}) ? to_header_end[3:0] : data_count;

  // seek
  assign seek_reach = {1'b0, position} + {1'b0, seek_distance[2:0]};
  assign seek_hit = (seek_distance[31:3] == '0) & (seek_reach <= {1'b0, head.last});
  assign seek_stale = ~state.seen & seek_distance[31] & (seek_distance[30:0] != '0);

  // The queued offset of the target from byte 0 of the beat decides the seek
  // in the beat's first step. The distance used above is offset - first.
  assign quick_low = (head.target_offset[30:3] == '0);
  assign quick_hit = quick_low & ~head.target_offset[31] & (head.target_offset[2:0] >= head.first)
                   & (head.target_offset[2:0] <= head.last);
  assign quick_stale = ~state.seen
                     & ((quick_low & ~head.target_offset[31] & (head.target_offset[2:0] < head.first))
                        | (head.target_offset[31] & ~(quick_low & (head.target_offset[2:0] <= head.first))));
  assign quick_count = head.target_offset[2:0] - head.first;

  assign seek_decide = slot_target_known[0] | seek_ready;
  assign seek_found = slot_target_known[0] ? quick_hit : seek_hit;
  assign seek_late = slot_target_known[0] ? quick_stale : seek_stale;
  assign seek_count = slot_target_known[0] ? quick_count : seek_distance[2:0];

  always_comb begin
    state_next = state;
    count = 4'd0;
    step_done = 1'b0;
    run_new = ~gather_a | boundary;
    run_unknown = 1'b0;
    run_type = pdu_type;
    boundary_next = 1'b0;
    seek_start = 1'b0;
    crc_first_enable = 1'b0;
    crc_first_start = position;
    crc_first_count = 4'd0;
    crc_first_init = 1'b0;
    crc_second_enable = 1'b0;
    crc_second_start = position;
    crc_second_count = 4'd0;
    header_check = 1'b0;
    data_check = 1'b0;

    if (~head.has_content) begin
      step_done = 1'b1;

    end else if (~state.known & ~state.seeking) begin
      count = available;
      step_done = 1'b1;
      run_unknown = 1'b1;

    end else if (~state.known) begin
      // without a queued offset, the distance takes a step of its own
      if (~seek_decide) begin
        seek_start = 1'b1;
      end else begin
        state_next.seen = 1'b1;
        run_unknown = 1'b1;
        if (seek_late) begin
          state_next.seeking = 1'b0;
          state_next.stale = 1'b1;
          count = available;
          step_done = 1'b1;
        end else if (seek_found) begin
          state_next.seeking = 1'b0;
          state_next.known = 1'b1;
          state_next.checking = 1'b0;
          state_next.offset = '0;
          count = {1'b0, seek_count};
          boundary_next = 1'b1;
        end else begin
          count = available;
          step_done = 1'b1;
        end
      end

    end else if (mode_header) begin
      count = (available < header_room) ? available : header_room;
      step_done = (count == available);
      run_type = (small_offset == 3'd0) ? head.data[8 * position +: 8] : pdu_type;
      for (int index = 0; index < 8; index++) begin
        if ((index >= int'(small_offset)) & (index < int'(small_offset) + int'(count))) begin
          if (index < 4) begin
            state_next.head[8 * index +: 8] = rotated[8 * index +: 8];
          end else begin
            state_next.tail[8 * (index - 4) +: 8] = rotated[8 * index +: 8];
          end
        end
      end
      state_next.offset = {28'd0, {1'b0, small_offset} + count};
      state_next.checking = ({1'b0, small_offset} + count == 4'd8);
      crc_first_enable = 1'b1;
      crc_first_count = count;
      crc_first_init = (small_offset == 3'd0);

    end else if (mode_check & ~header_valid) begin
      // position unknown from header byte 8 on
      state_next.known = 1'b0;
      state_next.checking = 1'b0;
      count = available;
      step_done = 1'b1;
      run_new = 1'b1;
      run_unknown = 1'b1;

    end else if (mode_check & (pdu_length == 32'd8)) begin
      // the PDU ended at its byte 7, and the next one starts here
      state_next.checking = 1'b0;
      state_next.offset = '0;
      boundary_next = 1'b1;

    end else begin
      count = data_count;
      step_done = (count == available);
      state_next.checking = 1'b0;
      state_next.offset = ends_here ? 32'd0 : (mode_check ? {27'd0, {1'b0, available} + 5'd8} : offset_after);
      state_next.tail = remaining_after;
      boundary_next = ends_here;
      if (in_header) begin
        crc_first_enable = 1'b1;
        crc_first_count = header_part;
        header_check = header_digest & (to_header_end <= {5'd0, count});
        crc_second_enable = data_starts;
        crc_second_start = position + to_data[2:0];
        crc_second_count = count - to_data[3:0];
      end else if (data_starts) begin
        crc_first_enable = 1'b1;
        crc_first_start = position + to_data[2:0];
        crc_first_count = count - to_data[3:0];
        crc_first_init = 1'b1;
      end else if (data_continues) begin
        crc_first_enable = 1'b1;
        crc_first_count = count;
      end
      data_check = data_digest & (data_offset != 8'd0) & ends_here;
    end

    // a record whose type is not 23 leaves the position unknown after it
    if (step_done & head.rec_end & (head.tag_status == TAG_NOT_DATA)) begin
      state_next.known = 1'b0;
      state_next.seeking = 1'b0;
      state_next.checking = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Runs of the beat
  // --------------------------------------------------------------------------

  logic [7:0] step_mask;
  run_t       step_run;
  logic       to_run_b;
  run_t       run_a_next;
  run_t       run_b_next;
  logic       header_check_next;
  logic       header_run_next;
  logic       data_check_next;
  logic       data_run_next;
  logic       emits;

  assign step_mask = 8'((9'h001 << count) - 9'h001) << position;
  assign step_run.mask = step_mask;
  assign step_run.pdu_type = run_unknown ? 8'd0 : run_type;
  assign step_run.offset = run_unknown ? 32'd0 : state.offset;
  assign step_run.unknown = run_unknown;
  assign emits = (count != 4'd0);
  assign to_run_b = run_new ? gather_a : gather_b;

  // a run not yet opened in this beat is empty
  always_comb begin
    run_a_next = gather_a ? gather_run_a : '0;
    run_b_next = gather_b ? gather_run_b : '0;
    if (emits & ~to_run_b) begin
      if (run_new) begin
        run_a_next = step_run;
      end else begin
        run_a_next.mask = gather_run_a.mask | step_mask;
      end
    end
    if (emits & to_run_b) begin
      if (run_new) begin
        run_b_next = step_run;
      end else begin
        run_b_next.mask = gather_run_b.mask | step_mask;
      end
    end
  end

  assign header_check_next = gather_header_check | header_check;
  assign header_run_next = header_check ? to_run_b : gather_header_run;
  assign data_check_next = gather_data_check | data_check;
  assign data_run_next = data_check ? to_run_b : gather_data_run;

  // --------------------------------------------------------------------------
  // Step engine registers
  // --------------------------------------------------------------------------

  logic record_now;
  logic crc_load_pending;
  logic [31:0] crc_load_value;

  assign head_done = step_now & step_done;
  assign head_pop = head_done;
  assign record_now = step_now & (emits | step_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_usable <= 1'b0;
      committed <= 1'b0;
      state_open <= 1'b0;
      head_started <= 1'b0;
      head_lost <= 1'b0;
      seek_ready <= 1'b0;
      boundary <= 1'b0;
      gather_a <= 1'b0;
      gather_b <= 1'b0;
      gather_header_check <= 1'b0;
      gather_data_check <= 1'b0;
      crc_load_pending <= 1'b0;
    end else begin
      if (load) begin
        state_usable <= 1'b1;
        committed <= 1'b1;
        crc_load_pending <= 1'b1;
      end else begin
        if (pdu_inval_valid & (pdu_inval_conn == state_conn)) begin
          state_usable <= 1'b0;
          committed <= 1'b0;
        end
        if (segment_begin) begin
          committed <= 1'b0;
        end
        if (record_now) begin
          crc_load_pending <= 1'b0;
        end
      end

      if (head_done & head.seg_last) begin
        state_open <= 1'b0;
      end else if (segment_begin) begin
        state_open <= 1'b1;
      end

      if (head_done) begin
        head_started <= 1'b0;
        head_lost <= 1'b0;
        seek_ready <= 1'b0;
        boundary <= 1'b0;
        gather_a <= 1'b0;
        gather_b <= 1'b0;
        gather_header_check <= 1'b0;
        gather_data_check <= 1'b0;
      end else if (step_ready & lose_now) begin
        head_lost <= 1'b1;
      end else if (step_now) begin
        head_started <= 1'b1;
        seek_ready <= seek_start;
        boundary <= boundary_next;
        gather_a <= gather_a | (emits & ~to_run_b);
        gather_b <= gather_b | (emits & to_run_b);
        gather_header_check <= header_check_next;
        gather_data_check <= data_check_next;
      end
      if ((load & lose_at_load) | lose_on_arrival) begin
        head_lost <= 1'b1;
      end
    end
  end

  // state of the connection in the engine
  always_ff @(posedge clk) begin
    if (load) begin
      state <= unpack_context(buffer_data[132:0]);
      state_conn <= target_conn;
      crc_load_value <= buffer_data[164:133];
      if (lose_at_load) begin
        state.known <= 1'b0;
        state.seeking <= 1'b0;
        state.checking <= 1'b0;
      end
    end else if ((step_ready & lose_now) | lose_on_arrival) begin
      state.known <= 1'b0;
      state.seeking <= 1'b0;
      state.checking <= 1'b0;
    end else if (step_now) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step_now & ~step_done) begin
      head_position <= position + count[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      seek_distance <= state.target - head.first_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (step_now) begin
      gather_run_a <= run_a_next;
      gather_run_b <= run_b_next;
      gather_header_run <= header_run_next;
      gather_data_run <= data_run_next;
    end
  end

  // --------------------------------------------------------------------------
  // Record to the CRC stage
  // --------------------------------------------------------------------------

  logic        record_take;
  logic        record_entry_last;
  logic [63:0] record_data;
  logic [2:0]  record_first_start;
  logic [3:0]  record_first_count;
  logic        record_first_init;
  logic        record_second_enable;
  logic [2:0]  record_second_start;
  logic [3:0]  record_second_count;
  logic        record_header_check;
  logic        record_data_check;
  logic        record_crc_load;
  logic [31:0] record_crc_load_value;
  beat_t       record_beat;
  state_t      record_state;
  logic        entry_free;

  logic        crc_phase;

  assign record_free = ~record_valid | record_take;
  assign entry_free = ~entry_valid | entry_ready;
  assign record_take = record_valid & (~record_second_enable | crc_phase) & (~record_entry_last | entry_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (record_now) begin
      record_valid <= 1'b1;
    end else if (record_take) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_now) begin
      record_entry_last <= step_done;
      record_write_back <= step_done & head.seg_last;
      record_conn <= head.conn;
      record_data <= head.data;
      record_first_start <= crc_first_start;
      record_first_count <= crc_first_enable ? crc_first_count : 4'd0;
      record_first_init <= crc_first_enable & crc_first_init;
      record_second_enable <= crc_second_enable;
      record_second_start <= crc_second_start;
      record_second_count <= crc_second_enable ? crc_second_count : 4'd0;
      record_header_check <= header_check;
      record_data_check <= data_check;
      record_crc_load <= crc_load_pending;
      record_crc_load_value <= crc_load_value;
    end
  end

  // the beat and the final state travel only with the beat's last record
  always_ff @(posedge clk) begin
    if (record_now & step_done) begin
      record_beat.raw <= head.raw;
      record_beat.run_a <= run_a_next;
      record_beat.run_b <= run_b_next;
      record_beat.header_check <= header_check_next;
      record_beat.header_run <= header_run_next;
      record_beat.data_check <= data_check_next;
      record_beat.data_run <= data_run_next;
      record_beat.rec_end <= head.rec_end;
      record_beat.rec_end_pos <= head.rec_end_pos;
      record_beat.tag_status <= head.tag_status;
    end
  end

  always_ff @(posedge clk) begin
    if (record_now & step_done & head.seg_last) begin
      record_state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // CRC stage
  // --------------------------------------------------------------------------

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  logic [31:0] crc_register;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [31:0] header_crc_held;
  logic [31:0] data_crc_held;
  logic        crc_update;
  logic        crc_restart;
  logic [2:0]  crc_start;
  logic [3:0]  crc_count;

  // The CRC loop is crc_register through two muxes and mrx_crc32c. The
  // second cycle of a record with two runs restarts at the data region.
  assign crc_restart = record_first_init | crc_phase;
  assign crc_base = crc_restart ? CRC_INIT : (record_crc_load ? record_crc_load_value : crc_register);
  assign crc_start = crc_phase ? record_second_start : record_first_start;
  assign crc_count = crc_phase ? record_second_count : record_first_count;
  assign crc_update = record_valid & (record_take | (record_second_enable & ~crc_phase));

  mrx_crc32c u_crc (
    .crc_in  (crc_base),
    .data    (record_data),
    .first   (crc_start),
    .count   (crc_count),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_phase <= 1'b0;
    end else if (record_take) begin
      crc_phase <= 1'b0;
    end else if (crc_update) begin
      crc_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_update) begin
      crc_register <= crc_next;
    end
  end

  // the header region ends with the record's first run
  always_ff @(posedge clk) begin
    if (crc_update & ~crc_phase & record_header_check) begin
      header_crc_held <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take & record_data_check) begin
      data_crc_held <= crc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat to egress
  // --------------------------------------------------------------------------

  beat_t       beat;
  logic [7:0]  beat_conn;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [31:0] beat_header_crc;
  logic [31:0] beat_data_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (record_take & record_entry_last) begin
      entry_valid <= 1'b1;
    end else if (entry_ready) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take & record_entry_last) begin
      beat <= record_beat;
      beat_conn <= record_conn;
      beat_last <= record_write_back;
      beat_data <= record_data;
      beat_header_crc <= (record_header_check & ~record_second_enable) ? crc_next : header_crc_held;
      beat_data_crc <= record_data_check ? crc_next : data_crc_held;
    end
  end

  assign entry_conn = beat_conn;
  assign entry_last = beat_last;
  assign entry_data = beat_data;
  assign entry_raw = beat.raw;
  assign entry_run_a = beat.run_a.mask;
  assign entry_run_b = beat.run_b.mask;
  assign entry_type_a = beat.run_a.pdu_type;
  assign entry_type_b = beat.run_b.pdu_type;
  assign entry_offset_a = beat.run_a.offset;
  assign entry_offset_b = beat.run_b.offset;
  assign entry_unknown_a = beat.run_a.unknown;
  assign entry_unknown_b = beat.run_b.unknown;
  assign entry_header_check = beat.header_check;
  assign entry_header_run = beat.header_run;
  assign entry_header_crc = beat_header_crc;
  assign entry_data_check = beat.data_check;
  assign entry_data_run = beat.data_run;
  assign entry_data_crc = beat_data_crc;
  assign entry_rec_end = beat.rec_end;
  assign entry_rec_end_pos = beat.rec_end_pos;
  assign entry_tag_status = beat.tag_status;

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= record_take & record_write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take & record_write_back) begin
      pdu_wr_conn <= record_conn;
      pdu_wr_data <= pack_context(record_state, crc_next);
    end
  end

  assign pdu_wr_valid = write_valid;

endmodule
