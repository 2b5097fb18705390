// ============================================================================
// mullan_rxe.sv
// Mullan-RXE receive engine, top level
// ============================================================================

module mullan_rxe #(
  parameter int ROUND_UNITS = 3
) (
  input  logic         clk,
  input  logic         ctl_phase,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [39:0]  s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_conn,
  output logic [7:0]   m_axis_pdu_type,
  output logic [31:0]  m_axis_pdu_offset,
  output logic [3:0]   m_axis_digest_status,
  output logic [1:0]   m_axis_tag_status,
  output logic         m_axis_raw,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq
);

  localparam int FOLDS = (ROUND_UNITS == 3) ? 3 : 4;

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ctl_clk;
  logic rst;
  logic ctl_rst;

  mrx_clkrst u_clkrst (
    .clk       (clk),
    .ctl_phase (ctl_phase),
    .rst_n     (rst_n),
    .ctl_rst_n (ctl_rst_n),
    .test_mode (test_mode),
    .ctl_clk   (ctl_clk),
    .rst       (rst),
    .ctl_rst   (ctl_rst)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic         command_load;
  logic [3:0]   command_opcode;
  logic [7:0]   command_conn;
  logic [127:0] control_key;
  logic [127:0] control_subkey;
  logic [95:0]  control_iv;
  logic [63:0]  control_rseq;
  logic [31:0]  control_tcp_seq;
  logic [31:0]  control_pdu_seq;
  logic         queue_pop_load;
  logic         control_busy;
  logic         control_finish;
  logic         result_error;
  logic         result_aborted;
  logic         result_read;
  logic [4:0]   result_state;
  logic [31:0]  result_tcp_seq;
  logic [31:0]  result_cand_seq;
  logic [63:0]  result_rseq;
  logic         core_in_reset;
  logic         queue_valid;
  logic [7:0]   queue_conn;
  logic [1:0]   queue_reason;
  logic [31:0]  queue_seq;
  logic         queue_overflow;

  mrx_axil #(
    .ROUND_UNITS (ROUND_UNITS),
    .FOLDS       (FOLDS)
  ) u_axil (
    .ctl_clk         (ctl_clk),
    .ctl_rst         (ctl_rst),
    .test_mode       (test_mode),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .command_load    (command_load),
    .command_opcode  (command_opcode),
    .command_conn    (command_conn),
    .key             (control_key),
    .subkey          (control_subkey),
    .iv              (control_iv),
    .rseq            (control_rseq),
    .tcp_seq         (control_tcp_seq),
    .pdu_seq         (control_pdu_seq),
    .queue_pop_load  (queue_pop_load),
    .busy            (control_busy),
    .finish          (control_finish),
    .result_error    (result_error),
    .result_aborted  (result_aborted),
    .result_read     (result_read),
    .result_state    (result_state),
    .result_tcp_seq  (result_tcp_seq),
    .result_cand_seq (result_cand_seq),
    .result_rseq     (result_rseq),
    .core_in_reset   (core_in_reset),
    .queue_valid     (queue_valid),
    .queue_conn      (queue_conn),
    .queue_reason    (queue_reason),
    .queue_seq       (queue_seq),
    .queue_overflow  (queue_overflow)
  );

  logic         cmd_valid;
  logic         cmd_ready;
  logic [3:0]   cmd_opcode;
  logic [7:0]   cmd_conn;
  logic [127:0] cmd_key;
  logic [127:0] cmd_subkey;
  logic [95:0]  cmd_iv;
  logic [63:0]  cmd_rseq;
  logic [31:0]  cmd_tcp_seq;
  logic [31:0]  cmd_pdu_seq;
  logic         cmd_done;
  logic         cmd_error;
  logic [4:0]   rd_state;
  logic [31:0]  rd_tcp_seq;
  logic [31:0]  rd_cand_seq;
  logic [63:0]  rd_rseq;
  logic         cand_valid;
  logic [7:0]   cand_conn;
  logic [1:0]   cand_reason;
  logic [31:0]  cand_seq;
  logic         cand_overflow;
  logic         cand_pop;
  logic         core_reset;

  mrx_ctl_bridge u_ctl_bridge (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .ctl_clk         (ctl_clk),
    .ctl_rst         (ctl_rst),
    .command_load    (command_load),
    .command_opcode  (command_opcode),
    .command_conn    (command_conn),
    .key             (control_key),
    .subkey          (control_subkey),
    .iv              (control_iv),
    .rseq            (control_rseq),
    .tcp_seq         (control_tcp_seq),
    .pdu_seq         (control_pdu_seq),
    .queue_pop_load  (queue_pop_load),
    .busy            (control_busy),
    .finish          (control_finish),
    .result_error    (result_error),
    .result_aborted  (result_aborted),
    .result_read     (result_read),
    .result_state    (result_state),
    .result_tcp_seq  (result_tcp_seq),
    .result_cand_seq (result_cand_seq),
    .result_rseq     (result_rseq),
    .core_in_reset   (core_in_reset),
    .queue_valid     (queue_valid),
    .queue_conn      (queue_conn),
    .queue_reason    (queue_reason),
    .queue_seq       (queue_seq),
    .queue_overflow  (queue_overflow),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_opcode      (cmd_opcode),
    .cmd_conn        (cmd_conn),
    .cmd_key         (cmd_key),
    .cmd_subkey      (cmd_subkey),
    .cmd_iv          (cmd_iv),
    .cmd_rseq        (cmd_rseq),
    .cmd_tcp_seq     (cmd_tcp_seq),
    .cmd_pdu_seq     (cmd_pdu_seq),
    .cmd_done        (cmd_done),
    .cmd_error       (cmd_error),
    .rd_state        (rd_state),
    .rd_tcp_seq      (rd_tcp_seq),
    .rd_cand_seq     (rd_cand_seq),
    .rd_rseq         (rd_rseq),
    .cand_valid      (cand_valid),
    .cand_conn       (cand_conn),
    .cand_reason     (cand_reason),
    .cand_seq        (cand_seq),
    .cand_overflow   (cand_overflow),
    .cand_pop        (cand_pop),
    .core_reset      (core_reset)
  );

  // ==========================================================================
  // Context macros
  // ==========================================================================

  logic         key_ce;
  logic         key_we;
  logic [7:0]   key_addr;
  logic [127:0] key_wdata;
  logic [127:0] key_rdata;
  logic         subkey_ce;
  logic         subkey_we;
  logic [7:0]   subkey_addr;
  logic [127:0] subkey_wdata;
  logic [127:0] subkey_rdata;
  logic         record0_ce;
  logic         record0_we;
  logic [7:0]   record0_addr;
  logic [127:0] record0_wdata;
  logic [127:0] record0_rdata;
  logic         record1_ce;
  logic         record1_we;
  logic [7:0]   record1_addr;
  logic [127:0] record1_wdata;
  logic [127:0] record1_rdata;
  logic         ghash_ce;
  logic         ghash_we;
  logic [7:0]   ghash_addr;
  logic [127:0] ghash_wdata;
  logic [127:0] ghash_rdata;
  logic         pdu0_ce;
  logic         pdu0_we;
  logic [7:0]   pdu0_addr;
  logic [63:0]  pdu0_wdata;
  logic [63:0]  pdu0_rdata;
  logic         pdu1_ce;
  logic         pdu1_we;
  logic [7:0]   pdu1_addr;
  logic [63:0]  pdu1_wdata;
  logic [63:0]  pdu1_rdata;
  logic         pdu2_ce;
  logic         pdu2_we;
  logic [7:0]   pdu2_addr;
  logic [63:0]  pdu2_wdata;
  logic [63:0]  pdu2_rdata;
  logic         stage0_ce;
  logic         stage0_we;
  logic [7:0]   stage0_addr;
  logic [63:0]  stage0_wdata;
  logic [63:0]  stage0_rdata;
  logic         stage1_ce;
  logic         stage1_we;
  logic [7:0]   stage1_addr;
  logic [63:0]  stage1_wdata;
  logic [63:0]  stage1_rdata;

  mrx_sram_256x128 u_key (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (key_ce),
    .we        (key_we),
    .addr      (key_addr),
    .wdata     (key_wdata),
    .rdata     (key_rdata)
  );

  mrx_sram_256x128 u_subkey (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (subkey_ce),
    .we        (subkey_we),
    .addr      (subkey_addr),
    .wdata     (subkey_wdata),
    .rdata     (subkey_rdata)
  );

  mrx_sram_256x128 u_record0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (record0_ce),
    .we        (record0_we),
    .addr      (record0_addr),
    .wdata     (record0_wdata),
    .rdata     (record0_rdata)
  );

  mrx_sram_256x128 u_record1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (record1_ce),
    .we        (record1_we),
    .addr      (record1_addr),
    .wdata     (record1_wdata),
    .rdata     (record1_rdata)
  );

  mrx_sram_256x128 u_ghash (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ghash_ce),
    .we        (ghash_we),
    .addr      (ghash_addr),
    .wdata     (ghash_wdata),
    .rdata     (ghash_rdata)
  );

  mrx_sram_256x64 u_pdu0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pdu0_ce),
    .we        (pdu0_we),
    .addr      (pdu0_addr),
    .wdata     (pdu0_wdata),
    .rdata     (pdu0_rdata)
  );

  mrx_sram_256x64 u_pdu1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pdu1_ce),
    .we        (pdu1_we),
    .addr      (pdu1_addr),
    .wdata     (pdu1_wdata),
    .rdata     (pdu1_rdata)
  );

  mrx_sram_256x64 u_pdu2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (pdu2_ce),
    .we        (pdu2_we),
    .addr      (pdu2_addr),
    .wdata     (pdu2_wdata),
    .rdata     (pdu2_rdata)
  );

  mrx_sram_256x64 u_stage0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (stage0_ce),
    .we        (stage0_we),
    .addr      (stage0_addr),
    .wdata     (stage0_wdata),
    .rdata     (stage0_rdata)
  );

  mrx_sram_256x64 u_stage1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (stage1_ce),
    .we        (stage1_we),
    .addr      (stage1_addr),
    .wdata     (stage1_wdata),
    .rdata     (stage1_rdata)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         accept_enable;
  logic         mark_early;
  logic         early_pending;
  logic         gate_valid;
  logic         gate_pop;
  logic [63:0]  gate_data;
  logic [7:0]   gate_keep;
  logic         gate_first;
  logic         gate_last;
  logic [7:0]   gate_conn;
  logic [31:0]  gate_seq;
  logic         gate_early;
  logic         gate_allow;
  logic         gate_enter;

  logic         beat_push;
  logic         beat_full;
  logic [63:0]  beat_data;
  logic [23:0]  beat_class;
  logic [3:0]   beat_rotate;
  logic [2:0]   beat_split;
  logic         beat_pop_first;
  logic         beat_pop_split;
  logic [2:0]   beat_header_rotate;
  logic [3:0]   beat_tag_rotate;
  logic         beat_first;
  logic         beat_last;
  logic [7:0]   beat_conn;
  logic [31:0]  beat_aux;
  logic         beat_open;
  logic         beat_patch;
  logic         beat_prefix;
  logic         crypt_empty;
  logic         crypt_held;
  logic         track_flagged;
  logic         segment_push;
  logic         segment_full;
  logic [31:0]  segment_seq;
  logic         segment_lose;
  logic         segment_continue;

  logic         hash_valid;
  logic         hash_pop;
  logic [63:0]  hash_data;
  logic [23:0]  hash_class;
  logic [3:0]   hash_rotate;
  logic [2:0]   hash_split;
  logic         hash_pop_split;
  logic [2:0]   hash_header_rotate;
  logic [3:0]   hash_tag_rotate;
  logic         hash_first;
  logic         hash_last;
  logic [7:0]   hash_conn;
  logic [14:0]  hash_length;
  logic         hash_segment_valid;
  logic         hash_segment_pop;
  logic         hash_segment_continue;

  logic         crypt_valid;
  logic         crypt_pop;
  logic [63:0]  crypt_data;
  logic [23:0]  crypt_class;
  logic [3:0]   crypt_rotate;
  logic [2:0]   crypt_split;
  logic         crypt_pop_first;
  logic         crypt_pop_split;
  logic         crypt_first;
  logic         crypt_last;
  logic [7:0]   crypt_conn;
  logic [15:0]  crypt_rseq;
  logic         crypt_segment_valid;
  logic         crypt_segment_pop;
  logic [31:0]  crypt_segment_seq;
  logic         crypt_segment_lose;

  mrx_ingress u_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tkeep          (s_axis_tkeep),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .accept_enable         (accept_enable),
    .mark_early            (mark_early),
    .early_pending         (early_pending),
    .gate_valid            (gate_valid),
    .gate_pop              (gate_pop),
    .gate_data             (gate_data),
    .gate_keep             (gate_keep),
    .gate_first            (gate_first),
    .gate_last             (gate_last),
    .gate_conn             (gate_conn),
    .gate_seq              (gate_seq),
    .gate_early            (gate_early),
    .beat_push             (beat_push),
    .beat_full             (beat_full),
    .beat_data             (beat_data),
    .beat_class            (beat_class),
    .beat_rotate           (beat_rotate),
    .beat_split            (beat_split),
    .beat_pop_first        (beat_pop_first),
    .beat_pop_split        (beat_pop_split),
    .beat_header_rotate    (beat_header_rotate),
    .beat_tag_rotate       (beat_tag_rotate),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_conn             (beat_conn),
    .beat_aux              (beat_aux),
    .beat_open             (beat_open),
    .beat_patch            (beat_patch),
    .beat_prefix           (beat_prefix),
    .segment_push          (segment_push),
    .segment_full          (segment_full),
    .segment_seq           (segment_seq),
    .segment_lose          (segment_lose),
    .segment_continue      (segment_continue),
    .hash_valid            (hash_valid),
    .hash_pop              (hash_pop),
    .hash_data             (hash_data),
    .hash_class            (hash_class),
    .hash_rotate           (hash_rotate),
    .hash_split            (hash_split),
    .hash_pop_split        (hash_pop_split),
    .hash_header_rotate    (hash_header_rotate),
    .hash_tag_rotate       (hash_tag_rotate),
    .hash_first            (hash_first),
    .hash_last             (hash_last),
    .hash_conn             (hash_conn),
    .hash_length           (hash_length),
    .hash_segment_valid    (hash_segment_valid),
    .hash_segment_pop      (hash_segment_pop),
    .hash_segment_continue (hash_segment_continue),
    .crypt_valid           (crypt_valid),
    .crypt_pop             (crypt_pop),
    .crypt_data            (crypt_data),
    .crypt_class           (crypt_class),
    .crypt_rotate          (crypt_rotate),
    .crypt_split           (crypt_split),
    .crypt_pop_first       (crypt_pop_first),
    .crypt_pop_split       (crypt_pop_split),
    .crypt_first           (crypt_first),
    .crypt_last            (crypt_last),
    .crypt_conn            (crypt_conn),
    .crypt_rseq            (crypt_rseq),
    .crypt_segment_valid   (crypt_segment_valid),
    .crypt_segment_pop     (crypt_segment_pop),
    .crypt_segment_seq     (crypt_segment_seq),
    .crypt_segment_lose    (crypt_segment_lose),
    .crypt_empty           (crypt_empty),
    .crypt_held            (crypt_held)
  );

  // ==========================================================================
  // Context manager
  // ==========================================================================

  logic         record_read;
  logic [7:0]   record_read_conn;
  logic         record_write;
  logic         record_write_both;
  logic [7:0]   record_write_conn;
  logic [127:0] record_write_data0;
  logic [127:0] record_write_data1;
  logic         report_valid;
  logic [7:0]   report_conn;
  logic [31:0]  report_seq;
  logic         invalidate;
  logic [7:0]   invalidate_conn;
  logic         hash_read;
  logic         hash_read_partial;
  logic [7:0]   hash_read_conn;
  logic         hash_write;
  logic [7:0]   hash_write_conn;
  logic [127:0] hash_write_data;
  logic         stage_read;
  logic [7:0]   stage_read_conn;
  logic         stage_write;
  logic [7:0]   stage_write_conn;
  logic [127:0] stage_write_data;
  logic         hash_query_busy;
  logic [7:0]   hash_query_conn;
  logic         pdu_rd_valid;
  logic [7:0]   pdu_rd_conn;
  logic [191:0] pdu_rd_data;
  logic         pdu_wr_valid;
  logic [7:0]   pdu_wr_conn;
  logic [191:0] pdu_wr_data;
  logic         pdu_inval_valid;
  logic [7:0]   pdu_inval_conn;
  logic         seg_done;
  logic [7:0]   seg_done_conn;
  logic [7:0]   flag_conn;
  logic         flag_bad;
  logic         flag_override;
  logic         flag_set_bad;
  logic         flag_clear_bad;
  logic         flag_post;
  logic [31:0]  flag_post_seq;
  logic [15:0]  flag_post_rseq;

  mrx_context u_context (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .core_reset         (core_reset),
    .accept_enable      (accept_enable),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_opcode         (cmd_opcode),
    .cmd_conn           (cmd_conn),
    .cmd_key            (cmd_key),
    .cmd_subkey         (cmd_subkey),
    .cmd_iv             (cmd_iv),
    .cmd_rseq           (cmd_rseq),
    .cmd_tcp_seq        (cmd_tcp_seq),
    .cmd_pdu_seq        (cmd_pdu_seq),
    .cmd_done           (cmd_done),
    .cmd_error          (cmd_error),
    .rd_state           (rd_state),
    .rd_tcp_seq         (rd_tcp_seq),
    .rd_cand_seq        (rd_cand_seq),
    .rd_rseq            (rd_rseq),
    .cand_valid         (cand_valid),
    .cand_conn          (cand_conn),
    .cand_reason        (cand_reason),
    .cand_seq           (cand_seq),
    .cand_overflow      (cand_overflow),
    .cand_pop           (cand_pop),
    .mark_early         (mark_early),
    .early_pending      (early_pending),
    .gate_conn          (gate_conn),
    .gate_early         (gate_early),
    .gate_allow         (gate_allow),
    .gate_enter         (gate_enter),
    .record_read        (record_read),
    .record_read_conn   (record_read_conn),
    .record_write       (record_write),
    .record_write_both  (record_write_both),
    .record_write_conn  (record_write_conn),
    .record_write_data0 (record_write_data0),
    .record_write_data1 (record_write_data1),
    .report_valid       (report_valid),
    .report_conn        (report_conn),
    .report_seq         (report_seq),
    .invalidate         (invalidate),
    .invalidate_conn    (invalidate_conn),
    .hash_read          (hash_read),
    .hash_read_partial  (hash_read_partial),
    .hash_read_conn     (hash_read_conn),
    .hash_write         (hash_write),
    .hash_write_conn    (hash_write_conn),
    .hash_write_data    (hash_write_data),
    .stage_read         (stage_read),
    .stage_read_conn    (stage_read_conn),
    .stage_write        (stage_write),
    .stage_write_conn   (stage_write_conn),
    .stage_write_data   (stage_write_data),
    .hash_query_conn    (hash_query_conn),
    .hash_query_busy    (hash_query_busy),
    .pdu_rd_valid       (pdu_rd_valid),
    .pdu_rd_conn        (pdu_rd_conn),
    .pdu_rd_data        (pdu_rd_data),
    .pdu_wr_valid       (pdu_wr_valid),
    .pdu_wr_conn        (pdu_wr_conn),
    .pdu_wr_data        (pdu_wr_data),
    .pdu_inval_valid    (pdu_inval_valid),
    .pdu_inval_conn     (pdu_inval_conn),
    .seg_done           (seg_done),
    .seg_done_conn      (seg_done_conn),
    .flag_conn          (flag_conn),
    .flag_bad           (flag_bad),
    .flag_override      (flag_override),
    .flag_set_bad       (flag_set_bad),
    .flag_clear_bad     (flag_clear_bad),
    .flag_post          (flag_post),
    .flag_post_seq      (flag_post_seq),
    .flag_post_rseq     (flag_post_rseq),
    .track_conn         (beat_conn),
    .track_flagged      (track_flagged),
    .key_ce             (key_ce),
    .key_we             (key_we),
    .key_addr           (key_addr),
    .key_wdata          (key_wdata),
    .subkey_ce          (subkey_ce),
    .subkey_we          (subkey_we),
    .subkey_addr        (subkey_addr),
    .subkey_wdata       (subkey_wdata),
    .record0_ce         (record0_ce),
    .record0_we         (record0_we),
    .record0_addr       (record0_addr),
    .record0_wdata      (record0_wdata),
    .record0_rdata      (record0_rdata),
    .record1_ce         (record1_ce),
    .record1_we         (record1_we),
    .record1_addr       (record1_addr),
    .record1_wdata      (record1_wdata),
    .record1_rdata      (record1_rdata),
    .ghash_ce           (ghash_ce),
    .ghash_we           (ghash_we),
    .ghash_addr         (ghash_addr),
    .ghash_wdata        (ghash_wdata),
    .pdu0_ce            (pdu0_ce),
    .pdu0_we            (pdu0_we),
    .pdu0_addr          (pdu0_addr),
    .pdu0_wdata         (pdu0_wdata),
    .pdu0_rdata         (pdu0_rdata),
    .pdu1_ce            (pdu1_ce),
    .pdu1_we            (pdu1_we),
    .pdu1_addr          (pdu1_addr),
    .pdu1_wdata         (pdu1_wdata),
    .pdu1_rdata         (pdu1_rdata),
    .pdu2_ce            (pdu2_ce),
    .pdu2_we            (pdu2_we),
    .pdu2_addr          (pdu2_addr),
    .pdu2_wdata         (pdu2_wdata),
    .pdu2_rdata         (pdu2_rdata),
    .stage0_ce          (stage0_ce),
    .stage0_we          (stage0_we),
    .stage0_addr        (stage0_addr),
    .stage0_wdata       (stage0_wdata),
    .stage1_ce          (stage1_ce),
    .stage1_we          (stage1_we),
    .stage1_addr        (stage1_addr),
    .stage1_wdata       (stage1_wdata)
  );

  // ==========================================================================
  // Record tracker
  // ==========================================================================

  logic         request_valid;
  logic         request_taken;
  logic [127:0] request_key;
  logic [127:0] request_block;
  logic [31:0]  search_window;
  logic [2:0]   search_window_count;
  logic [63:0]  search_data;
  logic [3:0]   search_start;
  logic [3:0]   search_count;
  logic         search_found;
  logic [2:0]   search_index;
  logic [14:0]  search_length;
  logic [31:0]  search_next_window;
  logic [2:0]   search_next_count;

  mrx_record u_record (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .gate_valid          (gate_valid),
    .gate_pop            (gate_pop),
    .gate_data           (gate_data),
    .gate_keep           (gate_keep),
    .gate_first          (gate_first),
    .gate_last           (gate_last),
    .gate_conn           (gate_conn),
    .gate_seq            (gate_seq),
    .gate_allow          (gate_allow),
    .gate_enter          (gate_enter),
    .record_read         (record_read),
    .record_read_conn    (record_read_conn),
    .key_rdata           (key_rdata),
    .record0_rdata       (record0_rdata),
    .record1_rdata       (record1_rdata),
    .record_write        (record_write),
    .record_write_both   (record_write_both),
    .record_write_conn   (record_write_conn),
    .record_write_data0  (record_write_data0),
    .record_write_data1  (record_write_data1),
    .invalidate          (invalidate),
    .invalidate_conn     (invalidate_conn),
    .conn_flagged        (track_flagged),
    .report_valid        (report_valid),
    .report_conn         (report_conn),
    .report_seq          (report_seq),
    .search_window       (search_window),
    .search_window_count (search_window_count),
    .search_data         (search_data),
    .search_start        (search_start),
    .search_count        (search_count),
    .search_found        (search_found),
    .search_index        (search_index),
    .search_length       (search_length),
    .search_next_window  (search_next_window),
    .search_next_count   (search_next_count),
    .request_valid       (request_valid),
    .request_taken       (request_taken),
    .request_key         (request_key),
    .request_block       (request_block),
    .beat_push           (beat_push),
    .beat_full           (beat_full),
    .beat_data           (beat_data),
    .beat_class          (beat_class),
    .beat_rotate         (beat_rotate),
    .beat_split          (beat_split),
    .beat_pop_first      (beat_pop_first),
    .beat_pop_split      (beat_pop_split),
    .beat_header_rotate  (beat_header_rotate),
    .beat_tag_rotate     (beat_tag_rotate),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_conn           (beat_conn),
    .beat_aux            (beat_aux),
    .beat_open           (beat_open),
    .beat_patch          (beat_patch),
    .beat_prefix         (beat_prefix),
    .crypt_empty         (crypt_empty),
    .crypt_held          (crypt_held),
    .segment_push        (segment_push),
    .segment_full        (segment_full),
    .segment_seq         (segment_seq),
    .segment_lose        (segment_lose),
    .segment_continue    (segment_continue)
  );

  mrx_resync u_resync (
    .window            (search_window),
    .window_count      (search_window_count),
    .data              (search_data),
    .start             (search_start),
    .count             (search_count),
    .found             (search_found),
    .found_index       (search_index),
    .found_length      (search_length),
    .next_window       (search_next_window),
    .next_window_count (search_next_count)
  );

  // ==========================================================================
  // Keystream ring
  // ==========================================================================

  logic         keystream_room;
  logic         ring_ready;
  logic         ring_valid;
  logic [127:0] ring_block;
  logic         ring_tag;

  assign request_taken = request_valid & ring_ready & keystream_room;

  mrx_aes_ring #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (1)
  ) u_ring (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .req_valid (request_valid & keystream_room),
    .req_ready (ring_ready),
    .req_key   (request_key),
    .req_block (request_block),
    .req_tag   (request_block[31:0] == 32'd1),
    .rsp_valid (ring_valid),
    .rsp_block (ring_block),
    .rsp_tag   (ring_tag)
  );

  // ==========================================================================
  // GHASH
  // ==========================================================================

  logic         result_valid;
  logic         result_pop;
  logic [127:0] result;

  mrx_ghash #(
    .FOLDS (FOLDS)
  ) u_hash (
    .clk                (clk),
    .rst                (rst),
    .beat_valid         (hash_valid),
    .beat_pop           (hash_pop),
    .beat_data          (hash_data),
    .beat_class         (hash_class),
    .beat_rotate        (hash_rotate),
    .beat_split         (hash_split),
    .beat_pop_split     (hash_pop_split),
    .beat_header_rotate (hash_header_rotate),
    .beat_tag_rotate    (hash_tag_rotate),
    .beat_first         (hash_first),
    .beat_last          (hash_last),
    .beat_conn          (hash_conn),
    .beat_length        (hash_length),
    .segment_valid      (hash_segment_valid),
    .segment_pop        (hash_segment_pop),
    .segment_continue   (hash_segment_continue),
    .hash_read          (hash_read),
    .hash_read_partial  (hash_read_partial),
    .hash_read_conn     (hash_read_conn),
    .subkey_rdata       (subkey_rdata),
    .ghash_rdata        (ghash_rdata),
    .hash_write         (hash_write),
    .hash_write_conn    (hash_write_conn),
    .hash_write_data    (hash_write_data),
    .stage_read         (stage_read),
    .stage_read_conn    (stage_read_conn),
    .stage_rdata        ({stage0_rdata, stage1_rdata}),
    .stage_write        (stage_write),
    .stage_write_conn   (stage_write_conn),
    .stage_write_data   (stage_write_data),
    .invalidate         (invalidate),
    .invalidate_conn    (invalidate_conn),
    .query_conn         (hash_query_conn),
    .query_busy         (hash_query_busy),
    .result_valid       (result_valid),
    .result_pop         (result_pop),
    .result             (result)
  );

  // ==========================================================================
  // Decrypt
  // ==========================================================================

  logic         pt_valid;
  logic         pt_ready;
  logic [7:0]   pt_conn;
  logic         pt_seg_first;
  logic         pt_seg_last;
  logic [31:0]  pt_seq;
  logic [63:0]  pt_data;
  logic [7:0]   pt_keep;
  logic [7:0]   pt_raw;
  logic [7:0]   pt_content;
  logic         pt_lose;
  logic         pt_rec_end;
  logic [2:0]   pt_rec_end_pos;
  logic [1:0]   pt_tag_status;

  mrx_decrypt u_decrypt (
    .clk               (clk),
    .rst               (rst),
    .beat_valid        (crypt_valid),
    .beat_pop          (crypt_pop),
    .beat_data         (crypt_data),
    .beat_class        (crypt_class),
    .beat_rotate       (crypt_rotate),
    .beat_split        (crypt_split),
    .beat_pop_first    (crypt_pop_first),
    .beat_pop_split    (crypt_pop_split),
    .beat_first        (crypt_first),
    .beat_last         (crypt_last),
    .beat_conn         (crypt_conn),
    .beat_rseq         (crypt_rseq),
    .segment_valid     (crypt_segment_valid),
    .segment_pop       (crypt_segment_pop),
    .segment_seq       (crypt_segment_seq),
    .segment_lose      (crypt_segment_lose),
    .keystream_room    (keystream_room),
    .keystream_request (request_taken),
    .keystream_valid   (ring_valid),
    .keystream_block   (ring_block),
    .keystream_tag     (ring_tag),
    .result_valid      (result_valid),
    .result_pop        (result_pop),
    .result            (result),
    .flag_conn         (flag_conn),
    .flag_bad          (flag_bad),
    .flag_override     (flag_override),
    .flag_set_bad      (flag_set_bad),
    .flag_clear_bad    (flag_clear_bad),
    .flag_post         (flag_post),
    .flag_post_seq     (flag_post_seq),
    .flag_post_rseq    (flag_post_rseq),
    .pt_valid          (pt_valid),
    .pt_ready          (pt_ready),
    .pt_conn           (pt_conn),
    .pt_seg_first      (pt_seg_first),
    .pt_seg_last       (pt_seg_last),
    .pt_seq            (pt_seq),
    .pt_data           (pt_data),
    .pt_keep           (pt_keep),
    .pt_raw            (pt_raw),
    .pt_content        (pt_content),
    .pt_lose           (pt_lose),
    .pt_rec_end        (pt_rec_end),
    .pt_rec_end_pos    (pt_rec_end_pos),
    .pt_tag_status     (pt_tag_status)
  );

  // ==========================================================================
  // PDU and egress
  // ==========================================================================

  logic         entry_valid;
  logic         entry_ready;
  logic [7:0]   entry_conn;
  logic         entry_last;
  logic [63:0]  entry_data;
  logic [7:0]   entry_raw;
  logic [7:0]   entry_run_a;
  logic [7:0]   entry_run_b;
  logic [7:0]   entry_type_a;
  logic [7:0]   entry_type_b;
  logic [31:0]  entry_offset_a;
  logic [31:0]  entry_offset_b;
  logic         entry_unknown_a;
  logic         entry_unknown_b;
  logic         entry_header_check;
  logic         entry_header_run;
  logic [31:0]  entry_header_crc;
  logic         entry_data_check;
  logic         entry_data_run;
  logic [31:0]  entry_data_crc;
  logic         entry_rec_end;
  logic [2:0]   entry_rec_end_pos;
  logic [1:0]   entry_tag_status;

  mrx_pdu u_pdu (
    .clk                (clk),
    .rst                (rst),
    .ahead_push         (gate_enter),
    .ahead_conn         (gate_conn),
    .pt_valid           (pt_valid),
    .pt_ready           (pt_ready),
    .pt_conn            (pt_conn),
    .pt_seg_first       (pt_seg_first),
    .pt_seg_last        (pt_seg_last),
    .pt_seq             (pt_seq),
    .pt_data            (pt_data),
    .pt_keep            (pt_keep),
    .pt_raw             (pt_raw),
    .pt_content         (pt_content),
    .pt_lose            (pt_lose),
    .pt_rec_end         (pt_rec_end),
    .pt_rec_end_pos     (pt_rec_end_pos),
    .pt_tag_status      (pt_tag_status),
    .pdu_rd_valid       (pdu_rd_valid),
    .pdu_rd_conn        (pdu_rd_conn),
    .pdu_rd_data        (pdu_rd_data),
    .pdu_wr_valid       (pdu_wr_valid),
    .pdu_wr_conn        (pdu_wr_conn),
    .pdu_wr_data        (pdu_wr_data),
    .pdu_inval_valid    (pdu_inval_valid),
    .pdu_inval_conn     (pdu_inval_conn),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry_conn         (entry_conn),
    .entry_last         (entry_last),
    .entry_data         (entry_data),
    .entry_raw          (entry_raw),
    .entry_run_a        (entry_run_a),
    .entry_run_b        (entry_run_b),
    .entry_type_a       (entry_type_a),
    .entry_type_b       (entry_type_b),
    .entry_offset_a     (entry_offset_a),
    .entry_offset_b     (entry_offset_b),
    .entry_unknown_a    (entry_unknown_a),
    .entry_unknown_b    (entry_unknown_b),
    .entry_header_check (entry_header_check),
    .entry_header_run   (entry_header_run),
    .entry_header_crc   (entry_header_crc),
    .entry_data_check   (entry_data_check),
    .entry_data_run     (entry_data_run),
    .entry_data_crc     (entry_data_crc),
    .entry_rec_end      (entry_rec_end),
    .entry_rec_end_pos  (entry_rec_end_pos),
    .entry_tag_status   (entry_tag_status)
  );

  mrx_egress u_egress (
    .clk                  (clk),
    .rst                  (rst),
    .entry_valid          (entry_valid),
    .entry_ready          (entry_ready),
    .entry_conn           (entry_conn),
    .entry_last           (entry_last),
    .entry_data           (entry_data),
    .entry_raw            (entry_raw),
    .entry_run_a          (entry_run_a),
    .entry_run_b          (entry_run_b),
    .entry_type_a         (entry_type_a),
    .entry_type_b         (entry_type_b),
    .entry_offset_a       (entry_offset_a),
    .entry_offset_b       (entry_offset_b),
    .entry_unknown_a      (entry_unknown_a),
    .entry_unknown_b      (entry_unknown_b),
    .entry_header_check   (entry_header_check),
    .entry_header_run     (entry_header_run),
    .entry_header_crc     (entry_header_crc),
    .entry_data_check     (entry_data_check),
    .entry_data_run       (entry_data_run),
    .entry_data_crc       (entry_data_crc),
    .entry_rec_end        (entry_rec_end),
    .entry_rec_end_pos    (entry_rec_end_pos),
    .entry_tag_status     (entry_tag_status),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tkeep         (m_axis_tkeep),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_conn          (m_axis_conn),
    .m_axis_pdu_type      (m_axis_pdu_type),
    .m_axis_pdu_offset    (m_axis_pdu_offset),
    .m_axis_digest_status (m_axis_digest_status),
    .m_axis_tag_status    (m_axis_tag_status),
    .m_axis_raw           (m_axis_raw),
    .seg_done             (seg_done),
    .seg_done_conn        (seg_done_conn)
  );

endmodule
