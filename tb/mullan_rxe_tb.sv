// ============================================================================
// mullan_rxe_tb.sv
// Self-checking top-level testbench of Mullan-RXE
// ============================================================================

module mullan_rxe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int DEPTH         = 65536;
  localparam int WATCHDOG      = 600000;
  localparam int MAX_ERRORS    = 8;
  localparam int DRAIN_QUIET   = 200;
  localparam int LATENCY       = 32;
  localparam int COMMAND_BOUND = 200;

  // A reset clears its domain at this rising edge after the pin falls. No
  // port accepts a transfer while the logic behind it is in reset, so the
  // readies are already low at this edge, and what was accepted before it may
  // be lost. A level seen at a falling edge is the one that the next rising
  // edge samples, so the readies are judged from the falling edge before this
  // edge (READY_EDGE), and m_axis_tvalid and the responses from the falling
  // edge after it.
  localparam int CLEAR_EDGE    = 3;
  localparam int READY_EDGE    = CLEAR_EDGE - 1;

  localparam int OP_END           = 1;
  localparam int OP_WAIT          = 2;
  localparam int OP_RELEASE       = 3;
  localparam int OP_WAIT_BEAT     = 4;
  localparam int OP_DRAIN         = 5;
  localparam int OP_WRITE         = 6;
  localparam int OP_READ          = 7;
  localparam int OP_POLL          = 8;
  localparam int OP_RESET         = 9;
  localparam int OP_WAIT_READY    = 10;
  localparam int OP_TREADY        = 11;
  localparam int OP_MARK          = 12;
  localparam int OP_MEASURE_START = 13;
  localparam int OP_MEASURE_END   = 14;
  localparam int OP_IRQ           = 15;
  localparam int OP_POP           = 16;
  localparam int OP_REPORTS_DONE  = 17;

  localparam int FLAG_ANY_RESPONSE = 1;

  localparam int AT_ADDRESS        = 1;
  localparam int AT_WRITE_DATA     = 2;
  localparam int AT_RESPONSE       = 3;
  localparam int AT_WRITE_ACCEPTED = 4;

  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CMD_ADDRESS    = 12'h00C;
  localparam logic [11:0] CAND_INFO      = 12'h018;
  localparam logic [11:0] CAND_SEQ       = 12'h01C;
  localparam int          QUEUE_DEPTH    = 4;
  localparam int          CROWD_MARGIN   = 16;

  logic [191:0] ops      [DEPTH];
  logic [191:0] beats    [DEPTH];
  logic [191:0] expected [DEPTH];
  logic [191:0] reports  [DEPTH];

  string test_name;
  string case_folder;
  int    seed;
  bit    debug;
  real   period_ns;
  int    expected_count;
  int    beat_count;
  int    report_count;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         master_clock;
  logic         ctl_phase;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic [7:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic [39:0]  s_axis_tuser;

  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire  [7:0]   m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [7:0]   m_axis_conn;
  wire  [7:0]   m_axis_pdu_type;
  wire  [31:0]  m_axis_pdu_offset;
  wire  [3:0]   m_axis_digest_status;
  wire  [1:0]   m_axis_tag_status;
  wire          m_axis_raw;

  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          irq;

  mullan_rxe dut (
    .clk                  (clk),
    .ctl_phase            (ctl_phase),
    .rst_n                (rst_n),
    .ctl_rst_n            (ctl_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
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
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .irq                  (irq)
  );

  // ==========================================================================
  // Shared state
  // ==========================================================================

  int      cycle;
  int      master_edges;
  realtime master_rise_time;
  bit      judging;
  int      errors;

  int      driver_index;
  int      released_gate;
  int      accept_cycle [DEPTH];
  bit      accept_lossy [DEPTH];

  int      expect_index;
  int      beats_checked;
  int      epoch;

  int      resets_active;
  bit      core_ready;
  bit      core_window;
  int      core_fall_cycle;
  int      core_rise_cycle;
  int      core_fall_master;
  int      early_ready_cycle;
  bit      control_window;
  int      control_fall_master;
  int      control_rise_master;

  int      tready_mode;
  int      tready_percent;

  bit      measuring;
  int      measure_first;
  int      measure_last;
  realtime measure_first_time;
  realtime measure_last_time;
  longint  measure_bytes;

  int      trigger_beat;
  int      trigger_what;
  int      trigger_length;

  int      writes_outstanding;
  int      reads_outstanding;

  int      latency_marked;
  int      first_latency_count;
  int      first_latency_max;
  int      later_latency_count;
  int      later_latency_max;
  int      later_latency_over;

  bit      report_read [DEPTH];
  int      report_next [256];
  int      reports_popped;
  int      reports_excused;
  int      overflow_count;
  bit      overflow_open;
  int      overflow_read_cycle;
  int      crowded_pop_cycle;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors, %0d beats checked", errors, beats_checked);
      $finish;
    end
  endfunction

  function automatic string describe(logic [191:0] word);
    return $sformatf("data %016h keep %02h last %0d conn %0d type %02h offset %0d digest %0d tag %0d raw %0d (source beat %0d, epoch %0d)",
                     word[63:0], word[71:64], word[72], word[80:73], word[88:81], word[120:89],
                     word[124:121], word[126:125], word[127], word[159:128], word[175:160]);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The master clock toggles with every clk rising edge, so its rising edges
  // fall on clk rising edges. ctl_phase is set just after the edge that starts
  // its cycle. The bench drives and samples at falling edges of clk, because a
  // write made at a rising edge can reach the design's flip-flops at that same
  // edge in the simulator.
  initial begin
    clk = 0;
    master_clock = 0;
    ctl_phase = 0;
    master_rise_time = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9697;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      master_clock = !master_clock;
      if (master_clock) master_rise_time = $realtime;
      #(period_ns / 8.0);
      ctl_phase = master_clock;
      #(period_ns * 3.0 / 8.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge master_clock) master_edges <= master_edges + 1;

  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d beats checked", cycle, beats_checked);
      $finish;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_pulse(int what, int length);
    #(period_ns / 4.0);
    if (debug) $display("DEBUG reset %0d for %0d cycles at cycle %0d", what, length, cycle);
    if ((what & 1) != 0) begin
      rst_n = 0;
      epoch++;
      core_ready = 0;
      core_window = 1;
      core_fall_cycle = cycle;
      core_fall_master = master_edges;
      early_ready_cycle = -1;
    end
    if ((what & 2) != 0) begin
      ctl_rst_n = 0;
      control_window = 1;
      control_fall_master = master_edges;
    end
    #(period_ns * length);
    if ((what & 1) != 0) begin
      rst_n = 1;
      core_rise_cycle = cycle;
    end
    if ((what & 2) != 0) begin
      ctl_rst_n = 1;
      control_rise_master = master_edges;
    end
  endtask

  task automatic start_reset(int what, int length, int offset);
    resets_active++;
    fork
      begin
        repeat (offset) @(posedge clk);
        reset_pulse(what, length);
        resets_active--;
      end
    join_none
  endtask

  // Readies low while the logic behind them is in reset, and back in time.
  always @(negedge clk) begin
    if (judging && core_window) begin
      if (rst_n && s_axis_tready) begin
        core_window = 0;
        core_ready = 1;
        if (cycle - core_rise_cycle > 300)
          fail($sformatf("s_axis_tready rose %0d cycles after rst_n, more than 300", cycle - core_rise_cycle));
        if (early_ready_cycle >= 0 && early_ready_cycle < cycle - 8)
          fail("an AXI4-Lite ready was high while the core was in reset");
      end else begin
        if (cycle - core_fall_cycle >= READY_EDGE && s_axis_tready)
          fail("s_axis_tready high while the core is in reset");
        if (cycle - core_fall_cycle >= CLEAR_EDGE && m_axis_tvalid)
          fail("m_axis_tvalid high while the core is in reset");
        if (rst_n && cycle - core_rise_cycle > 300) begin
          fail("s_axis_tready not high 300 cycles after rst_n");
          core_window = 0;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (judging && !master_clock) begin
      if (core_window && master_edges - core_fall_master >= CLEAR_EDGE
          && (s_axil_awready || s_axil_wready || s_axil_arready) && early_ready_cycle < 0)
        early_ready_cycle = cycle;
      if (control_window) begin
        if (master_edges - control_fall_master >= READY_EDGE && (!ctl_rst_n || master_edges - control_rise_master < 2)) begin
          if (s_axil_awready || s_axil_wready || s_axil_arready)
            fail("AXI4-Lite ready high while the control domain is in reset");
        end
        if (master_edges - control_fall_master >= CLEAR_EDGE && (!ctl_rst_n || master_edges - control_rise_master < 2)) begin
          if (s_axil_bvalid || s_axil_rvalid)
            fail("AXI4-Lite response kept through a control reset");
        end
        if (ctl_rst_n && master_edges - control_rise_master >= 2) control_window = 0;
      end
    end
  end

  function automatic bit both_out_of_reset();
    return rst_n && ctl_rst_n && core_ready && !control_window;
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  function automatic void present(logic [191:0] word);
    s_axis_tvalid = 1;
    s_axis_tdata = word[63:0];
    s_axis_tkeep = word[71:64];
    s_axis_tlast = word[72];
    s_axis_tuser = word[112:73];
  endfunction

  // Each falling edge first books the transfer that the rising edge before it
  // made, then sets the inputs for the next rising edge.
  initial begin : ingress
    logic [191:0] word;
    int last_pace;
    int idle;
    bit transfer;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    driver_index = 0;
    released_gate = 0;
    last_pace = -100000;
    idle = -1;
    transfer = 0;
    wait (judging);
    forever begin
      @(negedge clk);
      if (transfer) begin
        word = beats[driver_index];
        accept_cycle[driver_index] = cycle;
        accept_lossy[driver_index] = cycle - core_fall_cycle >= 1 && cycle - core_fall_cycle <= READY_EDGE;
        if (debug) $display("DEBUG accept %0d at %0d: %016h", driver_index, cycle, word[63:0]);
        if (measuring) begin
          if (measure_first < 0) begin
            measure_first = cycle;
            measure_first_time = $realtime;
          end
          measure_last = cycle;
          measure_last_time = $realtime;
          measure_bytes += $countones(word[71:64]);
        end
        if (trigger_beat == driver_index) begin
          trigger_beat = -1;
          start_reset(trigger_what, trigger_length, 0);
        end
        driver_index++;
        idle = -1;
      end
      word = beats[driver_index];
      if (!s_axis_tvalid || transfer) begin
        s_axis_tvalid = 0;
        if (!word[191] && int'(word[159:144]) <= released_gate) begin
          if (idle < 0) begin
            idle = int'(word[143:128]);
            if (word[175:160] != 0 && last_pace + int'(word[175:160]) > cycle + idle)
              idle = last_pace + int'(word[175:160]) - cycle - 1;
          end
          if (idle <= 0) begin
            if (word[175:160] != 0) last_pace = cycle + 1;
            present(word);
          end else begin
            idle--;
          end
        end
      end
      transfer = s_axis_tvalid && s_axis_tready;
    end
  end

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  logic [191:0] previous_egress;
  bit           previous_stalled;
  int           previous_epoch;

  function automatic logic [191:0] egress_word();
    logic [191:0] word;
    word = '0;
    word[63:0] = m_axis_tdata;
    word[71:64] = m_axis_tkeep;
    word[72] = m_axis_tlast;
    word[80:73] = m_axis_conn;
    word[88:81] = m_axis_pdu_type;
    word[120:89] = m_axis_pdu_offset;
    word[124:121] = m_axis_digest_status;
    word[126:125] = m_axis_tag_status;
    word[127] = m_axis_raw;
    return word;
  endfunction

  // Entries of a core reset's earlier epoch may appear as a prefix until
  // rst_n rises, and are dropped then.
  function automatic void skip_lost();
    while (expect_index < expected_count && rst_n && int'(expected[expect_index][175:160]) < epoch)
      expect_index++;
  endfunction

  // An entry that the model marks as droppable may be missing only when its
  // ingress beat was accepted at one of the edges at which a reset takes effect.
  function automatic bit optional_entry(logic [191:0] entry);
    int source;
    source = int'(entry[159:128]);
    return entry[176] && int'(entry[175:160]) == epoch && source < driver_index && accept_lossy[source];
  endfunction

  function automatic bit only_optional_before(int limit);
    for (int i = expect_index; i < limit; i++)
      if (!optional_entry(expected[i])) return 0;
    return 1;
  endfunction

  // Only the beats of a segment's first ingress beat are bound. Later beats
  // share the keystream ring with the segment's earlier blocks, so their
  // latency is printed but not judged.
  function automatic void check_latency(int source, int latency);
    if (source == 0 || beats[source - 1][72]) begin
      first_latency_count++;
      if (latency > first_latency_max) first_latency_max = latency;
      if (latency > LATENCY)
        fail($sformatf("egress beat %0d left %0d cycles after the first beat of its segment, more than %0d",
                       expect_index, latency, LATENCY));
    end else begin
      later_latency_count++;
      if (latency > later_latency_max) later_latency_max = latency;
      if (latency > LATENCY) later_latency_over++;
    end
  endfunction

  function automatic void report_latency();
    if (latency_marked == 0) return;
    if (first_latency_count == 0)
      fail("latency marked in the case, but no beat of a segment's first ingress beat was seen");
    $display("INFO latency of first beats: %0d egress beats, at most %0d cycles (limit %0d)",
             first_latency_count, first_latency_max, LATENCY);
    $display("INFO latency of later beats: %0d egress beats, at most %0d cycles, %0d above %0d",
             later_latency_count, later_latency_max, later_latency_over, LATENCY);
  endfunction

  always @(negedge clk) begin
    logic [191:0] seen;
    logic [191:0] entry;
    int source;
    case (tready_mode)
      0: m_axis_tready = 1;
      1: m_axis_tready = 0;
      default: m_axis_tready = ($urandom_range(99) < tready_percent);
    endcase
    if (judging) begin
      skip_lost();
      seen = egress_word();
      if (previous_stalled && previous_epoch == epoch && rst_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before m_axis_tready");
        else if (seen[127:0] != previous_egress[127:0])
          fail("m_axis outputs changed while m_axis_tvalid waited for m_axis_tready");
      end
      previous_stalled = m_axis_tvalid && !m_axis_tready;
      previous_egress = seen;
      previous_epoch = epoch;
      if (m_axis_tvalid && m_axis_tready) begin
        if (debug) $display("DEBUG egress at %0d: %s", cycle + 1, describe(seen));
        while (expect_index < expected_count && optional_entry(expected[expect_index])
               && expected[expect_index][127:0] != seen[127:0]) begin
          if (debug) $display("DEBUG expected beat %0d lost with its reset", expect_index);
          expect_index++;
        end
        if (expect_index >= expected_count) begin
          fail($sformatf("unexpected egress beat: %s", describe(seen)));
        end else begin
          entry = expected[expect_index];
          if (entry[127:0] != seen[127:0]) begin
            fail($sformatf("egress beat %0d differs\n  expected %s\n  seen     %s",
                           expect_index, describe(entry), describe(seen)));
          end
          source = int'(entry[159:128]);
          if (entry[177]) check_latency(source, cycle + 1 - accept_cycle[source]);
          expect_index++;
          beats_checked++;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  logic [34:0] previous_read;
  logic [1:0]  previous_write;
  bit          read_waiting;
  bit          write_waiting;
  int          stall_edges;

  always @(negedge clk) begin
    if (judging && !master_clock) begin
      if (read_waiting && ctl_rst_n && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != previous_read[33:0]))
        fail("s_axil_rvalid fell or R changed before s_axil_rready");
      if (write_waiting && ctl_rst_n && (!s_axil_bvalid || s_axil_bresp != previous_write))
        fail("s_axil_bvalid fell or B changed before s_axil_bready");
      read_waiting = s_axil_rvalid && !s_axil_rready && ctl_rst_n;
      write_waiting = s_axil_bvalid && !s_axil_bready && ctl_rst_n;
      previous_read = {1'b0, s_axil_rdata, s_axil_rresp};
      previous_write = s_axil_bresp;
      if (s_axil_rvalid && reads_outstanding == 0 && ctl_rst_n)
        fail("s_axil_rvalid with no read outstanding");
      if (s_axil_bvalid && writes_outstanding == 0 && ctl_rst_n)
        fail("s_axil_bvalid with no write outstanding");
      if (((s_axil_arvalid && !s_axil_arready) || (s_axil_awvalid && !s_axil_awready)
           || (s_axil_wvalid && !s_axil_wready)) && both_out_of_reset()) begin
        stall_edges++;
        if (stall_edges == 11)
          fail("AXI4-Lite transfer not accepted within 10 ctl_clk cycles while no reset is active");
      end else begin
        stall_edges = 0;
      end
    end
  end

  // Every AXI4-Lite output changes only at a rising edge of the master's clock.
  always @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready
           or s_axil_rvalid or s_axil_rdata or s_axil_rresp or irq) begin
    if (judging && $realtime != master_rise_time)
      fail("an AXI4-Lite output changed away from a rising edge of the master clock");
  end

  // ==========================================================================
  // Command completion
  // ==========================================================================

  // Busy is seen only through STATUS reads. The last read that still shows it
  // bounds the completion from below and is judged, and the first read
  // without it bounds it from above and is only reported.

  typedef struct {
    bit valid;
    int conn;
    int written;
    bit segment_open;
    int segment_end;
    bit spoiled;
    int busy_seen;
  } command_t;

  command_t incoming;
  command_t active;

  int          command_bound;
  int          ingress_open_conn;
  bit          write_address_done;
  bit          write_data_done;
  logic [11:0] write_address;
  logic [31:0] write_data;
  int          write_done_edge;
  bit          status_read;
  int          status_read_edge;

  int          commands_judged;
  int          commands_behind_segment;
  int          direct_max;
  int          direct_busy_max;
  int          behind_max;
  int          behind_busy_max;
  int          behind_write_max;

  function automatic int command_start(command_t command);
    return command.segment_end > command.written ? command.segment_end : command.written;
  endfunction

  function automatic command_t judge_busy(command_t command);
    int late;
    string point;
    if (command.spoiled || command.segment_open || command.busy_seen < 0) return command;
    late = command.busy_seen - command_start(command);
    point = command.segment_end > 0 ? "the last beat of its segment" : "its CMD write";
    if (late > command_bound) begin
      fail($sformatf("command on connection %0d still busy %0d cycles after %s, more than %0d",
                     command.conn, late, point, command_bound));
      command.spoiled = 1;
    end
    return command;
  endfunction

  function automatic command_t complete_command(command_t command, int edge_cycle);
    int after_start;
    int busy_after_start;
    command = judge_busy(command);
    if (!command.spoiled && !command.segment_open) begin
      commands_judged++;
      after_start = edge_cycle - command_start(command);
      busy_after_start = command.busy_seen < 0 ? 0 : command.busy_seen - command_start(command);
      if (command.segment_end > 0) begin
        commands_behind_segment++;
        if (after_start > behind_max) behind_max = after_start;
        if (busy_after_start > behind_busy_max) behind_busy_max = busy_after_start;
        if (edge_cycle - command.written > behind_write_max) behind_write_max = edge_cycle - command.written;
      end else begin
        if (after_start > direct_max) direct_max = after_start;
        if (busy_after_start > direct_busy_max) direct_busy_max = busy_after_start;
      end
      if (debug) $display("DEBUG command on connection %0d busy at %0d, idle by %0d cycles after %0d (write at %0d)",
                          command.conn, busy_after_start, after_start, command_start(command), command.written);
    end
    command.valid = 0;
    return command;
  endfunction

  function automatic command_t watch_command(command_t command, bit segment_last, int edge_cycle);
    if (!command.valid) return command;
    if (!m_axis_tready || !rst_n || !ctl_rst_n || resets_active != 0) command.spoiled = 1;
    if (command.segment_open && segment_last) begin
      command.segment_open = 0;
      command.segment_end = edge_cycle;
    end
    return command;
  endfunction

  // Sampled after the falling-edge updates of the bench, for the handshakes
  // of the next rising edge.
  always begin
    bit ingress_transfer;
    bit segment_last;
    int next_edge;
    @(negedge clk);
    #(period_ns / 8.0);
    next_edge = cycle + 1;
    if (judging) begin
      ingress_transfer = s_axis_tvalid && s_axis_tready;
      segment_last = ingress_transfer && s_axis_tlast && int'(s_axis_tuser[7:0]) == ingress_open_conn;
      incoming = watch_command(incoming, segment_last && int'(s_axis_tuser[7:0]) == incoming.conn, next_edge);
      active = watch_command(active, segment_last && int'(s_axis_tuser[7:0]) == active.conn, next_edge);
      if (ingress_transfer) ingress_open_conn = s_axis_tlast ? -1 : int'(s_axis_tuser[7:0]);

      if (!ctl_rst_n) begin
        write_address_done = 0;
        write_data_done = 0;
        status_read = 0;
        incoming.valid = 0;
      end else if (!master_clock) begin
        if (s_axil_awvalid && s_axil_awready) begin
          write_address_done = 1;
          write_address = s_axil_awaddr;
          write_done_edge = next_edge;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          write_data_done = 1;
          write_data = s_axil_wdata;
          write_done_edge = next_edge;
        end
        if (write_address_done && write_data_done) begin
          if (write_address == CMD_ADDRESS && int'(write_data[3:0]) inside {[1:5]}) begin
            incoming = '{valid: 1, conn: int'(write_data[15:8]), written: write_done_edge,
                         segment_open: ingress_open_conn == int'(write_data[15:8]), segment_end: 0,
                         spoiled: 0, busy_seen: -1};
          end
          write_address_done = 0;
          write_data_done = 0;
        end
        if (s_axil_bvalid && s_axil_bready && incoming.valid) begin
          if (s_axil_bresp == 2'b00) active = incoming;
          incoming.valid = 0;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          status_read = s_axil_araddr == STATUS_ADDRESS;
          status_read_edge = next_edge;
        end
        if (s_axil_rvalid && s_axil_rready && status_read && active.valid) begin
          if (s_axil_rresp == 2'b00 && s_axil_rdata[0]) begin
            active.busy_seen = status_read_edge;
            active = judge_busy(active);
          end else if (s_axil_rresp == 2'b00) begin
            active = complete_command(active, next_edge);
          end
          status_read = 0;
        end
      end
    end
  end

  function automatic void report_commands();
    $display("INFO command completion: %0d judged against %0d cycles, %0d behind a partly accepted segment",
             commands_judged, command_bound, commands_behind_segment);
    $display("INFO   after the CMD write: busy last seen at %0d, idle seen by %0d cycles",
             direct_busy_max, direct_max);
    if (commands_behind_segment > 0)
      $display("INFO   after the segment's last beat: busy last seen at %0d, idle seen by %0d cycles (%0d after the write)",
               behind_busy_max, behind_max, behind_write_max);
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master sets its outputs at the falling edge after each of its rising
  // edges (the drive point), and samples the handshakes at the falling edge
  // before the next one (the sample point).
  realtime drive_time;

  typedef struct {
    bit          ctl_ok;
    bit          ar;
    bit          aw;
    bit          w;
    bit          b;
    bit          r;
    bit          bvalid;
    bit          rvalid;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } master_sample_t;

  task automatic to_drive_point();
    do @(negedge clk); while (!master_clock);
    drive_time = $realtime;
  endtask

  task automatic align_to_master();
    if ($realtime != drive_time || !master_clock) to_drive_point();
  endtask

  task automatic master_step(output master_sample_t sample);
    do @(negedge clk); while (master_clock);
    sample.ctl_ok = ctl_rst_n;
    sample.ar = s_axil_arvalid && s_axil_arready;
    sample.aw = s_axil_awvalid && s_axil_awready;
    sample.w = s_axil_wvalid && s_axil_wready;
    sample.b = s_axil_bvalid && s_axil_bready;
    sample.r = s_axil_rvalid && s_axil_rready;
    sample.bvalid = s_axil_bvalid;
    sample.rvalid = s_axil_rvalid;
    sample.bresp = s_axil_bresp;
    sample.rresp = s_axil_rresp;
    sample.rdata = s_axil_rdata;
    to_drive_point();
    if (!ctl_rst_n) sample.ctl_ok = 0;
  endtask

  task automatic reset_inside(int at, int event_kind, int what, int offset, int length);
    if (at == event_kind && what != 0) start_reset(what, length, offset);
  endtask

  task automatic drop_transfer();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
  endtask

  // Returns complete = 0 when a control reset dropped the transfer, so the
  // caller repeats it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input int write_delay, input int response_delay, input int reset_at,
                           input int reset_what, input int reset_offset, input int reset_length,
                           output logic [1:0] response, output bit complete);
    master_sample_t sample;
    bit address_done;
    bit data_done;
    bit data_started;
    bit response_seen;
    int countdown;
    int timeout;
    complete = 0;
    response = 0;
    align_to_master();
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    reset_inside(reset_at, AT_ADDRESS, reset_what, reset_offset, reset_length);
    data_started = write_delay == 0;
    if (data_started) begin
      s_axil_wvalid = 1;
      s_axil_wdata = data;
      s_axil_wstrb = strobes;
      reset_inside(reset_at, AT_WRITE_DATA, reset_what, reset_offset, reset_length);
    end
    countdown = write_delay;
    address_done = 0;
    data_done = 0;
    timeout = 0;
    while (!(address_done && data_done)) begin
      master_step(sample);
      if (!sample.ctl_ok) begin
        drop_transfer();
        return;
      end
      if (sample.aw) begin
        address_done = 1;
        s_axil_awvalid = 0;
      end
      if (sample.w) begin
        data_done = 1;
        s_axil_wvalid = 0;
        reset_inside(reset_at, AT_WRITE_ACCEPTED, reset_what, reset_offset, reset_length);
      end
      if (!data_started) begin
        countdown--;
        if (countdown <= 0) begin
          data_started = 1;
          s_axil_wvalid = 1;
          s_axil_wdata = data;
          s_axil_wstrb = strobes;
          reset_inside(reset_at, AT_WRITE_DATA, reset_what, reset_offset, reset_length);
        end
      end
      if (++timeout > 4000) begin
        fail($sformatf("write to %03h not accepted", address));
        drop_transfer();
        return;
      end
    end
    writes_outstanding++;
    countdown = response_delay;
    s_axil_bready = countdown == 0;
    response_seen = 0;
    timeout = 0;
    forever begin
      master_step(sample);
      if (!sample.ctl_ok) begin
        writes_outstanding--;
        drop_transfer();
        return;
      end
      if (sample.b) begin
        response = sample.bresp;
        s_axil_bready = 0;
        writes_outstanding--;
        complete = 1;
        return;
      end
      if (sample.bvalid && !response_seen) begin
        response_seen = 1;
        reset_inside(reset_at, AT_RESPONSE, reset_what, reset_offset, reset_length);
      end
      if (response_seen && countdown > 0) begin
        countdown--;
        if (countdown == 0) s_axil_bready = 1;
      end
      if (++timeout > 4000) begin
        fail($sformatf("no write response from %03h", address));
        drop_transfer();
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int response_delay, input int reset_at,
                          input int reset_what, input int reset_offset, input int reset_length,
                          output logic [31:0] data, output logic [1:0] response, output bit complete);
    master_sample_t sample;
    bit response_seen;
    int countdown;
    int timeout;
    complete = 0;
    data = 0;
    response = 0;
    align_to_master();
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    reset_inside(reset_at, AT_ADDRESS, reset_what, reset_offset, reset_length);
    timeout = 0;
    forever begin
      master_step(sample);
      if (!sample.ctl_ok) begin
        drop_transfer();
        return;
      end
      if (sample.ar) break;
      if (++timeout > 4000) begin
        fail($sformatf("read of %03h not accepted", address));
        drop_transfer();
        return;
      end
    end
    s_axil_arvalid = 0;
    reads_outstanding++;
    countdown = response_delay;
    s_axil_rready = countdown == 0;
    response_seen = 0;
    timeout = 0;
    forever begin
      master_step(sample);
      if (!sample.ctl_ok) begin
        reads_outstanding--;
        drop_transfer();
        return;
      end
      if (sample.r) begin
        data = sample.rdata;
        response = sample.rresp;
        s_axil_rready = 0;
        reads_outstanding--;
        complete = 1;
        return;
      end
      if (sample.rvalid && !response_seen) begin
        response_seen = 1;
        reset_inside(reset_at, AT_RESPONSE, reset_what, reset_offset, reset_length);
      end
      if (response_seen && countdown > 0) begin
        countdown--;
        if (countdown == 0) s_axil_rready = 1;
      end
      if (++timeout > 4000) begin
        fail($sformatf("no read response from %03h", address));
        drop_transfer();
        return;
      end
    end
  endtask

  task automatic wait_control_ready();
    while (!ctl_rst_n) @(negedge clk);
    to_drive_point();
  endtask

  // A transfer that a control reset drops is repeated, without its reset.
  task automatic checked_write(logic [191:0] op);
    logic [1:0] response;
    bit complete;
    do begin
      axi_write(op[27:16], op[79:48], op[83:80], int'(op[151:144]), int'(op[159:152]), int'(op[163:160]),
                int'(op[167:164]), int'(op[175:168]), int'(op[191:176]), response, complete);
      if (!complete) wait_control_ready();
      op[163:160] = 0;
    end while (!complete && errors == 0);
    if (complete && !op[8] && response != op[113:112])
      fail($sformatf("write of %08h to %03h answered %0d, expected %0d", op[79:48], op[27:16],
                     response, op[113:112]));
  endtask

  task automatic checked_read(logic [191:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit complete;
    do begin
      axi_read(op[27:16], int'(op[159:152]), int'(op[163:160]), int'(op[167:164]), int'(op[175:168]),
               int'(op[191:176]), data, response, complete);
      if (!complete) wait_control_ready();
      op[163:160] = 0;
    end while (!complete && errors == 0);
    if (!complete) return;
    if (!op[8] && response != op[113:112])
      fail($sformatf("read of %03h answered %0d, expected %0d", op[27:16], response, op[113:112]));
    else if (response == 0 && (data & op[111:80]) != (op[79:48] & op[111:80]))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", op[27:16], data,
                     op[79:48], op[111:80]));
  endtask

  task automatic poll_status(logic [191:0] op);
    logic [31:0] data;
    logic [1:0] response;
    bit complete;
    int polls;
    polls = 0;
    forever begin
      axi_read(STATUS_ADDRESS, 0, 0, 0, 0, 0, data, response, complete);
      if (complete && response == 0 && !data[0]) break;
      if (++polls > 3000) begin
        fail("STATUS.busy did not fall");
        return;
      end
    end
    if ((data & op[111:80]) != (op[79:48] & op[111:80]))
      fail($sformatf("STATUS %08h after the command, expected %08h under mask %08h", data, op[79:48],
                     op[111:80]));
  endtask

  // ==========================================================================
  // Candidate reports
  // ==========================================================================

  // The reports of each connection must be read in the model's order. One may
  // be missing only when it can have met a full queue after its header or tag
  // was accepted: CAND_INFO.overflow was read as 1 since then, or a head was
  // removed from a full queue. A report lost just before that write has its
  // overflow cleared by the write, so firmware never sees it.

  function automatic string describe_report(int index);
    return $sformatf("report %0d (connection %0d, reason %0d, candidate %08h, beat %0d)", index,
                     int'(reports[index][7:0]), int'(reports[index][9:8]), reports[index][63:32],
                     int'(reports[index][95:64]));
  endfunction

  function automatic bit report_due(int index);
    return int'(reports[index][95:64]) < driver_index;
  endfunction

  function automatic int reports_outstanding();
    int count;
    count = 0;
    for (int i = 0; i < report_count; i++)
      if (!report_read[i] && report_due(i)) count++;
    return count;
  endfunction

  function automatic void settle_missing(int index);
    int due_cycle;
    report_read[index] = 1;
    if (!report_due(index)) begin
      fail($sformatf("%s not read, and its beat was never accepted", describe_report(index)));
      return;
    end
    due_cycle = accept_cycle[int'(reports[index][95:64])];
    if (overflow_read_cycle >= due_cycle || crowded_pop_cycle >= due_cycle) begin
      reports_excused++;
      if (debug) $display("DEBUG %s lost to a full queue", describe_report(index));
    end else begin
      fail($sformatf("%s missing, though the queue was never full after its beat was accepted at cycle %0d",
                     describe_report(index), due_cycle));
    end
  endfunction

  function automatic void match_report(int conn, int reason, logic [31:0] candidate);
    int found;
    found = -1;
    for (int i = report_next[conn]; i < report_count; i++) begin
      if (!report_read[i] && int'(reports[i][7:0]) == conn && int'(reports[i][9:8]) == reason
          && reports[i][63:32] == candidate) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("queue gave connection %0d, reason %0d, candidate %08h, which is not a later report of that connection",
                     conn, reason, candidate));
      return;
    end
    for (int i = report_next[conn]; i < found; i++)
      if (!report_read[i] && int'(reports[i][7:0]) == conn) settle_missing(i);
    if (!report_due(found))
      fail($sformatf("%s read before its beat was accepted", describe_report(found)));
    if (debug) $display("DEBUG %s read at cycle %0d", describe_report(found), cycle);
    report_read[found] = 1;
    report_next[conn] = found + 1;
    reports_popped++;
  endfunction

  task automatic pop_reports(int limit);
    logic [31:0] info;
    logic [31:0] candidate;
    logic [1:0] response;
    bit complete;
    int popped;
    int read_cycle;
    popped = 0;
    if (report_count == 0) begin
      fail("candidate reports popped, but the case has no report list");
      return;
    end
    forever begin
      read_cycle = cycle;
      axi_read(CAND_INFO, 0, 0, 0, 0, 0, info, response, complete);
      if (!complete || response != 0) begin
        fail("read of CAND_INFO failed");
        return;
      end
      if (info[30]) begin
        overflow_read_cycle = read_cycle;
        if (!overflow_open) overflow_count++;
        overflow_open = 1;
      end
      if (!info[31] || (limit != 0 && popped >= limit)) return;
      axi_read(CAND_SEQ, 0, 0, 0, 0, 0, candidate, response, complete);
      if (!complete || response != 0) begin
        fail("read of CAND_SEQ failed");
        return;
      end
      match_report(int'(info[7:0]), int'(info[9:8]), candidate);
      axi_write(CAND_INFO, 0, 4'hF, 0, 0, 0, 0, 0, 8, response, complete);
      if (!complete || response != 0) begin
        fail("write of CAND_INFO failed");
        return;
      end
      // The write reaches the queue after its response, so a report accepted
      // up to CROWD_MARGIN cycles later may still have met the full queue.
      if (reports_outstanding() >= QUEUE_DEPTH - 1) crowded_pop_cycle = cycle + CROWD_MARGIN;
      overflow_open = 0;
      popped++;
    end
  endtask

  // Every report registered before the limit must have been read or excused.
  function automatic void settle_reports(int limit);
    for (int i = 0; i < limit && i < report_count; i++)
      if (!report_read[i]) settle_missing(i);
  endfunction

  function automatic void report_reports();
    if (report_count == 0) return;
    $display("INFO candidate reports: %0d listed, %0d read, %0d lost to a full queue, %0d overflows seen",
             report_count, reports_popped, reports_excused, overflow_count);
  endfunction

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  function automatic string mark_name(int id);
    case (id)
      1: return "workload_start";
      2: return "workload_end";
      3: return "idle_start";
      4: return "idle_end";
      5: return "quarter_start";
      6: return "quarter_end";
      default: return "mark";
    endcase
  endfunction

  task automatic finish_measure(int id, int limit);
    real value;
    if (measure_bytes == 0 || measure_first < 0) begin
      fail("no ingress beat inside the measured window");
      return;
    end
    value = real'(measure_last - measure_first + 1) * 16.0 / real'(measure_bytes);
    if (id == 1) begin
      $display("FIGURE workload_start_ns %0.3f", measure_first_time);
      $display("FIGURE workload_end_ns %0.3f", measure_last_time);
      $display("FIGURE cycles_per_block %0.3f", value);
    end else begin
      $display("FIGURE small_cycles_per_block %0.3f", value);
    end
    if (limit != 0 && value > real'(limit) / 1000.0)
      fail($sformatf("%0.3f cycles per block, above the limit of %0.3f", value, real'(limit) / 1000.0));
  endtask

  task automatic run_op(logic [191:0] op);
    int code;
    int a;
    int b;
    int c;
    int d;
    int e;
    int start_cycle;
    int quiet;
    int seen_index;
    code = int'(op[7:0]);
    a = int'(op[47:16]);
    b = int'(op[79:48]);
    c = int'(op[111:80]);
    d = int'(op[143:112]);
    e = int'(op[175:144]);
    if (debug) $display("DEBUG op %0d at cycle %0d", code, cycle);
    case (code)
      OP_WAIT: repeat (a) @(posedge clk);
      OP_RELEASE: if (a > released_gate) released_gate = a;
      OP_WAIT_BEAT: while (driver_index <= a) @(posedge clk);
      OP_DRAIN: begin
        quiet = 0;
        seen_index = expect_index;
        while (expect_index < a || driver_index < b) begin
          @(posedge clk);
          if (driver_index >= b && expect_index == seen_index && only_optional_before(a)) quiet++;
          else quiet = 0;
          seen_index = expect_index;
          // Optional entries still missing after a quiet spell are taken as lost.
          if (quiet > DRAIN_QUIET) begin
            if (debug) $display("DEBUG expected beats %0d to %0d lost with their reset", expect_index, a - 1);
            expect_index = a;
          end
        end
        repeat (c) @(posedge clk);
      end
      OP_WRITE: checked_write(op);
      OP_READ: checked_read(op);
      OP_POLL: poll_status(op);
      OP_RESET: begin
        if (c == 1) begin
          trigger_what = a;
          trigger_length = b;
          trigger_beat = d;
        end else begin
          start_reset(a, b, e);
        end
      end
      OP_WAIT_READY: begin
        start_cycle = cycle;
        while (resets_active != 0 || trigger_beat >= 0 || !both_out_of_reset()) @(negedge clk);
        repeat (4) @(posedge master_clock);
      end
      OP_TREADY: begin
        tready_mode = a;
        tready_percent = b;
      end
      OP_MARK: $display("FIGURE %s_ns %0.3f", mark_name(a), $realtime);
      OP_MEASURE_START: begin
        measure_first = -1;
        measure_bytes = 0;
        measuring = 1;
      end
      OP_MEASURE_END: begin
        measuring = 0;
        finish_measure(a, b);
      end
      OP_IRQ: begin
        repeat (4) @(posedge master_clock);
        @(negedge clk);
        if ((irq & b[0]) != (a[0] & b[0]))
          fail($sformatf("irq is %0d, expected %0d", irq, a[0]));
      end
      OP_POP: pop_reports(a);
      OP_REPORTS_DONE: settle_reports(a);
      default: fail($sformatf("unknown command code %0d", code));
    endcase
  endtask

  initial begin : sequencer
    int index;
    rst_n = 0;
    ctl_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = 0;
    s_axil_wvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = 0;
    s_axil_rready = 0;
    m_axis_tready = 1;
    cycle = 0;
    master_edges = 0;
    judging = 0;
    errors = 0;
    expect_index = 0;
    beats_checked = 0;
    epoch = 0;
    resets_active = 0;
    core_ready = 0;
    core_window = 0;
    control_window = 0;
    early_ready_cycle = -1;
    core_fall_cycle = -WATCHDOG;
    tready_mode = 0;
    tready_percent = 100;
    drive_time = -1.0;
    measuring = 0;
    measure_first = -1;
    measure_bytes = 0;
    trigger_beat = -1;
    writes_outstanding = 0;
    reads_outstanding = 0;
    first_latency_count = 0;
    first_latency_max = 0;
    later_latency_count = 0;
    later_latency_max = 0;
    later_latency_over = 0;
    previous_stalled = 0;
    read_waiting = 0;
    write_waiting = 0;
    stall_edges = 0;
    foreach (accept_lossy[i]) accept_lossy[i] = 0;
    incoming.valid = 0;
    active.valid = 0;
    ingress_open_conn = -1;
    write_address_done = 0;
    write_data_done = 0;
    status_read = 0;
    commands_judged = 0;
    commands_behind_segment = 0;
    direct_max = 0;
    direct_busy_max = 0;
    behind_max = 0;
    behind_busy_max = 0;
    behind_write_max = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    debug = $test$plusargs("debug");
    if (!$value$plusargs("command_bound=%d", command_bound)) command_bound = COMMAND_BOUND;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    foreach (ops[i]) ops[i] = '0;
    foreach (beats[i]) beats[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    foreach (reports[i]) reports[i] = '0;
    foreach (report_read[i]) report_read[i] = 0;
    foreach (report_next[i]) report_next[i] = 0;
    reports_popped = 0;
    reports_excused = 0;
    overflow_count = 0;
    overflow_open = 0;
    overflow_read_cycle = -1;
    crowded_pop_cycle = -1;
    $readmemh({case_folder, "/", test_name, ".ops.hex"}, ops);
    $readmemh({case_folder, "/", test_name, ".beats.hex"}, beats);
    $readmemh({case_folder, "/", test_name, ".expect.hex"}, expected);
    expected_count = 0;
    while (expected_count < DEPTH && expected[expected_count][191] !== 1'b1) expected_count++;
    latency_marked = 0;
    for (int i = 0; i < expected_count; i++) latency_marked += int'(expected[i][177]);
    beat_count = 0;
    while (beat_count < DEPTH && beats[beat_count][191] !== 1'b1) beat_count++;
    // Only cases that pop the queue themselves carry a report list.
    report_count = 0;
    foreach (ops[i]) if (int'(ops[i][7:0]) == OP_POP) report_count = -1;
    if (report_count < 0) begin
      $readmemh({case_folder, "/", test_name, ".reports.hex"}, reports);
      report_count = 0;
      while (report_count < DEPTH && reports[report_count][191] !== 1'b1) report_count++;
      if (report_count == DEPTH) begin
        $display("BENCH FAIL report list of '%s' missing or unreadable", test_name);
        $finish;
      end
    end
    if (expected_count == DEPTH || beat_count == DEPTH) begin
      $display("BENCH FAIL case files of '%s' missing or unreadable", test_name);
      $finish;
    end

    // Both resets from the start state, so nothing is judged before they act.
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    ctl_rst_n = 1;
    core_rise_cycle = cycle;
    while (!s_axis_tready) begin
      @(negedge clk);
      if (cycle - core_rise_cycle > 300) begin
        $display("BENCH FAIL s_axis_tready not high 300 cycles after the first reset");
        $finish;
      end
    end
    core_ready = 1;
    repeat (12) @(posedge master_clock);
    judging = 1;

    index = 0;
    while (int'(ops[index][7:0]) != OP_END) begin
      run_op(ops[index]);
      index++;
    end
    repeat (8) @(posedge clk);
    if (only_optional_before(expected_count)) expect_index = expected_count;
    if (expect_index != expected_count)
      fail($sformatf("%0d of %0d expected egress beats seen", expect_index, expected_count));
    if (driver_index != beat_count)
      fail($sformatf("%0d of %0d ingress beats accepted", driver_index, beat_count));
    report_latency();
    report_commands();
    report_reports();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH %0d beats checked in %0d cycles, %0d commands", beats_checked, cycle, index);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors, %0d beats checked", errors, beats_checked);
    end
    $finish;
  end

endmodule
