// ============================================================================
// mrx_axil.sv
// AXI4-Lite slave and control register file
// ============================================================================

module mrx_axil #(
  parameter int ROUND_UNITS = 3,
  parameter int FOLDS = 3
) (
  input  logic         ctl_clk,
  input  logic         ctl_rst,
  input  logic         test_mode,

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
  output logic         irq,

  output logic         command_load,
  output logic [3:0]   command_opcode,
  output logic [7:0]   command_conn,
  output logic [127:0] key,
  output logic [127:0] subkey,
  output logic [95:0]  iv,
  output logic [63:0]  rseq,
  output logic [31:0]  tcp_seq,
  output logic [31:0]  pdu_seq,
  output logic         queue_pop_load,

  input  logic         busy,
  input  logic         finish,
  input  logic         result_error,
  input  logic         result_aborted,
  input  logic         result_read,
  input  logic [4:0]   result_state,
  input  logic [31:0]  result_tcp_seq,
  input  logic [31:0]  result_cand_seq,
  input  logic [63:0]  result_rseq,
  input  logic         core_in_reset,
  input  logic         queue_valid,
  input  logic [7:0]   queue_conn,
  input  logic [1:0]   queue_reason,
  input  logic [31:0]  queue_seq,
  input  logic         queue_overflow
);

  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam logic [31:0] BLOCK_ID = 32'h4D52_5845;
  localparam logic [3:0]  OPCODE_FIRST = 4'd1;
  localparam logic [3:0]  OPCODE_LAST = 4'd5;

  // word addresses (byte address divided by four)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CMD = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_CAND_INFO = 10'h006;
  localparam logic [9:0] WORD_CAND_SEQ = 10'h007;
  localparam logic [9:0] WORD_KEY0 = 10'h008;
  localparam logic [9:0] WORD_SUBKEY0 = 10'h00C;
  localparam logic [9:0] WORD_IV0 = 10'h010;
  localparam logic [9:0] WORD_RSEQ_LO = 10'h014;
  localparam logic [9:0] WORD_RSEQ_HI = 10'h015;
  localparam logic [9:0] WORD_TCP_SEQ = 10'h016;
  localparam logic [9:0] WORD_PDU_SEQ = 10'h017;
  localparam logic [9:0] WORD_RD_STATE = 10'h018;
  localparam logic [9:0] WORD_RD_TCP_SEQ = 10'h019;
  localparam logic [9:0] WORD_RD_RSEQ_LO = 10'h01A;
  localparam logic [9:0] WORD_RD_RSEQ_HI = 10'h01B;
  localparam logic [9:0] WORD_RD_CAND_SEQ = 10'h01C;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  // AW and W are taken together. The readies rise for one cycle once both
  // valids have been seen, so every port input meets a register or a single
  // gate before one. They stay low while either domain is in reset.
  //
  // The readies alone are cleared asynchronously by ctl_rst, which rises as
  // ctl_rst_n falls, so no transfer is taken at the edge that clears the
  // domain. A ready that is high then falls between ctl_clk edges. The core
  // reset reaches them only through accept_enable at a ctl_clk edge, since
  // an access that it catches is still answered.
  logic        accept_enable;
  logic        write_ready;
  logic        write_take;
  logic        write_pending;
  logic [9:0]  write_word;
  logic        write_aligned;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bvalid;
  logic [1:0]  bresp;

  assign accept_enable = ~ctl_rst & ~core_in_reset;
  assign write_take = write_ready & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_pending & ~bvalid & accept_enable & s_axil_awvalid & s_axil_wvalid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_take;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_take) begin
      write_word <= s_axil_awaddr[11:2];
      write_aligned <= (s_axil_awaddr[1:0] == 2'd0);
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  logic        read_ready;
  logic        read_take;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        read_aligned;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  assign read_take = read_ready & s_axil_arvalid;

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= ~read_ready & ~read_pending & ~rvalid & accept_enable & s_axil_arvalid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_take;
    end
  end

  // The read address and the read data change only with read_ready or
  // read_pending high, or in reset, so their clock is gated on those. The
  // write operands stay on ctl_clk, because a later launch would make the
  // enables of the operand registers late.
  logic read_clk;

  mrx_clock_gate u_read_gate (
    .clk         (ctl_clk),
    .enable      (ctl_rst | read_ready | read_pending),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_take) begin
      read_word <= s_axil_araddr[11:2];
      read_aligned <= (s_axil_araddr[1:0] == 2'd0);
    end
  end

  assign s_axil_arready = read_ready;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // Only the exact listed byte addresses are decoded, so an address that is
  // not a multiple of four is unlisted and answered with SLVERR.
  function automatic logic word_listed(input logic [9:0] word, input logic aligned);
    word_listed = aligned & (word <= WORD_RD_CAND_SEQ) & (word != 10'h013);
  endfunction

  logic write_listed;
  logic write_cmd;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_cand_info;
  logic write_key;
  logic write_subkey;
  logic write_iv;
  logic write_rseq_lo;
  logic write_rseq_hi;
  logic write_tcp_seq;
  logic write_pdu_seq;
  logic cmd_refused;
  logic opcode_known;

  logic write_accepted;

  assign write_listed = word_listed(write_word, write_aligned);
  assign write_accepted = write_pending & write_aligned;
  assign write_cmd = write_accepted & (write_word == WORD_CMD);
  assign write_irq_status = write_accepted & (write_word == WORD_IRQ_STATUS);
  assign write_irq_enable = write_accepted & (write_word == WORD_IRQ_ENABLE);
  assign write_cand_info = write_accepted & (write_word == WORD_CAND_INFO);
  assign write_key = write_accepted & (write_word[9:2] == WORD_KEY0[9:2]);
  assign write_subkey = write_accepted & (write_word[9:2] == WORD_SUBKEY0[9:2]);
  assign write_iv = write_accepted & (write_word[9:2] == WORD_IV0[9:2]) & (write_word[1:0] != 2'd3);
  assign write_rseq_lo = write_accepted & (write_word == WORD_RSEQ_LO);
  assign write_rseq_hi = write_accepted & (write_word == WORD_RSEQ_HI);
  assign write_tcp_seq = write_accepted & (write_word == WORD_TCP_SEQ);
  assign write_pdu_seq = write_accepted & (write_word == WORD_PDU_SEQ);

  // A CMD write while busy is refused and changes nothing.
  assign cmd_refused = write_cmd & busy;
  assign opcode_known = (write_data[3:0] >= OPCODE_FIRST) & (write_data[3:0] <= OPCODE_LAST);
  assign command_load = write_cmd & ~busy & opcode_known & ~ctl_rst;
  assign command_opcode = write_data[3:0];
  assign command_conn = write_data[15:8];
  assign queue_pop_load = write_cand_info & ~ctl_rst;

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      bvalid <= 1'b0;
      bresp <= OKAY;
    end else if (write_pending) begin
      bvalid <= 1'b1;
      bresp <= (write_listed & ~cmd_refused) ? OKAY : SLVERR;
    end else if (s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  assign s_axil_bvalid = bvalid;
  assign s_axil_bresp = bresp;

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // bytes of one word, honouring the strobes
  function automatic logic [31:0] merge_word(input logic [31:0] old_word, input logic [31:0] new_word,
                                             input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_word[8*lane +: 8] = strobe[lane] ? new_word[8*lane +: 8] : old_word[8*lane +: 8];
    end
  endfunction

  for (genvar index = 0; index < 4; index++) begin : g_key_words
    localparam int High = 127 - 32 * index;

    always_ff @(posedge ctl_clk) begin
      if (ctl_rst) begin
        key[High -: 32] <= '0;
      end else if (write_key & (write_word[1:0] == index)) begin
        key[High -: 32] <= merge_word(key[High -: 32], write_data, write_strobe);
      end
    end

    always_ff @(posedge ctl_clk) begin
      if (ctl_rst) begin
        subkey[High -: 32] <= '0;
      end else if (write_subkey & (write_word[1:0] == index)) begin
        subkey[High -: 32] <= merge_word(subkey[High -: 32], write_data, write_strobe);
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_iv_words
    localparam int High = 95 - 32 * index;

    always_ff @(posedge ctl_clk) begin
      if (ctl_rst) begin
        iv[High -: 32] <= '0;
      end else if (write_iv & (write_word[1:0] == index)) begin
        iv[High -: 32] <= merge_word(iv[High -: 32], write_data, write_strobe);
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      rseq[31:0] <= '0;
    end else if (write_rseq_lo) begin
      rseq[31:0] <= merge_word(rseq[31:0], write_data, write_strobe);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      rseq[63:32] <= '0;
    end else if (write_rseq_hi) begin
      rseq[63:32] <= merge_word(rseq[63:32], write_data, write_strobe);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      tcp_seq <= '0;
    end else if (write_tcp_seq) begin
      tcp_seq <= merge_word(tcp_seq, write_data, write_strobe);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      pdu_seq <= '0;
    end else if (write_pdu_seq) begin
      pdu_seq <= merge_word(pdu_seq, write_data, write_strobe);
    end
  end

  // --------------------------------------------------------------------------
  // Status and interrupt
  // --------------------------------------------------------------------------

  // An opcode outside 1 to 5 never reaches the core. It completes at once
  // with STATUS.error and sets IRQ_STATUS.done like any other command.
  logic       status_error;
  logic       status_aborted;
  logic       irq_done;
  logic [1:0] irq_enable;
  logic       cmd_rejected;
  logic       clear_done;

  assign cmd_rejected = write_cmd & ~busy & ~opcode_known;
  assign clear_done = write_irq_status & write_strobe[0] & write_data[1];

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      status_error <= 1'b0;
      status_aborted <= 1'b0;
    end else if (finish) begin
      status_error <= result_error;
      status_aborted <= result_aborted;
    end else if (write_cmd & ~busy) begin
      status_error <= ~opcode_known;
      status_aborted <= 1'b0;
    end
  end

  // a completion wins over a clear in the same cycle
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq_done <= 1'b0;
    end else if (finish | cmd_rejected) begin
      irq_done <= 1'b1;
    end else if (clear_done) begin
      irq_done <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq_enable <= 2'b00;
    end else if (write_irq_enable & write_strobe[0]) begin
      irq_enable <= write_data[1:0];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= (queue_valid & irq_enable[0]) | (irq_done & irq_enable[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Read-back of connection state
  // --------------------------------------------------------------------------

  logic        load_read_back;
  logic [4:0]  read_state;
  logic [31:0] read_tcp_seq;
  logic [63:0] read_rseq;
  logic [31:0] read_cand_seq;

  assign load_read_back = finish & result_read & ~result_error & ~result_aborted;

  // A result can only finish while busy is high.
  logic result_clk;

  mrx_clock_gate u_result_gate (
    .clk         (ctl_clk),
    .enable      (ctl_rst | busy),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (ctl_rst) begin
      read_state <= '0;
      read_tcp_seq <= '0;
      read_rseq <= '0;
      read_cand_seq <= '0;
    end else if (load_read_back) begin
      read_state <= result_state;
      read_tcp_seq <= result_tcp_seq;
      read_rseq <= result_rseq;
      read_cand_seq <= result_cand_seq;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] queue_info;
  logic [7:0]  config_value;

  assign config_value = {4'(FOLDS), 4'(ROUND_UNITS)};
  assign queue_info = {queue_valid, queue_overflow, 20'd0, queue_reason & {2{queue_valid}},
                       queue_conn & {8{queue_valid}}};

  always_comb begin
    case (read_word)
      WORD_ID:          read_value = BLOCK_ID;
      WORD_CONFIG:      read_value = {24'd0, config_value};
      WORD_STATUS:      read_value = {28'd0, core_in_reset, status_aborted, status_error, busy};
      WORD_IRQ_STATUS:  read_value = {30'd0, irq_done, queue_valid};
      WORD_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
      WORD_CAND_INFO:   read_value = queue_info;
      WORD_CAND_SEQ:    read_value = queue_seq & {32{queue_valid}};
      WORD_IV0:         read_value = iv[95:64];
      WORD_IV0 + 10'd1: read_value = iv[63:32];
      WORD_IV0 + 10'd2: read_value = iv[31:0];
      WORD_RSEQ_LO:     read_value = rseq[31:0];
      WORD_RSEQ_HI:     read_value = rseq[63:32];
      WORD_TCP_SEQ:     read_value = tcp_seq;
      WORD_PDU_SEQ:     read_value = pdu_seq;
      WORD_RD_STATE:    read_value = {27'd0, read_state};
      WORD_RD_TCP_SEQ:  read_value = read_tcp_seq;
      WORD_RD_RSEQ_LO:  read_value = read_rseq[31:0];
      WORD_RD_RSEQ_HI:  read_value = read_rseq[63:32];
      WORD_RD_CAND_SEQ: read_value = read_cand_seq;
      default:          read_value = 32'd0;
    endcase
  end

  // A response already pending is kept through a core reset. The valid
  // stays on ctl_clk, because it falls with s_axil_rready.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      rvalid <= 1'b0;
    end else if (read_pending) begin
      rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (ctl_rst) begin
      rdata <= '0;
      rresp <= OKAY;
    end else if (read_pending) begin
      rdata <= read_value & {32{read_aligned}};
      rresp <= word_listed(read_word, read_aligned) ? OKAY : SLVERR;
    end
  end

  assign s_axil_rvalid = rvalid;
  assign s_axil_rdata = rdata;
  assign s_axil_rresp = rresp;

endmodule
