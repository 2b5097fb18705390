// ============================================================================
// mrx_ctl_bridge.sv
// Command transfer between ctl_clk and clk
// ============================================================================

// ctl_clk is clk with every other edge removed, so every path between the two
// domains is timed over one clk period and no synchroniser is needed. Only
// the counting of events differs: a ctl_clk register is seen by two clk
// edges, and a one-cycle clk pulse may fall between two ctl_clk edges. Both
// directions therefore carry levels. A request is the rising edge of a
// one-ctl-cycle level, and the control side learns of completion from the
// falling edge of the core's busy level, with the result held in core-side
// registers until the next command.

module mrx_ctl_bridge (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         ctl_clk,
  input  logic         ctl_rst,

  // control side, ctl_clk
  input  logic         command_load,
  input  logic [3:0]   command_opcode,
  input  logic [7:0]   command_conn,
  input  logic [127:0] key,
  input  logic [127:0] subkey,
  input  logic [95:0]  iv,
  input  logic [63:0]  rseq,
  input  logic [31:0]  tcp_seq,
  input  logic [31:0]  pdu_seq,
  input  logic         queue_pop_load,
  output logic         busy,
  output logic         finish,
  output logic         result_error,
  output logic         result_aborted,
  output logic         result_read,
  output logic [4:0]   result_state,
  output logic [31:0]  result_tcp_seq,
  output logic [31:0]  result_cand_seq,
  output logic [63:0]  result_rseq,
  output logic         core_in_reset,
  output logic         queue_valid,
  output logic [7:0]   queue_conn,
  output logic [1:0]   queue_reason,
  output logic [31:0]  queue_seq,
  output logic         queue_overflow,

  // core side, clk
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [3:0]   cmd_opcode,
  output logic [7:0]   cmd_conn,
  output logic [127:0] cmd_key,
  output logic [127:0] cmd_subkey,
  output logic [95:0]  cmd_iv,
  output logic [63:0]  cmd_rseq,
  output logic [31:0]  cmd_tcp_seq,
  output logic [31:0]  cmd_pdu_seq,
  input  logic         cmd_done,
  input  logic         cmd_error,
  input  logic [4:0]   rd_state,
  input  logic [31:0]  rd_tcp_seq,
  input  logic [31:0]  rd_cand_seq,
  input  logic [63:0]  rd_rseq,
  input  logic         cand_valid,
  input  logic [7:0]   cand_conn,
  input  logic [1:0]   cand_reason,
  input  logic [31:0]  cand_seq,
  input  logic         cand_overflow,
  output logic         cand_pop,
  input  logic         core_reset
);

  localparam logic [3:0] OPCODE_READ = 4'd5;

  // --------------------------------------------------------------------------
  // Command operands, ctl_clk
  // --------------------------------------------------------------------------

  // The operands are copied at the CMD write, so that firmware may load the
  // data registers for the next command while this one waits in the core.
  always_ff @(posedge ctl_clk) begin
    if (command_load) begin
      cmd_opcode <= command_opcode;
      cmd_conn <= command_conn;
      cmd_key <= key;
      cmd_subkey <= subkey;
      cmd_iv <= iv;
      cmd_rseq <= rseq;
      cmd_tcp_seq <= tcp_seq;
      cmd_pdu_seq <= pdu_seq;
    end
  end

  // --------------------------------------------------------------------------
  // Requests, ctl_clk
  // --------------------------------------------------------------------------

  // Each request is high for exactly one ctl_clk cycle, because a reset can
  // only act at a ctl_clk edge.
  logic command_request;
  logic pop_request;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      command_request <= 1'b0;
      pop_request <= 1'b0;
    end else begin
      command_request <= command_load;
      pop_request <= queue_pop_load;
    end
  end

  // --------------------------------------------------------------------------
  // Request edges, clk
  // --------------------------------------------------------------------------

  // The copies take no reset, so that a request launched across a core reset
  // is still seen once and aborted rather than lost.
  logic command_request_seen;
  logic pop_request_seen;
  logic command_start;

  always_ff @(posedge clk) begin
    command_request_seen <= command_request;
    pop_request_seen <= pop_request;
  end

  assign command_start = command_request & ~command_request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_pop <= 1'b0;
    end else begin
      cand_pop <= pop_request & ~pop_request_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Command execution, clk
  // --------------------------------------------------------------------------

  logic abort;
  logic executing;
  logic complete;
  logic abandon;
  logic busy_core;

  // The core raises cmd_done no earlier than the cycle after it accepted the
  // command, so executing is already set then. Leaving cmd_ready out keeps
  // the in-flight table of the core off the enables of the results.
  assign abort = rst | core_reset;
  assign complete = ~abort & cmd_done & executing;
  assign abandon = abort & (command_start | cmd_valid | executing);
  assign busy_core = cmd_valid | executing;

  always_ff @(posedge clk) begin
    if (abort) begin
      cmd_valid <= 1'b0;
      executing <= 1'b0;
    end else begin
      if (command_start) begin
        cmd_valid <= 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (cmd_valid & cmd_ready & ~cmd_done) begin
        executing <= 1'b1;
      end else if (cmd_done) begin
        executing <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results, clk
  // --------------------------------------------------------------------------

  // Held from completion until the next command completes, which cannot
  // happen before the control side has seen this one finish.
  always_ff @(posedge clk) begin
    if (complete | abandon) begin
      result_error <= complete & cmd_error;
      result_aborted <= abandon;
      result_read <= complete & (cmd_opcode == OPCODE_READ);
    end
  end

  // Synthesis infers no clock gate from the enable of the READ results, so
  // their clock is gated explicitly at the end of every command.
  logic result_clk;

  mrx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (executing & cmd_done),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (complete & (cmd_opcode == OPCODE_READ)) begin
      result_state <= rd_state;
      result_tcp_seq <= rd_tcp_seq;
      result_cand_seq <= rd_cand_seq;
      result_rseq <= rd_rseq;
    end
  end

  // --------------------------------------------------------------------------
  // Busy and finish, ctl_clk
  // --------------------------------------------------------------------------

  // busy follows the core's level and is set at once by the CMD write, so it
  // covers the clk cycle before the core sees the request. It takes no
  // control reset: a command already passed to the core keeps STATUS.busy
  // until it completes. The core raises busy_core one clk cycle after the
  // request and drops it no earlier than one cycle later, so busy is never
  // cleared before the command has been seen.
  always_ff @(posedge ctl_clk) begin
    busy <= command_load | busy_core;
  end

  assign finish = busy & ~busy_core;

  // --------------------------------------------------------------------------
  // Views of the core for the register file
  // --------------------------------------------------------------------------

  assign core_in_reset = abort;
  assign queue_valid = cand_valid;
  assign queue_conn = cand_conn;
  assign queue_reason = cand_reason;
  assign queue_seq = cand_seq;
  assign queue_overflow = cand_overflow;

endmodule
