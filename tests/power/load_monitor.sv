// ============================================================================
// load_monitor.sv
// Register loads by bank in one activity window
// ============================================================================

module load_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  real  start_ns;
  real  end_ns;
  logic counting;
  logic report;
  logic clk;

  assign clk = mullan_rxe_tb.dut.clk;

  // The window holds the edges after its start and up to its end, as the
  // difference of the two activity dumps does.
  initial begin
    counting = 1'b0;
    report = 1'b0;
    if ($value$plusargs("census_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("census_end_ns=%f", end_ns)) begin
        $display("CENSUS FAIL +census_start_ns without +census_end_ns");
        $finish;
      end
      $display("CENSUS window census start_ns=%0d end_ns=%0d", longint'(start_ns * 1000.0),
               longint'(end_ns * 1000.0));
      #(start_ns);
      counting = 1'b1;
      #(end_ns - start_ns);
      #0.001;
      counting = 1'b0;
      report = 1'b1;
      #0.001;
      $display("CENSUS closed end ps=%0d", longint'($realtime * 1000.0));
    end
  end

  // --------------------------------------------------------------------------
  // Keystream ring
  // --------------------------------------------------------------------------

  logic [2:0] ring_load;
  logic [2:0] ring_stage2;

`define RING_UNIT mullan_rxe_tb.dut.u_ring.g_unit[UNIT].u_round

  for (genvar UNIT = 0; UNIT < 3; UNIT++) begin : g_ring
    localparam string Unit = $sformatf("u_ring/unit%0d", UNIT);
    localparam int Next = (UNIT + 1) % 3;

    logic [191:0] state_sbox;
    logic [47:0]  key_sbox;

    for (genvar index = 0; index < 16; index++) begin : g_state
      assign state_sbox[12 * index +: 12] = {`RING_UNIT.g_column[index / 4].g_row[index % 4].u_sbox.high_q,
                                             `RING_UNIT.g_column[index / 4].g_row[index % 4].u_sbox.sum_q,
                                             `RING_UNIT.g_column[index / 4].g_row[index % 4].u_sbox.norm_inverse_q};
    end
    for (genvar index = 0; index < 4; index++) begin : g_key
      assign key_sbox[12 * index +: 12] = {`RING_UNIT.g_key_sbox[index].u_sbox.high_q,
                                           `RING_UNIT.g_key_sbox[index].u_sbox.sum_q,
                                           `RING_UNIT.g_key_sbox[index].u_sbox.norm_inverse_q};
    end

    assign ring_load[UNIT] = `RING_UNIT.load;
    assign ring_stage2[UNIT] = `RING_UNIT.valid_1;

    // stage 2 reads the stage-1 registers in the cycle after a load
    census_bank #(.NAME({Unit, "/stage1 state S-box"}), .WIDTH(192)) u_state_sbox (
      .clk, .counting, .report, .load(`RING_UNIT.load), .read(`RING_UNIT.valid_1), .value(state_sbox));
    census_bank #(.NAME({Unit, "/stage1 key S-box"}), .WIDTH(48)) u_key_sbox (
      .clk, .counting, .report, .load(`RING_UNIT.load), .read(`RING_UNIT.valid_1), .value(key_sbox));
    census_bank #(.NAME({Unit, "/stage1 key prefix"}), .WIDTH(128)) u_key_prefix (
      .clk, .counting, .report, .load(`RING_UNIT.load), .read(`RING_UNIT.valid_1), .value(`RING_UNIT.key_prefix_1));
    census_bank #(.NAME({Unit, "/stage1 control"}), .WIDTH(5)) u_stage1_control (
      .clk, .counting, .report, .load(`RING_UNIT.load), .read(`RING_UNIT.valid_1),
      .value({`RING_UNIT.last_1, `RING_UNIT.round_1}));

    // The next unit reads state, key and round of a block with rounds left;
    // the response reads the state of a finished block.
    census_bank #(.NAME({Unit, "/out state"}), .WIDTH(128)) u_out_state (
      .clk, .counting, .report, .load(`RING_UNIT.valid_1), .read(`RING_UNIT.out_valid),
      .value(`RING_UNIT.out_state));
    census_bank #(.NAME({Unit, "/out key"}), .WIDTH(128)) u_out_key (
      .clk, .counting, .report, .load(`RING_UNIT.valid_1 & ~`RING_UNIT.last_1),
      .read(`RING_UNIT.out_valid & ~`RING_UNIT.out_last), .value(`RING_UNIT.out_key));
    census_bank #(.NAME({Unit, "/out control"}), .WIDTH(5)) u_out_control (
      .clk, .counting, .report, .load(`RING_UNIT.valid_1), .read(`RING_UNIT.out_valid),
      .value({`RING_UNIT.out_last, `RING_UNIT.out_round}));

    // stage-1 logic inputs: the S-boxes' state bytes and the key word
    census_idle_inputs #(.NAME({Unit, "/start_state"}), .WIDTH(128)) u_start_state (
      .clk, .counting, .report, .load(`RING_UNIT.load), .value(`RING_UNIT.start_state));
    census_idle_inputs #(.NAME({Unit, "/start_key"}), .WIDTH(128)) u_start_key (
      .clk, .counting, .report, .load(`RING_UNIT.load), .value(`RING_UNIT.start_key));
    // stage-2 logic inputs: the stage-1 registers
    census_idle_inputs #(.NAME({Unit, "/stage2_inputs"}), .WIDTH(373)) u_stage2_inputs (
      .clk, .counting, .report, .load(`RING_UNIT.valid_1),
      .value({state_sbox, key_sbox, `RING_UNIT.key_prefix_1, `RING_UNIT.last_1, `RING_UNIT.round_1}));
  end

`undef RING_UNIT

  census_cycles #(.NAME("u_ring/no_load")) u_ring_quiet (
    .clk, .counting, .report, .condition(~|ring_load & ~|ring_stage2));
  census_cycles #(.NAME("u_ring/stage1_load_any")) u_ring_stage1_any (
    .clk, .counting, .report, .condition(|ring_load));
  // A second-level enable made of registers: the tracker's request, and
  // blocks in either stage of any unit.
  logic [2:0] ring_held;

  for (genvar unit = 0; unit < 3; unit++) begin : g_held
    assign ring_held[unit] = mullan_rxe_tb.dut.u_ring.g_unit[unit].u_round.valid_1
                           | mullan_rxe_tb.dut.u_ring.g_unit[unit].u_round.valid_2;
  end

  census_cycles #(.NAME("u_ring/no_request_or_block")) u_ring_early_quiet (
    .clk, .counting, .report, .condition(~mullan_rxe_tb.dut.request_valid & ~|ring_held));
  census_cycles #(.NAME("u_ring/request")) u_ring_request (
    .clk, .counting, .report, .condition(mullan_rxe_tb.dut.u_ring.req_valid));

  // --------------------------------------------------------------------------
  // GHASH
  // --------------------------------------------------------------------------

`define HASH mullan_rxe_tb.dut.u_hash
`define CLMUL mullan_rxe_tb.dut.u_hash.u_clmul

  localparam logic [2:0] OpNone   = 3'd0;
  localparam logic [2:0] OpHeader = 3'd1;
  localparam logic [2:0] OpTag    = 3'd4;

  logic hash_partial_load;
  logic hash_op_load;
  logic hash_op_read;
  logic hash_spare_read;
  logic hash_hash_load;
  logic hash_hash_read;
  logic hash_accumulator_read;
  logic hash_push;
  logic hash_tag_load;
  logic hash_any;

  assign hash_partial_load = `HASH.pack_loading | (`HASH.segment_start & `HASH.segment_valid & ~`HASH.segment_continue)
                           | (`HASH.step_go & ~`HASH.length_pending);
  assign hash_op_load = `HASH.head_from_spare | `HASH.head_from_new;
  // op_block feeds the multiplier, the result XOR or the tag register
  assign hash_op_read = (`HASH.execute | `HASH.behind) & (`HASH.op_kind != OpNone);
  assign hash_spare_read = `HASH.head_from_spare & (`HASH.spare_kind != OpNone);
  assign hash_hash_load = `HASH.load_wait | (`HASH.multiply_done & ~`HASH.fetched);
  // the register, not the multiplier's output, behind hash_now
  assign hash_hash_read = ~(`HASH.multiply_done & ~`HASH.fetched)
                        & ((`HASH.multiply_start & (`HASH.op_kind != OpHeader))
                           | (`HASH.execute & (`HASH.op_kind == OpTag))
                           | (`HASH.execute & `HASH.op_write & ~`HASH.folding));
  assign hash_accumulator_read = `CLMUL.busy
                               | (`CLMUL.done & (~`HASH.fetched | `HASH.fold_write | `HASH.tag_waiting));
  assign hash_push = (`HASH.execute & (`HASH.op_kind == OpTag)) | (`HASH.tag_waiting & `HASH.multiply_done);
  assign hash_tag_load = `HASH.behind & (`HASH.op_kind == OpTag);

  census_bank #(.NAME("u_hash/packer partial"), .WIDTH(128)) u_partial (
    .clk, .counting, .report, .load(hash_partial_load), .read(`HASH.step_go | `HASH.stage_write),
    .value(`HASH.partial));
  census_bank #(.NAME("u_hash/packer op block"), .WIDTH(128)) u_op_block (
    .clk, .counting, .report, .load(hash_op_load), .read(hash_op_read), .value(`HASH.op_block));
  census_bank #(.NAME("u_hash/packer op fields"), .WIDTH(14)) u_op_fields (
    .clk, .counting, .report, .load(hash_op_load), .read(`HASH.op_taken | `HASH.fetch),
    .value({`HASH.op_conn, `HASH.op_kind, `HASH.op_load, `HASH.op_continue, `HASH.op_write}));
  census_bank #(.NAME("u_hash/packer spare block"), .WIDTH(128)) u_spare_block (
    .clk, .counting, .report, .load(`HASH.spare_from_new), .read(hash_spare_read), .value(`HASH.spare_block));
  census_bank #(.NAME("u_hash/packer spare fields"), .WIDTH(14)) u_spare_fields (
    .clk, .counting, .report, .load(`HASH.spare_from_new), .read(`HASH.head_from_spare),
    .value({`HASH.spare_conn, `HASH.spare_kind, `HASH.spare_load, `HASH.spare_continue, `HASH.spare_write}));
  census_bank #(.NAME("u_hash/folder hash"), .WIDTH(128)) u_hash_register (
    .clk, .counting, .report, .load(hash_hash_load), .read(hash_hash_read), .value(`HASH.hash));
  census_bank #(.NAME("u_hash/folder subkey"), .WIDTH(128)) u_subkey (
    .clk, .counting, .report, .load(`HASH.load_wait), .read(`CLMUL.take), .value(`HASH.subkey));
  census_bank #(.NAME("u_hash/folder tag"), .WIDTH(128)) u_tag_block (
    .clk, .counting, .report, .load(hash_tag_load), .read(`HASH.tag_waiting & `HASH.multiply_done),
    .value(`HASH.tag_block));
  census_bank #(.NAME("u_hash/clmul h_q"), .WIDTH(128)) u_h_q (
    .clk, .counting, .report, .load(`CLMUL.take), .read(`CLMUL.busy), .value(`CLMUL.h_q));
  census_bank #(.NAME("u_hash/clmul x_rest"), .WIDTH(86)) u_x_rest (
    .clk, .counting, .report, .load(`CLMUL.take | (`CLMUL.busy & ~`CLMUL.last_fold)), .read(`CLMUL.busy),
    .value(`CLMUL.x_rest));
  census_bank #(.NAME("u_hash/clmul accumulator"), .WIDTH(128)) u_accumulator (
    .clk, .counting, .report, .load(`CLMUL.fold), .read(hash_accumulator_read), .value(`CLMUL.accumulator));

  for (genvar entry = 0; entry < 4; entry++) begin : g_result
    census_bank #(.NAME("u_hash/result FIFO storage"), .WIDTH(128)) u_storage (
      .clk, .counting, .report,
      .load(`HASH.u_results.push & (`HASH.u_results.write_pointer == 2'(entry))),
      .read(`HASH.u_results.pop & (`HASH.u_results.read_pointer == 2'(entry))),
      .value(`HASH.u_results.storage[entry]));
  end

  // multiplier inputs while no fold runs, and the operand XOR while
  // nothing starts
  census_idle_inputs #(.NAME("u_hash/clmul_fold_inputs"), .WIDTH(128 + 128 + 43)) u_fold_inputs (
    .clk, .counting, .report, .load(`CLMUL.fold), .value({`CLMUL.factor, `CLMUL.carried, `CLMUL.chunk}));
  census_idle_inputs #(.NAME("u_hash/clmul_ports"), .WIDTH(256)) u_multiplier_ports (
    .clk, .counting, .report, .load(`CLMUL.take), .value({`HASH.multiply_x, `HASH.subkey}));
  census_idle_inputs #(.NAME("u_hash/result_push_data"), .WIDTH(128)) u_push_data (
    .clk, .counting, .report, .load(hash_push),
    .value(`HASH.tag_waiting ? `HASH.product ^ `HASH.tag_block : `HASH.hash_now ^ `HASH.op_block));

  assign hash_any = hash_partial_load | hash_op_load | `HASH.spare_from_new | hash_hash_load | `HASH.load_wait
                  | `HASH.fetch | hash_tag_load | `CLMUL.fold | hash_push | `HASH.multiply_start
                  | (`HASH.segment_start & `HASH.segment_valid) | `HASH.step_go | `HASH.result_pop;

  // the same for GHASH: a beat waiting, a segment in the packer, an
  // operation, a fetch, a fold or a tag in flight
  census_cycles #(.NAME("u_hash/no_beat_or_work")) u_hash_early_quiet (
    .clk, .counting, .report,
    .condition(~(`HASH.beat_valid | `HASH.pack_started | `HASH.pack_loading | `HASH.stage_pending | `HASH.op_valid
                 | `HASH.spare_valid | `HASH.load_wait | `CLMUL.busy | `CLMUL.done | `HASH.fold_write
                 | `HASH.tag_waiting)));
  census_cycles #(.NAME("u_hash/no_load")) u_hash_quiet (
    .clk, .counting, .report, .condition(~hash_any));
  census_cycles #(.NAME("u_hash/fold")) u_hash_fold (
    .clk, .counting, .report, .condition(`CLMUL.fold));
  census_cycles #(.NAME("u_ring_and_hash/no_load")) u_both_quiet (
    .clk, .counting, .report, .condition(~hash_any & ~|ring_load & ~|ring_stage2));

`undef HASH
`undef CLMUL

  // --------------------------------------------------------------------------
  // Record tracker
  // --------------------------------------------------------------------------

`define RECORD mullan_rxe_tb.dut.u_record

  logic record_segment;

  assign record_segment = `RECORD.taking & `RECORD.gate_first;

  // The staging registers are read only when the load comes a cycle or
  // more after the macro read; a load in the read's own cycle takes the
  // macro outputs.
  census_bank #(.NAME("u_record/staged data"), .WIDTH(384)) u_staged (
    .clk, .counting, .report, .load(`RECORD.staging_read), .read(`RECORD.loading & ~`RECORD.staging_read),
    .value({`RECORD.staged_key, `RECORD.staged_record0, `RECORD.staged_record1}));
  census_bank #(.NAME("u_record/request"), .WIDTH(256)) u_request (
    .clk, .counting, .report, .load(`RECORD.advance & `RECORD.need_request), .read(`RECORD.request_taken),
    .value({`RECORD.request_key, `RECORD.request_block}));
  census_bank #(.NAME("u_record/data"), .WIDTH(64)) u_record_data (
    .clk, .counting, .report, .load(`RECORD.taking), .read(`RECORD.advance), .value(`RECORD.data));
  census_bank #(.NAME("u_record/count"), .WIDTH(5)) u_record_count (
    .clk, .counting, .report, .load(`RECORD.taking), .read(`RECORD.advance),
    .value({`RECORD.first, `RECORD.count}));
  census_bank #(.NAME("u_record/pointer"), .WIDTH(8)) u_record_pointer (
    .clk, .counting, .report, .load(`RECORD.taking | `RECORD.advance), .read(`RECORD.advance),
    .value({`RECORD.pointer, `RECORD.available}));
  census_bank #(.NAME("u_record/rseq[34:0]"), .WIDTH(35)) u_record_rseq (
    .clk, .counting, .report, .load(record_segment | `RECORD.advance), .read(`RECORD.advance | `RECORD.write_pending | record_segment),
    .value(`RECORD.rseq[34:0]));
  census_bank #(.NAME("u_record/aux"), .WIDTH(15)) u_record_aux (
    .clk, .counting, .report, .load(record_segment | `RECORD.advance), .read(`RECORD.advance | `RECORD.write_pending | record_segment),
    .value(`RECORD.aux));
  census_bank #(.NAME("u_record/remain"), .WIDTH(15)) u_record_remain (
    .clk, .counting, .report, .load(record_segment | `RECORD.advance), .read(`RECORD.advance | `RECORD.write_pending | record_segment),
    .value(`RECORD.remain));
  census_bank #(.NAME("u_record/state and position[3:0]"), .WIDTH(6)) u_record_state (
    .clk, .counting, .report, .load(record_segment | `RECORD.advance), .read(`RECORD.advance | `RECORD.write_pending | record_segment),
    .value({`RECORD.state, `RECORD.position[3:0]}));
  census_cycles #(.NAME("u_record/gate_valid")) u_record_gate_valid (
    .clk, .counting, .report, .condition(`RECORD.gate_valid));
  census_cycles #(.NAME("u_record/beat_valid")) u_record_beat_valid (
    .clk, .counting, .report, .condition(`RECORD.beat_valid));
  // the tracker gate's enable, made of registers
  census_cycles #(.NAME("u_record/gate_valid or beat_valid")) u_record_early (
    .clk, .counting, .report, .condition(`RECORD.gate_valid | `RECORD.beat_valid));

`undef RECORD

  // --------------------------------------------------------------------------
  // In-flight table and PDU look-ahead queue
  // --------------------------------------------------------------------------

`define CONTEXT mullan_rxe_tb.dut.u_context
`define PDU mullan_rxe_tb.dut.u_pdu

  for (genvar entry = 0; entry < 8; entry++) begin : g_context
    census_bank #(.NAME("u_context/entry_conn"), .WIDTH(8)) u_conn (
      .clk, .counting, .report, .load(`CONTEXT.allocate[entry]), .read(`CONTEXT.entry_valid[entry]),
      .value(`CONTEXT.entry_conn[entry]));
    census_bank #(.NAME("u_context/entry_count"), .WIDTH(6)) u_count (
      .clk, .counting, .report,
      .load(`CONTEXT.allocate[entry] | (`CONTEXT.g_entry[entry].increment != `CONTEXT.g_entry[entry].decrement)),
      .read(`CONTEXT.entry_valid[entry]), .value(`CONTEXT.entry_count[entry]));
    census_bank #(.NAME("u_context/entry flags"), .WIDTH(4)) u_flags (
      .clk, .counting, .report, .load(1'b1), .read(1'b1),
      .value({`CONTEXT.entry_valid[entry], `CONTEXT.entry_bad[entry], `CONTEXT.entry_override[entry],
              `CONTEXT.entry_found[entry]}));
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_ahead
    census_bank #(.NAME("u_pdu/ahead_queue"), .WIDTH(8)) u_queue (
      .clk, .counting, .report, .load(`PDU.ahead_store & (`PDU.ahead_write == 3'(entry))),
      .read(`PDU.ahead_take & (`PDU.ahead_read == 3'(entry))), .value(`PDU.ahead_queue[entry]));
  end
  census_bank #(.NAME("u_pdu/ahead counters"), .WIDTH(16)) u_ahead_counters (
    .clk, .counting, .report, .load(`PDU.ahead_push | `PDU.segment_begin), .read(1'b1),
    .value({`PDU.ahead_count, `PDU.ahead_counted, `PDU.ahead_write, `PDU.ahead_read}));
  census_cycles #(.NAME("u_context/gate_enter")) u_gate_enter (
    .clk, .counting, .report, .condition(`CONTEXT.gate_enter));
  census_cycles #(.NAME("u_context/gate_valid and gate_first")) u_first_waiting (
    .clk, .counting, .report, .condition(mullan_rxe_tb.dut.gate_valid & mullan_rxe_tb.dut.gate_first));
  census_cycles #(.NAME("u_context/first waiting or seg_done")) u_count_early (
    .clk, .counting, .report,
    .condition((mullan_rxe_tb.dut.gate_valid & mullan_rxe_tb.dut.gate_first) | `CONTEXT.seg_done));
  census_cycles #(.NAME("u_pdu/ahead push or segment begin")) u_ahead_enable (
    .clk, .counting, .report, .condition(`PDU.ahead_push | `PDU.segment_begin));

`undef CONTEXT
`undef PDU

  // --------------------------------------------------------------------------
  // Control port write data
  // --------------------------------------------------------------------------

`define AXIL mullan_rxe_tb.dut.u_axil

  census_bank #(.NAME("u_axil/write data"), .WIDTH(47)) u_axil_write (
    .clk(`AXIL.ctl_clk), .counting, .report, .load(`AXIL.write_take), .read(`AXIL.write_pending),
    .value({`AXIL.write_word, `AXIL.write_aligned, `AXIL.write_data, `AXIL.write_strobe}));
  census_cycles #(.NAME("u_axil/ctl_clk")) u_axil_cycles (
    .clk(`AXIL.ctl_clk), .counting, .report, .condition(1'b1));
  census_cycles #(.NAME("u_axil/write_ready")) u_axil_ready (
    .clk(`AXIL.ctl_clk), .counting, .report, .condition(`AXIL.write_ready));
  census_cycles #(.NAME("u_axil/awvalid_wvalid")) u_axil_valid (
    .clk(`AXIL.ctl_clk), .counting, .report, .condition(mullan_rxe_tb.dut.s_axil_awvalid & mullan_rxe_tb.dut.s_axil_wvalid));

`undef AXIL

endmodule

bind mullan_rxe_tb load_monitor load_census ();
