// ============================================================================
// mrx_context.sv
// Context macros, commands, in-flight table, candidate queue
// ============================================================================

// Field packing of the context macros, per connection:
//
//   macro      bits        field
//   u_key      [127:0]     AES key
//   u_subkey   [127:0]     hash subkey H
//   u_record0  [127:32]    IV
//              [31:0]      candidate TCP sequence number
//   u_record1  [127:126]   state (0 OFF, 1 DECRYPT, 2 SEARCH, 3 TRACK)
//              [125:94]    expected TCP sequence number
//              [93:79]     bytes left in the record body (0: in a header)
//              [78:64]     aux: record length L in a DECRYPT body, in a
//                          header [2:0] header bytes seen, [3] header prefix
//                          good, [11:4] length high byte; in TRACK [14]
//                          confirm pending and [13] confirm armed
//              [63:0]      record sequence number (DECRYPT), count from the
//                          candidate (TRACK), RSEQ plus that count (TRACK
//                          with a confirm pending), or in SEARCH [31:0] the
//                          last four bytes and [34:32] how many are valid
//   u_ghash    [127:0]     partial GHASH, or S once the lengths block is in
//   u_stage0   [63:0]      bytes 0 to 7 of the cut block, header or tag
//   u_stage1   [63:0]      bytes 8 to 15 of it
//   u_pdu0..2  [191:0]     PDU context, u_pdu0 holding [63:0]
//
// Only the record tracker writes u_record1, and u_record0 only when it found
// a candidate. Commands and internal updates rewrite a connection when none
// of its segments is between the gate and egress.

module mrx_context #(
  parameter int TABLE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  output logic         core_reset,
  output logic         accept_enable,

  // command port of the bridge
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [3:0]   cmd_opcode,
  input  logic [7:0]   cmd_conn,
  input  logic [127:0] cmd_key,
  input  logic [127:0] cmd_subkey,
  input  logic [95:0]  cmd_iv,
  input  logic [63:0]  cmd_rseq,
  input  logic [31:0]  cmd_tcp_seq,
  input  logic [31:0]  cmd_pdu_seq,
  output logic         cmd_done,
  output logic         cmd_error,
  output logic [4:0]   rd_state,
  output logic [31:0]  rd_tcp_seq,
  output logic [31:0]  rd_cand_seq,
  output logic [63:0]  rd_rseq,
  output logic         cand_valid,
  output logic [7:0]   cand_conn,
  output logic [1:0]   cand_reason,
  output logic [31:0]  cand_seq,
  output logic         cand_overflow,
  input  logic         cand_pop,

  // ingress and gate
  output logic         mark_early,
  input  logic         early_pending,
  input  logic [7:0]   gate_conn,
  input  logic         gate_early,
  output logic         gate_allow,
  input  logic         gate_enter,

  // record tracker
  input  logic         record_read,
  input  logic [7:0]   record_read_conn,
  input  logic         record_write,
  input  logic         record_write_both,
  input  logic [7:0]   record_write_conn,
  input  logic [127:0] record_write_data0,
  input  logic [127:0] record_write_data1,
  input  logic         report_valid,
  input  logic [7:0]   report_conn,
  input  logic [31:0]  report_seq,
  output logic         invalidate,
  output logic [7:0]   invalidate_conn,

  // GHASH
  input  logic         hash_read,
  input  logic         hash_read_partial,
  input  logic [7:0]   hash_read_conn,
  input  logic         hash_write,
  input  logic [7:0]   hash_write_conn,
  input  logic [127:0] hash_write_data,
  input  logic         stage_read,
  input  logic [7:0]   stage_read_conn,
  input  logic         stage_write,
  input  logic [7:0]   stage_write_conn,
  input  logic [127:0] stage_write_data,
  output logic [7:0]   hash_query_conn,
  input  logic         hash_query_busy,

  // PDU context port
  input  logic         pdu_rd_valid,
  input  logic [7:0]   pdu_rd_conn,
  output logic [191:0] pdu_rd_data,
  input  logic         pdu_wr_valid,
  input  logic [7:0]   pdu_wr_conn,
  input  logic [191:0] pdu_wr_data,
  output logic         pdu_inval_valid,
  output logic [7:0]   pdu_inval_conn,

  // egress
  input  logic         seg_done,
  input  logic [7:0]   seg_done_conn,

  // decrypt
  input  logic [7:0]   flag_conn,
  output logic         flag_bad,
  output logic         flag_override,
  input  logic         flag_set_bad,
  input  logic         flag_clear_bad,
  input  logic         flag_post,
  input  logic [31:0]  flag_post_seq,
  input  logic [15:0]  flag_post_rseq,

  // tracker
  input  logic [7:0]   track_conn,
  output logic         track_flagged,

  // SRAM wrappers
  output logic         key_ce,
  output logic         key_we,
  output logic [7:0]   key_addr,
  output logic [127:0] key_wdata,
  output logic         subkey_ce,
  output logic         subkey_we,
  output logic [7:0]   subkey_addr,
  output logic [127:0] subkey_wdata,
  output logic         record0_ce,
  output logic         record0_we,
  output logic [7:0]   record0_addr,
  output logic [127:0] record0_wdata,
  input  logic [127:0] record0_rdata,
  output logic         record1_ce,
  output logic         record1_we,
  output logic [7:0]   record1_addr,
  output logic [127:0] record1_wdata,
  input  logic [127:0] record1_rdata,
  output logic         ghash_ce,
  output logic         ghash_we,
  output logic [7:0]   ghash_addr,
  output logic [127:0] ghash_wdata,
  output logic         pdu0_ce,
  output logic         pdu0_we,
  output logic [7:0]   pdu0_addr,
  output logic [63:0]  pdu0_wdata,
  input  logic [63:0]  pdu0_rdata,
  output logic         pdu1_ce,
  output logic         pdu1_we,
  output logic [7:0]   pdu1_addr,
  output logic [63:0]  pdu1_wdata,
  input  logic [63:0]  pdu1_rdata,
  output logic         pdu2_ce,
  output logic         pdu2_we,
  output logic [7:0]   pdu2_addr,
  output logic [63:0]  pdu2_wdata,
  input  logic [63:0]  pdu2_rdata,
  output logic         stage0_ce,
  output logic         stage0_we,
  output logic [7:0]   stage0_addr,
  output logic [63:0]  stage0_wdata,
  output logic         stage1_ce,
  output logic         stage1_we,
  output logic [7:0]   stage1_addr,
  output logic [63:0]  stage1_wdata
);

  localparam logic [1:0] StateOff     = 2'd0;
  localparam logic [1:0] StateDecrypt = 2'd1;
  localparam logic [1:0] StateTrack   = 2'd3;

  localparam logic [3:0] OpSetup    = 4'd1;
  localparam logic [3:0] OpTeardown = 4'd2;
  localparam logic [3:0] OpConfirm  = 4'd3;
  localparam logic [3:0] OpRekey    = 4'd4;
  localparam logic [3:0] OpRead     = 4'd5;

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  typedef enum logic [2:0] {
    SeqSweep,
    SeqIdle,
    SeqHold,
    SeqRead,
    SeqModify,
    SeqWrite,
    SeqFinish
  } sequence_t;

  sequence_t   sequence_state;
  logic [7:0]  sweep_address;
  logic        working_update;
  logic        resume_hold;
  logic [7:0]  work_conn;
  logic [31:0] work_seq;
  logic [15:0] work_rseq;
  logic [$clog2(TABLE_ENTRIES)-1:0] work_entry;
  logic        work_error;

  // per macro: 0 key, 1 subkey, 2 record0, 3 record1, 4 PDU
  logic [4:0]  pending_write;
  logic        command_active;
  // 0 record0, 1 record1, 2 PDU
  logic [2:0]  pending_read;
  logic [2:0]  captured;
  logic [127:0] record0_q;
  logic [127:0] record1_q;
  logic [1:0]   pdu_flags_q;
  logic [34:0]  pdu_fixed;

  // ==========================================================================
  // In-flight table
  // ==========================================================================

  localparam int EntryBits = $clog2(TABLE_ENTRIES);

  logic [TABLE_ENTRIES-1:0] entry_valid;
  logic [7:0]               entry_conn [TABLE_ENTRIES];
  logic [5:0]               entry_count [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0] entry_bad;
  logic [TABLE_ENTRIES-1:0] entry_override;
  logic [TABLE_ENTRIES-1:0] entry_found;
  logic [31:0]              entry_seq [TABLE_ENTRIES];
  logic [15:0]              entry_rseq [TABLE_ENTRIES];

  logic [TABLE_ENTRIES-1:0] gate_hit;
  logic [TABLE_ENTRIES-1:0] done_hit;
  logic [TABLE_ENTRIES-1:0] flag_hit;
  logic [TABLE_ENTRIES-1:0] work_hit;
  logic [TABLE_ENTRIES-1:0] track_hit;
  logic [TABLE_ENTRIES-1:0] found_hit;
  logic [TABLE_ENTRIES-1:0] free_entry;
  logic [TABLE_ENTRIES-1:0] allocate;
  logic [TABLE_ENTRIES-1:0] update_ready;
  logic                     gate_known;
  logic                     gate_override;
  logic                     work_busy;
  logic                     work_override;

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_match
    assign gate_hit[entry] = entry_valid[entry] & (entry_conn[entry] == gate_conn);
    assign done_hit[entry] = entry_valid[entry] & (entry_conn[entry] == seg_done_conn);
    assign flag_hit[entry] = entry_valid[entry] & (entry_conn[entry] == flag_conn);
    assign work_hit[entry] = entry_valid[entry] & (entry_conn[entry] == work_conn);
    assign track_hit[entry] = entry_valid[entry] & (entry_conn[entry] == track_conn);
    assign found_hit[entry] = entry_valid[entry] & (entry_conn[entry] == report_conn);
    assign update_ready[entry] = entry_valid[entry] & entry_override[entry] & (entry_count[entry] == '0);
  end

  assign free_entry = ~entry_valid;
  assign gate_known = |gate_hit;
  assign gate_override = |(gate_hit & entry_override);
  assign flag_bad = |(flag_hit & entry_bad);
  assign flag_override = |(flag_hit & entry_override);
  assign track_flagged = |(track_hit & (entry_bad | entry_override));

  // lowest free entry, used only on a miss
  assign allocate = (gate_enter & ~gate_known) ? (free_entry & (~free_entry + 1'b1)) : '0;

  always_comb begin
    work_busy = 1'b0;
    work_override = 1'b0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (work_hit[entry] && entry_count[entry] != '0) begin
        work_busy = 1'b1;
      end
      if (work_hit[entry] && entry_override[entry]) begin
        work_override = 1'b1;
      end
    end
  end

  // A held command holds its connection at the gate, except for beats that
  // were already inside when it arrived. An entry waiting for its internal
  // update holds its connection too, so that the update cannot starve.
  assign gate_allow = ~gate_override & (gate_known | (|free_entry)) & ~(command_active & ~gate_early & (gate_conn == cmd_conn));

  logic clear_work_flags;
  logic clear_update;

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_entry
    logic increment;
    logic decrement;

    assign increment = gate_enter & (gate_hit[entry] | allocate[entry]);
    assign decrement = seg_done & done_hit[entry];

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[entry] <= 1'b0;
        entry_bad[entry] <= 1'b0;
        entry_override[entry] <= 1'b0;
        entry_found[entry] <= 1'b0;
        entry_count[entry] <= '0;
      end else begin
        if (allocate[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (entry_valid[entry] && entry_count[entry] == '0 && !entry_bad[entry] && !entry_override[entry] && !increment) begin
          entry_valid[entry] <= 1'b0;
        end

        if (allocate[entry]) begin
          entry_count[entry] <= 6'd1;
        end else if (increment != decrement) begin
          if (increment) begin
            entry_count[entry] <= entry_count[entry] + 1'b1;
          end else begin
            entry_count[entry] <= entry_count[entry] - 1'b1;
          end
        end

        if (allocate[entry]) begin
          entry_bad[entry] <= 1'b0;
        end else if (flag_hit[entry] && (flag_clear_bad || flag_post)) begin
          entry_bad[entry] <= 1'b0;
        end else if (flag_hit[entry] && flag_set_bad) begin
          entry_bad[entry] <= 1'b1;
        end else if (clear_work_flags && work_hit[entry]) begin
          entry_bad[entry] <= 1'b0;
        end

        // A tracker report of the connection while a record of it is
        // flagged or waits for its rewrite. The flags of the last cycle
        // serve, which keeps decrypt's late flag inputs off this register.
        entry_found[entry] <= (entry_bad[entry] | entry_override[entry])
                            & (entry_found[entry] | (report_valid & found_hit[entry]));

        if (allocate[entry]) begin
          entry_override[entry] <= 1'b0;
        end else if (flag_hit[entry] && flag_post) begin
          entry_override[entry] <= 1'b1;
        end else if (clear_update && work_entry == EntryBits'(entry)) begin
          entry_override[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        entry_conn[entry] <= gate_conn;
      end
    end

    always_ff @(posedge clk) begin
      if (flag_hit[entry] && flag_post) begin
        entry_seq[entry] <= flag_post_seq;
        entry_rseq[entry] <= flag_post_rseq;
      end
    end
  end

  // lowest entry whose update is due
  logic [EntryBits-1:0] update_index;
  logic                 update_due;

  always_comb begin
    update_index = '0;
    update_due = 1'b0;
    for (int entry = TABLE_ENTRIES - 1; entry >= 0; entry--) begin
      if (update_ready[entry]) begin
        update_index = EntryBits'(entry);
        update_due = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Candidate queue
  // ==========================================================================

  logic        report_q;
  logic [7:0]  report_conn_q;
  logic [31:0] report_seq_q;
  logic        report_in_q;
  logic [7:0]  report_in_conn_q;
  logic [31:0] report_in_seq_q;
  logic        queue_push;
  logic [7:0]  queue_push_conn;
  logic [1:0]  queue_push_reason;
  logic [31:0] queue_push_seq;
  logic        queue_full;
  logic        queue_empty;

  // A tracker report first enters the input slot and moves on to the
  // report slot as soon as that is free or is emptied in the same cycle.
  // The report slot's report waits while its connection has a record
  // whose inner type decrypt found wrong and whose last tag byte it has
  // not taken yet, since that record's report comes first, and it gives
  // way to a record report from decrypt. A report that comes while both
  // slots wait replaces the one in the input slot, which is lost and sets
  // the overflow flag, as for a full queue.
  logic [TABLE_ENTRIES-1:0] report_hit;
  logic                     report_blocked;
  logic                     report_push;
  logic                     report_move;
  logic                     report_lost;

  for (genvar entry = 0; entry < TABLE_ENTRIES; entry++) begin : g_report
    assign report_hit[entry] = entry_valid[entry] & (entry_conn[entry] == report_conn_q);
  end

  assign report_blocked = |(report_hit & entry_bad);
  assign report_push = report_q & ~flag_post & ~report_blocked;
  assign report_move = report_in_q & (~report_q | report_push);
  assign report_lost = report_valid & report_in_q & ~report_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_in_q <= 1'b0;
      report_q <= 1'b0;
    end else begin
      report_in_q <= report_valid | (report_in_q & ~report_move);
      report_q <= report_move | (report_q & ~report_push);
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      report_in_conn_q <= report_conn;
      report_in_seq_q <= report_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (report_move) begin
      report_conn_q <= report_in_conn_q;
      report_seq_q <= report_in_seq_q;
    end
  end

  // A record that is not application data is reported when decrypt takes
  // its tag's last byte.
  assign queue_push = report_push | flag_post;
  assign queue_push_conn = flag_post ? flag_conn : report_conn_q;
  assign queue_push_reason = flag_post ? 2'd2 : 2'd1;
  assign queue_push_seq = flag_post ? flag_post_seq : report_seq_q;

  mrx_fifo #(
    .WIDTH (42),
    .DEPTH (4)
  ) u_candidates (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_push & ~queue_full),
    .push_data ({queue_push_conn, queue_push_reason, queue_push_seq}),
    .pop       (cand_pop & cand_valid),
    .head      ({cand_conn, cand_reason, cand_seq}),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  assign cand_valid = ~queue_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_overflow <= 1'b0;
    end else if ((queue_push && queue_full && !cand_pop) || report_lost) begin
      cand_overflow <= 1'b1;
    end else if (cand_pop) begin
      cand_overflow <= 1'b0;
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // Datapath requests win; the sequencer takes a macro in a cycle that no
  // unit asks for it.
  logic pdu_read_q;
  logic pdu_write_q;
  logic [7:0]   pdu_conn_q;
  logic [191:0] pdu_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pdu_read_q <= 1'b0;
      pdu_write_q <= 1'b0;
    end else begin
      pdu_read_q <= pdu_rd_valid;
      pdu_write_q <= pdu_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pdu_rd_valid || pdu_wr_valid) begin
      pdu_conn_q <= pdu_rd_valid ? pdu_rd_conn : pdu_wr_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (pdu_wr_valid) begin
      pdu_data_q <= pdu_wr_data;
    end
  end

  assign pdu_rd_data = {pdu2_rdata, pdu1_rdata, pdu0_rdata};

  logic sweeping;
  logic grant_key;
  logic grant_subkey;
  logic grant_record0;
  logic grant_record1;
  logic grant_pdu;
  logic read_record0;
  logic read_record1;
  logic read_pdu;

  assign sweeping = (sequence_state == SeqSweep);
  assign grant_key = (sequence_state == SeqWrite) & pending_write[0] & ~record_read;
  assign grant_subkey = (sequence_state == SeqWrite) & pending_write[1] & ~hash_read;
  assign grant_record0 = (sequence_state == SeqWrite) & pending_write[2] & ~record_read & ~(record_write & record_write_both);
  assign grant_record1 = (sequence_state == SeqWrite) & pending_write[3] & ~record_read & ~record_write;
  assign grant_pdu = (sequence_state == SeqWrite) & pending_write[4] & ~pdu_read_q & ~pdu_write_q;
  assign read_record0 = (sequence_state == SeqRead) & pending_read[0] & ~record_read & ~(record_write & record_write_both);
  assign read_record1 = (sequence_state == SeqRead) & pending_read[1] & ~record_read & ~record_write;
  assign read_pdu = (sequence_state == SeqRead) & pending_read[2] & ~pdu_read_q & ~pdu_write_q;


  // key
  assign key_ce = record_read | grant_key;
  assign key_we = ~record_read;
  assign key_addr = record_read ? record_read_conn : work_conn;
  assign key_wdata = cmd_key;

  // subkey
  assign subkey_ce = hash_read | grant_subkey;
  assign subkey_we = ~hash_read;
  assign subkey_addr = hash_read ? hash_read_conn : work_conn;
  assign subkey_wdata = cmd_subkey;

  // record0
  always_comb begin
    record0_ce = 1'b1;
    record0_we = 1'b1;
    record0_addr = work_conn;
    record0_wdata = record0_q;
    if (sweeping) begin
      record0_addr = sweep_address;
      record0_wdata = '0;
    end else if (record_read) begin
      record0_we = 1'b0;
      record0_addr = record_read_conn;
    end else if (record_write && record_write_both) begin
      record0_addr = record_write_conn;
      record0_wdata = record_write_data0;
    end else if (read_record0) begin
      record0_we = 1'b0;
    end else if (!grant_record0) begin
      record0_ce = 1'b0;
    end
  end

  // record1
  always_comb begin
    record1_ce = 1'b1;
    record1_we = 1'b1;
    record1_addr = work_conn;
    record1_wdata = record1_q;
    if (sweeping) begin
      record1_addr = sweep_address;
      record1_wdata = '0;
    end else if (record_read) begin
      record1_we = 1'b0;
      record1_addr = record_read_conn;
    end else if (record_write) begin
      record1_addr = record_write_conn;
      record1_wdata = record_write_data1;
    end else if (read_record1) begin
      record1_we = 1'b0;
    end else if (!grant_record1) begin
      record1_ce = 1'b0;
    end
  end

  // GHASH partial
  always_comb begin
    ghash_ce = 1'b1;
    ghash_we = 1'b1;
    ghash_addr = hash_write_conn;
    ghash_wdata = hash_write_data;
    if (sweeping) begin
      ghash_addr = sweep_address;
      ghash_wdata = '0;
    end else if (hash_read && hash_read_partial) begin
      ghash_we = 1'b0;
      ghash_addr = hash_read_conn;
    end else if (!hash_write) begin
      ghash_ce = 1'b0;
    end
  end

  // staged block
  always_comb begin
    stage0_ce = 1'b1;
    stage0_we = 1'b1;
    stage0_addr = stage_write_conn;
    stage0_wdata = stage_write_data[127:64];
    stage1_wdata = stage_write_data[63:0];
    if (sweeping) begin
      stage0_addr = sweep_address;
      stage0_wdata = '0;
      stage1_wdata = '0;
    end else if (stage_read) begin
      stage0_we = 1'b0;
      stage0_addr = stage_read_conn;
    end else if (!stage_write) begin
      stage0_ce = 1'b0;
    end
  end

  assign stage1_ce = stage0_ce;
  assign stage1_we = stage0_we;
  assign stage1_addr = stage0_addr;

  // PDU context
  always_comb begin
    pdu0_ce = 1'b1;
    pdu0_we = 1'b1;
    pdu0_addr = work_conn;
    pdu0_wdata = {29'h0, pdu_fixed};
    pdu1_wdata = '0;
    pdu2_wdata = '0;
    if (sweeping) begin
      pdu0_addr = sweep_address;
      pdu0_wdata = '0;
    end else if (pdu_read_q) begin
      pdu0_we = 1'b0;
      pdu0_addr = pdu_conn_q;
    end else if (pdu_write_q) begin
      pdu0_addr = pdu_conn_q;
      pdu0_wdata = pdu_data_q[63:0];
      pdu1_wdata = pdu_data_q[127:64];
      pdu2_wdata = pdu_data_q[191:128];
    end else if (read_pdu) begin
      pdu0_we = 1'b0;
    end else if (!grant_pdu) begin
      pdu0_ce = 1'b0;
    end
  end

  // u_pdu1 and u_pdu2 idle through the reads of the sequencer
  assign pdu1_ce = pdu0_ce & ~read_pdu;
  assign pdu1_we = pdu0_we;
  assign pdu1_addr = pdu0_addr;
  assign pdu2_ce = pdu1_ce;
  assign pdu2_we = pdu0_we;
  assign pdu2_addr = pdu0_addr;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0]  record_state;
  logic        record_confirm;
  logic [31:0] record_cand;
  logic        confirm_match;
  logic        accept_command;
  logic        start_update;
  logic [3:0]  work_opcode;

  assign work_opcode = working_update ? 4'd0 : cmd_opcode;
  assign record_state = record1_q[127:126];
  assign record_confirm = record1_q[78];
  assign record_cand = record0_q[31:0];
  assign confirm_match = (record_state == StateTrack) & ~record_confirm & (record_cand == cmd_tcp_seq);

  assign hash_query_conn = work_conn;

  assign start_update = update_due & ((sequence_state == SeqIdle) | (sequence_state == SeqHold));
  assign accept_command = (sequence_state == SeqIdle) & ~update_due & cmd_valid;

  assign cmd_ready = accept_command;
  assign mark_early = accept_command;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_state <= SeqSweep;
      sweep_address <= '0;
      working_update <= 1'b0;
      resume_hold <= 1'b0;
      pending_write <= '0;
      pending_read <= '0;
      captured <= '0;
      cmd_done <= 1'b0;
      command_active <= 1'b0;
      work_error <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      captured <= {read_pdu, read_record1, read_record0};

      case (sequence_state)
        SeqSweep: begin
          sweep_address <= sweep_address + 1'b1;
          if (sweep_address == 8'hff) begin
            sequence_state <= SeqIdle;
          end
        end

        SeqIdle: begin
          if (start_update) begin
            working_update <= 1'b1;
            resume_hold <= 1'b0;
            sequence_state <= SeqRead;
            pending_read <= 3'b011;
          end else if (accept_command) begin
            working_update <= 1'b0;
            command_active <= 1'b1;
            sequence_state <= SeqHold;
          end
        end

        SeqHold: begin
          if (start_update) begin
            working_update <= 1'b1;
            resume_hold <= 1'b1;
            sequence_state <= SeqRead;
            pending_read <= 3'b011;
          end else if (!early_pending && !work_busy && !work_override && !hash_query_busy) begin
            sequence_state <= SeqRead;
            case (cmd_opcode)
              OpTeardown: pending_read <= 3'b010;
              OpConfirm: pending_read <= 3'b011;
              OpRekey: pending_read <= 3'b001;
              OpRead: pending_read <= 3'b111;
              default: pending_read <= 3'b000;
            endcase
          end
        end

        SeqRead: begin
          pending_read <= pending_read & ~{read_pdu, read_record1, read_record0};
          if (pending_read == '0 && captured == '0) begin
            sequence_state <= SeqModify;
          end
        end

        SeqModify: begin
          sequence_state <= SeqWrite;
          work_error <= 1'b0;
          if (working_update) begin
            // The tracker sets TRACK without a candidate of its own when it
            // reads the header after the flagged record again and that header
            // is split across segments. With no tracker report since, the
            // context takes the reason-2 candidate alone.
            if (record_state == StateDecrypt) begin
              pending_write <= 5'b11100;
            end else if (record_state == StateTrack && !entry_found[work_entry] && !record_confirm) begin
              pending_write <= 5'b00100;
            end else begin
              pending_write <= 5'b00000;
            end
          end else begin
            case (work_opcode)
              OpSetup: pending_write <= 5'b11111;
              OpTeardown: pending_write <= 5'b11000;
              OpConfirm: begin
                if (confirm_match) begin
                  pending_write <= 5'b11000;
                end else begin
                  pending_write <= 5'b00000;
                  work_error <= 1'b1;
                end
              end
              OpRekey: pending_write <= 5'b00111;
              OpRead: pending_write <= 5'b00000;
              default: begin
                pending_write <= 5'b00000;
                work_error <= 1'b1;
              end
            endcase
          end
        end

        SeqWrite: begin
          pending_write <= pending_write & ~{grant_pdu, grant_record1, grant_record0, grant_subkey, grant_key};
          if ((pending_write & ~{grant_pdu, grant_record1, grant_record0, grant_subkey, grant_key}) == '0) begin
            sequence_state <= SeqFinish;
          end
        end

        SeqFinish: begin
          if (working_update) begin
            working_update <= 1'b0;
            sequence_state <= resume_hold ? SeqHold : SeqIdle;
          end else begin
            cmd_done <= 1'b1;
            command_active <= 1'b0;
            sequence_state <= SeqIdle;
          end
        end

        default: sequence_state <= SeqIdle;
      endcase
    end
  end

  assign clear_update = (sequence_state == SeqFinish) & working_update;
  // Only SETUP and TEARDOWN discard a partial record. READ, REKEY and a
  // rejected command must keep the flag of a record whose tag ends in a
  // later segment, or its end is reported as application data. The term
  // is registered from the write state, to keep it off the flags' paths
  // from decrypt. It may clear the flags during the writes already, since
  // the command holds its connection's segments at the gate.
  logic clear_flags_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_flags_q <= 1'b0;
    end else begin
      clear_flags_q <= (sequence_state == SeqWrite) & ~working_update
                     & ((work_opcode == OpSetup) | (work_opcode == OpTeardown));
    end
  end

  assign clear_work_flags = clear_flags_q;
  assign cmd_error = work_error;
  assign core_reset = sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= (sequence_state != SeqSweep);
    end
  end

  // connection and operands of the work in hand
  always_ff @(posedge clk) begin
    if (start_update) begin
      work_conn <= entry_conn[update_index];
      work_seq <= entry_seq[update_index];
      work_rseq <= entry_rseq[update_index];
      work_entry <= update_index;
    end else if (accept_command) begin
      work_conn <= cmd_conn;
    end else if (sequence_state == SeqFinish && working_update && resume_hold) begin
      work_conn <= cmd_conn;
    end
  end

  // ==========================================================================
  // Read, modify, write
  // ==========================================================================

  // Count from the candidate, the header after the bad record, which is -1
  // until that header is complete.
  logic        confirm_in_header;
  logic [15:0] rebased_low;
  logic [63:0] rebased_count;
  logic [63:0] confirm_rseq;

  // Both sums are taken in the read state, where record1_q has settled at
  // least one cycle before the modify state, to keep the adders off the
  // modify cycle.
  always_ff @(posedge clk) begin
    if (sequence_state == SeqRead) begin
      rebased_low <= record1_q[15:0] - work_rseq - ((record1_q[93:79] == '0) ? 16'd2 : 16'd1);
      confirm_rseq <= record1_q[63:0] + cmd_rseq;
    end
  end

  assign rebased_count = {{48{rebased_low[15]}}, rebased_low};
  assign confirm_in_header = (record1_q[93:79] == '0) & (record1_q[66:64] != 3'd0);

  // Synthesis infers no clock gate from the exact enables of the copies, so
  // their clocks are gated explicitly on the capture and modify cycles.
  logic record0_clk;
  logic record1_clk;

  mrx_clock_gate u_record0_gate (
    .clk         (clk),
    .enable      (captured[0] | (sequence_state == SeqModify)),
    .test_enable (test_mode),
    .gated_clk   (record0_clk)
  );

  mrx_clock_gate u_record1_gate (
    .clk         (clk),
    .enable      (captured[1] | (sequence_state == SeqModify)),
    .test_enable (test_mode),
    .gated_clk   (record1_clk)
  );

  always_ff @(posedge record0_clk) begin
    if (captured[0]) begin
      record0_q <= record0_rdata;
    end else if (sequence_state == SeqModify) begin
      if (working_update) begin
        record0_q <= {record0_q[127:32], work_seq};
      end else if (work_opcode == OpSetup) begin
        record0_q <= {cmd_iv, 32'h0};
      end else if (work_opcode == OpRekey) begin
        record0_q <= {cmd_iv, record0_q[31:0]};
      end
    end
  end

  always_ff @(posedge record1_clk) begin
    if (captured[1]) begin
      record1_q <= record1_rdata;
    end else if (sequence_state == SeqModify) begin
      if (working_update) begin
        record1_q <= {StateTrack, record1_q[125:79], 2'b00, record1_q[76:64], rebased_count};
      end else if (work_opcode == OpSetup) begin
        record1_q <= {StateDecrypt, cmd_tcp_seq, 15'h0, 15'h0, cmd_rseq};
      end else if (work_opcode == OpTeardown) begin
        record1_q <= {StateOff, record1_q[125:94], 94'h0};
      end else if (work_opcode == OpConfirm) begin
        // armed at once, unless a header is under way
        record1_q <= {record1_q[127:79], 1'b1, ~confirm_in_header, record1_q[76:64], confirm_rseq};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (captured[2]) begin
      pdu_flags_q <= pdu0_rdata[34:33];
    end
  end

  // SETUP and CONFIRM seek the PDU position, the others forget it.
  always_comb begin
    pdu_fixed = '0;
    if (!working_update && (cmd_opcode == OpSetup || cmd_opcode == OpConfirm)) begin
      pdu_fixed = {2'b00, cmd_pdu_seq, 1'b1};
    end
  end

  // READ results
  logic [63:0] read_rseq;

  always_comb begin
    if (record_state == StateDecrypt || record_state == StateTrack) begin
      read_rseq = record1_q[63:0];
    end else begin
      read_rseq = 64'h0;
    end
  end
  assign rd_state = {pdu_flags_q[0], pdu_flags_q[1], record_state == StateTrack && record_confirm, record_state};
  assign rd_tcp_seq = record1_q[125:94];
  assign rd_cand_seq = record_cand;
  assign rd_rseq = read_rseq;

  // ==========================================================================
  // Invalidation of forwarded state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= (sequence_state == SeqWrite) & (pending_write != '0);
    end
  end

  assign invalidate_conn = work_conn;
  assign pdu_inval_valid = invalidate;
  assign pdu_inval_conn = work_conn;

endmodule
