// ============================================================================
// mrx_ingress.sv
// Ingress skid buffer and ciphertext beat FIFO
// ============================================================================

module mrx_ingress #(
  parameter int SKID_DEPTH = 4,
  parameter int BEAT_DEPTH = 16,
  parameter int SEGMENT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,

  // ingress stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [39:0]  s_axis_tuser,
  input  logic         accept_enable,

  // command arrival marks the beats already inside
  input  logic         mark_early,
  output logic         early_pending,

  // beats towards the record tracker
  output logic         gate_valid,
  input  logic         gate_pop,
  output logic [63:0]  gate_data,
  output logic [7:0]   gate_keep,
  output logic         gate_first,
  output logic         gate_last,
  output logic [7:0]   gate_conn,
  output logic [31:0]  gate_seq,
  output logic         gate_early,

  // classified beats from the record tracker
  input  logic         beat_push,
  output logic         beat_full,
  input  logic [63:0]  beat_data,
  input  logic [23:0]  beat_class,
  input  logic [3:0]   beat_rotate,
  input  logic [2:0]   beat_split,
  input  logic         beat_pop_first,
  input  logic         beat_pop_split,
  input  logic [2:0]   beat_header_rotate,
  input  logic [3:0]   beat_tag_rotate,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [7:0]   beat_conn,
  input  logic [31:0]  beat_aux,
  input  logic         beat_open,
  input  logic         beat_patch,
  input  logic         beat_prefix,

  input  logic         segment_push,
  output logic         segment_full,
  input  logic [31:0]  segment_seq,
  input  logic         segment_lose,
  input  logic         segment_continue,

  // GHASH read side
  output logic         hash_valid,
  input  logic         hash_pop,
  output logic [63:0]  hash_data,
  output logic [23:0]  hash_class,
  output logic [3:0]   hash_rotate,
  output logic [2:0]   hash_split,
  output logic         hash_pop_split,
  output logic [2:0]   hash_header_rotate,
  output logic [3:0]   hash_tag_rotate,
  output logic         hash_first,
  output logic         hash_last,
  output logic [7:0]   hash_conn,
  output logic [14:0]  hash_length,
  output logic         hash_segment_valid,
  input  logic         hash_segment_pop,
  output logic         hash_segment_continue,

  // decrypt read side
  output logic         crypt_valid,
  input  logic         crypt_pop,
  output logic [63:0]  crypt_data,
  output logic [23:0]  crypt_class,
  output logic [3:0]   crypt_rotate,
  output logic [2:0]   crypt_split,
  output logic         crypt_pop_first,
  output logic         crypt_pop_split,
  output logic         crypt_first,
  output logic         crypt_last,
  output logic [7:0]   crypt_conn,
  output logic [15:0]  crypt_rseq,
  output logic         crypt_segment_valid,
  input  logic         crypt_segment_pop,
  output logic [31:0]  crypt_segment_seq,
  output logic         crypt_segment_lose,

  // every stored beat taken by decrypt, or only an open one left
  output logic         crypt_empty,
  output logic         crypt_held
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        input_valid;
  logic [63:0] input_data;
  logic [7:0]  input_keep;
  logic        input_last;
  logic [39:0] input_user;
  logic        input_first;
  logic        accept;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= s_axis_tdata;
      input_keep <= s_axis_tkeep;
      input_last <= s_axis_tlast;
      input_user <= s_axis_tuser;
    end
  end

  // segment boundary follows tlast
  logic inside_segment;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      inside_segment <= 1'b0;
    end else begin
      input_valid <= accept;
      if (accept) begin
        inside_segment <= ~s_axis_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_first <= ~inside_segment;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  localparam int SkidPointer = $clog2(SKID_DEPTH);

  logic [63:0]            skid_data [SKID_DEPTH];
  logic [7:0]             skid_keep [SKID_DEPTH];
  logic                   skid_last [SKID_DEPTH];
  logic                   skid_first [SKID_DEPTH];
  logic [39:0]            skid_user [SKID_DEPTH];
  logic [SKID_DEPTH-1:0]  skid_valid;
  logic [SKID_DEPTH-1:0]  skid_early;
  logic [SkidPointer-1:0] skid_write;
  logic [SkidPointer-1:0] skid_read;
  logic [SkidPointer:0]   skid_count;
  logic [SkidPointer:0]   skid_count_next;
  logic                   skid_empty;
  logic                   bypass;
  logic                   skid_push;
  logic                   skid_pop;

  // A beat meets an empty skid buffer at the gate straight from the input
  // register, which saves a cycle of latency.
  assign skid_empty = ~|skid_valid;
  assign bypass = skid_empty & input_valid;
  assign skid_push = input_valid & ~(bypass & gate_pop);
  assign skid_pop = gate_pop & ~bypass;

  // The pointers move only with a beat in the input register or the buffer.
  logic skid_active;

  assign skid_active = input_valid | ~skid_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
      skid_valid <= '0;
      skid_early <= '0;
    end else if (skid_active) begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 1'b1;
      end
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        if (skid_push && skid_write == SkidPointer'(entry)) begin
          skid_valid[entry] <= 1'b1;
          skid_early[entry] <= mark_early;
        end else if (skid_pop && skid_read == SkidPointer'(entry)) begin
          skid_valid[entry] <= 1'b0;
          skid_early[entry] <= 1'b0;
        end else if (mark_early && skid_valid[entry]) begin
          skid_early[entry] <= 1'b1;
        end
      end
    end
  end

  // The entry at skid_write takes every beat of the input register, also one
  // that passes straight to the gate. That entry is not valid then, and the
  // enable stays clear of gate_pop, which comes too late for a clock gate.
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    always_ff @(posedge clk) begin
      if (input_valid && skid_write == SkidPointer'(entry)) begin
        skid_data[entry] <= input_data;
        skid_keep[entry] <= input_keep;
        skid_last[entry] <= input_last;
        skid_first[entry] <= input_first;
        skid_user[entry] <= input_user;
      end
    end
  end

  assign skid_count_next = skid_count + (SkidPointer + 1)'(skid_push) - (SkidPointer + 1)'(skid_pop);

  // Ready leaves room for the beat in the input register and one more. Its
  // clear is asynchronous, so that ready is already low at the first edge
  // of the reset and no beat is taken there.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accept_enable & (skid_count_next <= (SkidPointer + 1)'(SKID_DEPTH - 2));
    end
  end

  assign early_pending = |(skid_valid & skid_early) | (input_valid & mark_early);

  assign gate_valid = bypass | skid_valid[skid_read];
  assign gate_data = bypass ? input_data : skid_data[skid_read];
  assign gate_keep = bypass ? input_keep : skid_keep[skid_read];
  assign gate_first = bypass ? input_first : skid_first[skid_read];
  assign gate_last = bypass ? input_last : skid_last[skid_read];
  assign gate_conn = bypass ? input_user[7:0] : skid_user[skid_read][7:0];
  assign gate_seq = bypass ? input_user[39:8] : skid_user[skid_read][39:8];
  assign gate_early = bypass ? mark_early : skid_early[skid_read];

  // ==========================================================================
  // Beat FIFO, one writer and two readers
  // ==========================================================================

  localparam int BeatPointer = $clog2(BEAT_DEPTH);

  logic [63:0]            beat_data_q [BEAT_DEPTH];
  logic [23:0]            beat_class_q [BEAT_DEPTH];
  logic [3:0]             beat_rotate_q [BEAT_DEPTH];
  logic [2:0]             beat_split_q [BEAT_DEPTH];
  logic                   beat_pop_first_q [BEAT_DEPTH];
  logic                   beat_pop_split_q [BEAT_DEPTH];
  logic [2:0]             beat_header_rotate_q [BEAT_DEPTH];
  logic [3:0]             beat_tag_rotate_q [BEAT_DEPTH];
  logic                   beat_first_q [BEAT_DEPTH];
  logic                   beat_last_q [BEAT_DEPTH];
  logic [7:0]             beat_conn_q [BEAT_DEPTH];
  logic [31:0]            beat_aux_q [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0]  beat_open_q;
  logic [BeatPointer-1:0] beat_write;
  logic [BeatPointer-1:0] hash_read;
  logic [BeatPointer-1:0] crypt_read;
  logic [BeatPointer:0]   hash_count;
  logic [BeatPointer:0]   crypt_count;

  // The tracker holds a beat from gate_pop until it pushes it, as its own
  // beat_valid does. Only then, or with beats stored, can the pointers move.
  // A prefix beat goes ahead of the beat in hand, which the tracker keeps.
  logic tracker_busy;
  logic beat_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_busy <= 1'b0;
    end else if (gate_pop) begin
      tracker_busy <= 1'b1;
    end else if (beat_push && !beat_prefix) begin
      tracker_busy <= 1'b0;
    end
  end

  assign beat_active = tracker_busy | (hash_count != '0) | (crypt_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_write <= '0;
      hash_read <= '0;
      crypt_read <= '0;
      hash_count <= '0;
      crypt_count <= '0;
    end else if (beat_active) begin
      if (beat_push) begin
        beat_write <= beat_write + 1'b1;
      end
      if (hash_pop) begin
        hash_read <= hash_read + 1'b1;
      end
      if (crypt_pop) begin
        crypt_read <= crypt_read + 1'b1;
      end
      hash_count <= hash_count + (BeatPointer + 1)'(beat_push) - (BeatPointer + 1)'(hash_pop);
      crypt_count <= crypt_count + (BeatPointer + 1)'(beat_push) - (BeatPointer + 1)'(crypt_pop);
    end
  end

  // The header bytes that end the last beat turn raw when the tracker finds
  // the header implausible in the next beat.
  function automatic logic [23:0] header_to_raw(input logic [23:0] classes);
    header_to_raw = classes;
    for (int index = 0; index < 8; index++) begin
      if (classes[3 * index +: 3] == 3'd2) begin
        header_to_raw[3 * index +: 3] = 3'd1;
      end
    end
  endfunction

  for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_beat
    always_ff @(posedge clk) begin
      if (beat_push && beat_write == BeatPointer'(entry)) begin
        beat_class_q[entry] <= beat_class;
      end else if (beat_patch && beat_write == BeatPointer'(entry + 1)) begin
        beat_class_q[entry] <= header_to_raw(beat_class_q[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (beat_push && beat_write == BeatPointer'(entry)) begin
        beat_open_q[entry] <= beat_open;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_push && beat_write == BeatPointer'(entry)) begin
        beat_data_q[entry] <= beat_data;
        beat_rotate_q[entry] <= beat_rotate;
        beat_split_q[entry] <= beat_split;
        beat_pop_first_q[entry] <= beat_pop_first;
        beat_pop_split_q[entry] <= beat_pop_split;
        beat_header_rotate_q[entry] <= beat_header_rotate;
        beat_tag_rotate_q[entry] <= beat_tag_rotate;
        beat_first_q[entry] <= beat_first;
        beat_last_q[entry] <= beat_last;
        beat_conn_q[entry] <= beat_conn;
        beat_aux_q[entry] <= beat_aux;
      end
    end
  end

  assign beat_full = (hash_count == (BeatPointer + 1)'(BEAT_DEPTH)) | (crypt_count == (BeatPointer + 1)'(BEAT_DEPTH));

  assign hash_valid = (hash_count != '0);
  assign hash_data = beat_data_q[hash_read];
  assign hash_class = beat_class_q[hash_read];
  assign hash_rotate = beat_rotate_q[hash_read];
  assign hash_split = beat_split_q[hash_read];
  assign hash_pop_split = beat_pop_split_q[hash_read];
  assign hash_header_rotate = beat_header_rotate_q[hash_read];
  assign hash_tag_rotate = beat_tag_rotate_q[hash_read];
  assign hash_first = beat_first_q[hash_read];
  assign hash_last = beat_last_q[hash_read];
  assign hash_conn = beat_conn_q[hash_read];
  assign hash_length = beat_aux_q[hash_read][14:0];

  // Decrypt trails GHASH, so that a segment has left GHASH before egress
  // reports it done.
  assign crypt_valid = (crypt_count > hash_count)
                     & ~(beat_open_q[crypt_read] & ~beat_last_q[crypt_read] & (crypt_count == (BeatPointer + 1)'(1)));
  assign crypt_data = beat_data_q[crypt_read];
  assign crypt_class = beat_class_q[crypt_read];
  assign crypt_rotate = beat_rotate_q[crypt_read];
  assign crypt_split = beat_split_q[crypt_read];
  assign crypt_pop_first = beat_pop_first_q[crypt_read];
  assign crypt_pop_split = beat_pop_split_q[crypt_read];
  assign crypt_first = beat_first_q[crypt_read];
  assign crypt_last = beat_last_q[crypt_read];
  assign crypt_conn = beat_conn_q[crypt_read];
  assign crypt_rseq = beat_aux_q[crypt_read][31:16];

  assign crypt_empty = (crypt_count == '0);
  assign crypt_held = (crypt_count == (BeatPointer + 1)'(1)) & beat_open_q[crypt_read] & ~beat_last_q[crypt_read];

  // ==========================================================================
  // Segment FIFO, one writer and two readers
  // ==========================================================================

  localparam int SegmentPointer = $clog2(SEGMENT_DEPTH);

  logic [31:0]               segment_seq_q [SEGMENT_DEPTH];
  logic                      segment_lose_q [SEGMENT_DEPTH];
  logic                      segment_continue_q [SEGMENT_DEPTH];
  logic [SegmentPointer-1:0] segment_write;
  logic [SegmentPointer-1:0] hash_segment_read;
  logic [SegmentPointer-1:0] crypt_segment_read;
  logic [SegmentPointer:0]   hash_segment_count;
  logic [SegmentPointer:0]   crypt_segment_count;

  logic segment_active;

  assign segment_active = tracker_busy | (hash_segment_count != '0) | (crypt_segment_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_write <= '0;
      hash_segment_read <= '0;
      crypt_segment_read <= '0;
      hash_segment_count <= '0;
      crypt_segment_count <= '0;
    end else if (segment_active) begin
      if (segment_push) begin
        segment_write <= segment_write + 1'b1;
      end
      if (hash_segment_pop) begin
        hash_segment_read <= hash_segment_read + 1'b1;
      end
      if (crypt_segment_pop) begin
        crypt_segment_read <= crypt_segment_read + 1'b1;
      end
      hash_segment_count <= hash_segment_count + (SegmentPointer + 1)'(segment_push) - (SegmentPointer + 1)'(hash_segment_pop);
      crypt_segment_count <= crypt_segment_count + (SegmentPointer + 1)'(segment_push) - (SegmentPointer + 1)'(crypt_segment_pop);
    end
  end

  for (genvar entry = 0; entry < SEGMENT_DEPTH; entry++) begin : g_segment
    always_ff @(posedge clk) begin
      if (segment_push && segment_write == SegmentPointer'(entry)) begin
        segment_seq_q[entry] <= segment_seq;
        segment_lose_q[entry] <= segment_lose;
        segment_continue_q[entry] <= segment_continue;
      end
    end
  end

  assign segment_full = (hash_segment_count == (SegmentPointer + 1)'(SEGMENT_DEPTH)) | (crypt_segment_count == (SegmentPointer + 1)'(SEGMENT_DEPTH));

  assign hash_segment_valid = (hash_segment_count != '0);
  assign hash_segment_continue = segment_continue_q[hash_segment_read];

  assign crypt_segment_valid = (crypt_segment_count != '0);
  assign crypt_segment_seq = segment_seq_q[crypt_segment_read];
  assign crypt_segment_lose = segment_lose_q[crypt_segment_read];

endmodule
