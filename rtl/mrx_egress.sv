// ============================================================================
// mrx_egress.sv
// Egress beat formation and AXI4-Stream output register
// ============================================================================

// An ingress beat arrives with up to four items: a raw run, data runs A and
// B, and a record end. They leave as separate beats in the order of their
// first byte, one a cycle. The output is a two-register skid buffer, so the
// item logic sees a registered ready and m_axis_tready only steers the two
// registers.

module mrx_egress (
  input  logic         clk,
  input  logic         rst,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [7:0]   entry_conn,
  input  logic         entry_last,
  input  logic [63:0]  entry_data,
  input  logic [7:0]   entry_raw,
  input  logic [7:0]   entry_run_a,
  input  logic [7:0]   entry_run_b,
  input  logic [7:0]   entry_type_a,
  input  logic [7:0]   entry_type_b,
  input  logic [31:0]  entry_offset_a,
  input  logic [31:0]  entry_offset_b,
  input  logic         entry_unknown_a,
  input  logic         entry_unknown_b,
  input  logic         entry_header_check,
  input  logic         entry_header_run,
  input  logic [31:0]  entry_header_crc,
  input  logic         entry_data_check,
  input  logic         entry_data_run,
  input  logic [31:0]  entry_data_crc,
  input  logic         entry_rec_end,
  input  logic [2:0]   entry_rec_end_pos,
  input  logic [1:0]   entry_tag_status,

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

  output logic         seg_done,
  output logic [7:0]   seg_done_conn
);

  // raw CRC32C register after a message and its own complemented CRC
  localparam logic [31:0] CRC_RESIDUE = 32'hB798_B438;
  localparam int ITEM_RAW = 0;
  localparam int ITEM_A = 1;
  localparam int ITEM_B = 2;
  localparam int ITEM_END = 3;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [7:0]  conn;
    logic [7:0]  pdu_type;
    logic [31:0] pdu_offset;
    logic [3:0]  digest_status;
    logic [1:0]  tag_status;
    logic        raw;
  } beat_t;

  // --------------------------------------------------------------------------
  // Items of the beat
  // --------------------------------------------------------------------------

  function automatic logic [2:0] first_set(input logic [7:0] mask);
    first_set = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (mask[index]) begin
        first_set = 3'(index);
      end
    end
  endfunction

  logic [3:0] sent;
  logic [3:0] present;
  logic [3:0] pending;
  logic [2:0] start [4];

  assign present[ITEM_RAW] = |entry_raw;
  assign present[ITEM_A] = |entry_run_a;
  assign present[ITEM_B] = |entry_run_b;
  assign present[ITEM_END] = entry_rec_end;
  assign pending = present & ~sent;

  assign start[ITEM_RAW] = first_set(entry_raw);
  assign start[ITEM_A] = first_set(entry_run_a);
  assign start[ITEM_B] = first_set(entry_run_b);
  assign start[ITEM_END] = entry_rec_end_pos;

  // The next item is the pending one that starts first. Starts of items
  // present together never coincide.
  logic [3:0] earlier [4];
  logic [3:0] chosen;

  for (genvar item = 0; item < 4; item++) begin : g_order
    for (genvar other = 0; other < 4; other++) begin : g_pair
      if (item == other) begin : g_same
        assign earlier[item][other] = 1'b1;
      end else begin : g_other
        assign earlier[item][other] = ~pending[other] | (start[item] < start[other]);
      end
    end
    assign chosen[item] = pending[item] & (&earlier[item]);
  end

  // --------------------------------------------------------------------------
  // Beat of the chosen item
  // --------------------------------------------------------------------------

  logic        header_matched;
  logic        data_matched;
  logic [3:0]  status_a;
  logic [3:0]  status_b;
  logic [7:0]  mask;
  logic [2:0]  shift;
  logic [63:0] kept;
  logic        only_one;
  logic        empty;
  beat_t       formed;

  assign header_matched = (entry_header_crc == CRC_RESIDUE);
  assign data_matched = (entry_data_crc == CRC_RESIDUE);

  function automatic logic [3:0] run_status(input logic unknown, input logic header_here, input logic data_here,
                                            input logic header_ok, input logic data_ok);
    if (unknown) begin
      run_status = 4'b0011;
    end else begin
      run_status[1:0] = header_here ? (header_ok ? 2'd1 : 2'd2) : 2'd0;
      run_status[3:2] = data_here ? (data_ok ? 2'd1 : 2'd2) : 2'd0;
    end
  endfunction

  assign status_a = run_status(entry_unknown_a, entry_header_check & ~entry_header_run,
                               entry_data_check & ~entry_data_run, header_matched, data_matched);
  assign status_b = run_status(entry_unknown_b, entry_header_check & entry_header_run,
                               entry_data_check & entry_data_run, header_matched, data_matched);

  always_comb begin
    mask = '0;
    shift = '0;
    for (int item = 0; item < 4; item++) begin
      if (chosen[item]) begin
        shift = start[item];
      end
    end
    if (chosen[ITEM_RAW]) begin
      mask = entry_raw;
    end
    if (chosen[ITEM_A]) begin
      mask = entry_run_a;
    end
    if (chosen[ITEM_B]) begin
      mask = entry_run_b;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_kept
    assign kept[8 * index +: 8] = entry_data[8 * index +: 8] & {8{mask[index]}};
  end

  assign only_one = ((pending & ~chosen) == 4'd0);
  assign empty = (present == 4'd0);

  always_comb begin
    formed.data = kept >> {shift, 3'b000};
    formed.keep = mask >> shift;
    formed.last = entry_last & only_one;
    formed.conn = entry_conn;
    formed.raw = chosen[ITEM_RAW];
    formed.pdu_type = '0;
    formed.pdu_offset = '0;
    formed.digest_status = '0;
    formed.tag_status = '0;
    if (chosen[ITEM_A]) begin
      formed.pdu_type = entry_type_a;
      formed.pdu_offset = entry_offset_a;
      formed.digest_status = status_a;
    end
    if (chosen[ITEM_B]) begin
      formed.pdu_type = entry_type_b;
      formed.pdu_offset = entry_offset_b;
      formed.digest_status = status_b;
    end
    if (chosen[ITEM_END]) begin
      formed.tag_status = entry_tag_status;
    end
  end

  // --------------------------------------------------------------------------
  // Item sequencing
  // --------------------------------------------------------------------------

  // A beat with nothing to send is dropped, unless it ends its segment, when
  // an empty beat closes the segment.
  logic skid_valid;
  logic room;
  logic emit;

  assign room = ~skid_valid;
  assign emit = entry_valid & room & (~empty | entry_last);
  assign entry_ready = entry_valid & (empty ? (~entry_last | room) : (room & only_one));

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
    end else if (entry_ready) begin
      sent <= '0;
    end else if (emit) begin
      sent <= sent | chosen;
    end
  end

  // --------------------------------------------------------------------------
  // Output skid buffer
  // --------------------------------------------------------------------------

  beat_t out;
  beat_t skid;
  logic  out_valid;
  logic  drain;

  assign drain = ~out_valid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (drain) begin
      out_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
    end else if (emit) begin
      skid_valid <= 1'b1;
    end
  end

  // Every output register takes the reset, so that no port is unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      out <= '0;
    end else if (drain & (skid_valid | emit)) begin
      out <= skid_valid ? skid : formed;
    end
  end

  always_ff @(posedge clk) begin
    if (~drain & emit) begin
      skid <= formed;
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out.data;
  assign m_axis_tkeep = out.keep;
  assign m_axis_tlast = out.last;
  assign m_axis_conn = out.conn;
  assign m_axis_pdu_type = out.pdu_type;
  assign m_axis_pdu_offset = out.pdu_offset;
  assign m_axis_digest_status = out.digest_status;
  assign m_axis_tag_status = out.tag_status;
  assign m_axis_raw = out.raw;

  // --------------------------------------------------------------------------
  // Segment done
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= out_valid & m_axis_tready & out.last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid & m_axis_tready & out.last) begin
      seg_done_conn <= out.conn;
    end
  end

endmodule
