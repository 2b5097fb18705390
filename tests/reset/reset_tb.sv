// ============================================================================
// reset_tb.sv
// Readies of Mullan-RXE around a reset's fall
// ============================================================================

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int EARLIEST_START = -6;
  localparam int LATEST_START   = 14;
  localparam int LEAD_CYCLES    = 16;
  localparam int RESET_CYCLES   = 10;
  localparam int ACCEPT_EDGES   = 400;
  localparam int RESPONSE_EDGES = 40;
  localparam int READY_CYCLES   = 300;
  localparam int WATCHDOG       = 200000;
  localparam int MAX_ERRORS     = 8;

  localparam logic [11:0] ID_ADDRESS  = 12'h000;
  localparam logic [11:0] IV0_ADDRESS = 12'h040;
  localparam logic [11:0] IV1_ADDRESS = 12'h044;
  localparam logic [31:0] ID_VALUE    = 32'h4D525845;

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
  // Reporting
  // ==========================================================================

  string test_name;
  real   period_ns;
  int    cycle;
  int    errors;

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // As in the top-level testbench: the master clock toggles at every clk
  // rising edge and ctl_phase follows it just after the edge.
  initial begin
    clk = 0;
    master_clock = 0;
    ctl_phase = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9697;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      master_clock = !master_clock;
      #(period_ns / 8.0);
      ctl_phase = master_clock;
      #(period_ns * 3.0 / 8.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Handshakes at each edge
  // ==========================================================================

  // The levels are taken 50 ps before each rising edge of clk. A reset pin
  // moves at least 100 ps after an edge and at most 850 ps after it, so a
  // pin seen low here is low at the edge, and a ready that falls with the pin
  // is seen low. The response is taken with its handshake, since the edge
  // that makes it can also change it.
  //
  // The control domain sees a core reset at its next ctl_clk edge, so a
  // transfer may still be taken at the first master edge after rst_n falls.
  // It is answered as at any other time.
  bit      judging;
  bit      edge_aw;
  bit      edge_w;
  bit      edge_b;
  bit      edge_ar;
  bit      edge_r;
  bit      edge_beat;
  logic [1:0]  edge_bresp;
  logic [1:0]  edge_rresp;
  logic [31:0] edge_rdata;
  realtime edge_time;
  realtime core_fall_time;
  int      beats_accepted;

  always @(negedge rst_n) core_fall_time = $realtime;

  always begin
    @(negedge clk);
    #(period_ns / 2.0 - 0.05);
    edge_beat = s_axis_tvalid && s_axis_tready;
    if (judging && !rst_n && edge_beat)
      fail("ingress beat accepted while rst_n is low");
    if (edge_beat) beats_accepted++;
    if (!master_clock) begin
      edge_time = $realtime + 0.05;
      edge_aw = s_axil_awvalid && s_axil_awready;
      edge_w = s_axil_wvalid && s_axil_wready;
      edge_ar = s_axil_arvalid && s_axil_arready;
      edge_b = s_axil_bvalid && s_axil_bready;
      edge_r = s_axil_rvalid && s_axil_rready;
      edge_bresp = s_axil_bresp;
      edge_rresp = s_axil_rresp;
      edge_rdata = s_axil_rdata;
      if (judging && !ctl_rst_n && (edge_aw || edge_w || edge_ar))
        fail($sformatf("AXI4-Lite handshake (aw %0d, w %0d, ar %0d) while ctl_rst_n is low",
                       edge_aw, edge_w, edge_ar));
      if (judging && !rst_n && edge_time - core_fall_time > 2.0 * period_ns && (edge_aw || edge_w || edge_ar))
        fail($sformatf("AXI4-Lite handshake (aw %0d, w %0d, ar %0d) while rst_n is low",
                       edge_aw, edge_w, edge_ar));
    end
  end

  // ==========================================================================
  // Ingress source
  // ==========================================================================

  // With streaming set, a beat of connection 0 is always valid, four beats a
  // segment, and the next one follows each acceptance.
  bit          streaming;
  logic [31:0] stream_seq;
  int          stream_index;

  always @(negedge clk) begin
    if (s_axis_tvalid && edge_beat) begin
      stream_index++;
      stream_seq = stream_seq + 8;
    end
    s_axis_tvalid = streaming;
    s_axis_tdata = {stream_seq, 32'(stream_index) ^ 32'h5A5A_0000};
    s_axis_tkeep = 8'hFF;
    s_axis_tlast = stream_index % 4 == 3;
    s_axis_tuser = {stream_seq - 32'(8 * (stream_index % 4)), 8'd0};
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master is never reset. It drives at the falling edge after each of
  // its rising edges and reads the handshakes that the edge made.
  task automatic master_edge();
    @(posedge master_clock);
    @(negedge clk);
  endtask

  function automatic bit pins_high();
    return rst_n && ctl_rst_n;
  endfunction

  typedef struct {
    bit          started;
    bit          address_done;
    bit          data_done;
    realtime     first_accept;
    bit          answered;
    logic [1:0]  response;
    logic [31:0] data;
  } transfer_t;

  // A write, with both channels valid from the start. The wait for the
  // response counts only edges with both pins high.
  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, output transfer_t result);
    int edges;
    result = '{default: 0};
    result.first_accept = -1.0;
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1;
    edges = 0;
    while (!(result.address_done && result.data_done) && edges < ACCEPT_EDGES) begin
      master_edge();
      edges++;
      if ((edge_aw || edge_w) && result.first_accept < 0) result.first_accept = edge_time;
      if (edge_aw) begin
        result.address_done = 1;
        s_axil_awvalid = 0;
      end
      if (edge_w) begin
        result.data_done = 1;
        s_axil_wvalid = 0;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    edges = 0;
    while (result.address_done && result.data_done && !result.answered && edges < RESPONSE_EDGES) begin
      master_edge();
      if (pins_high()) edges++;
      if (edge_b) begin
        result.answered = 1;
        result.response = edge_bresp;
      end
    end
    s_axil_bready = 0;
  endtask

  task automatic read_transfer(input logic [11:0] address, output transfer_t result);
    int edges;
    result = '{default: 0};
    result.first_accept = -1.0;
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    s_axil_rready = 1;
    edges = 0;
    while (!result.address_done && edges < ACCEPT_EDGES) begin
      master_edge();
      edges++;
      if (edge_ar) begin
        result.address_done = 1;
        result.data_done = 1;
        result.first_accept = edge_time;
        s_axil_arvalid = 0;
      end
    end
    s_axil_arvalid = 0;
    edges = 0;
    while (result.address_done && !result.answered && edges < RESPONSE_EDGES) begin
      master_edge();
      if (pins_high()) edges++;
      if (edge_r) begin
        result.answered = 1;
        result.response = edge_rresp;
        result.data = edge_rdata;
      end
    end
    s_axil_rready = 0;
  endtask

  // Plain transfers between the resets, which must succeed.
  task automatic checked_write(logic [11:0] address, logic [31:0] data);
    transfer_t result;
    write_transfer(address, data, result);
    if (!result.answered || result.response != 2'b00)
      fail($sformatf("write of %08h to %03h: accepted %0d, answered %0d, response %0d", data, address,
                     result.address_done && result.data_done, result.answered, result.response));
  endtask

  task automatic checked_read(logic [11:0] address, logic [31:0] expected);
    transfer_t result;
    read_transfer(address, result);
    if (!result.answered || result.response != 2'b00)
      fail($sformatf("read of %03h: accepted %0d, answered %0d, response %0d", address,
                     result.address_done, result.answered, result.response));
    else if (result.data != expected)
      fail($sformatf("read of %03h gave %08h, expected %08h", address, result.data, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime fall_time;
  realtime rise_time;

  task automatic pulse(bit core, int edges_before, real delay);
    repeat (edges_before) @(posedge clk);
    #(delay);
    fall_time = $realtime;
    if (core) rst_n = 0;
    else ctl_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(delay);
    rise_time = $realtime;
    if (core) rst_n = 1;
    else ctl_rst_n = 1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!s_axis_tready) begin
      @(negedge clk);
      waited++;
      if (waited == READY_CYCLES) fail($sformatf("s_axis_tready not high %0d cycles after rst_n", READY_CYCLES));
    end
    repeat (8) master_edge();
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // One reset for each start of the master's transfer, from EARLIEST_START
  // cycles before the pin's fall to LATEST_START cycles after it (after the
  // release too), with the pin moving 100 to 850 ps after a clk edge.
  int accepted_before;
  int answered_before;
  int accepted_after;

  task automatic sweep(bit core, bit write);
    transfer_t result;
    real delays [4] = '{0.10, 0.30, 0.60, 0.85};
    logic [31:0] pattern;
    logic [31:0] expected;
    string when;
    int start;
    for (start = EARLIEST_START; start <= LATEST_START; start++) begin
      pattern = 32'hC0DE_0000 | 32'(start + 100);
      if (write) checked_write(IV0_ADDRESS, ~pattern);
      checked_write(IV1_ADDRESS, pattern);
      fall_time = -1.0;
      fork
        pulse(core, LEAD_CYCLES - start, delays[(start - EARLIEST_START) % 4]);
        begin
          repeat (LEAD_CYCLES) @(negedge clk);
          if (write) write_transfer(IV0_ADDRESS, pattern, result);
          else read_transfer(IV1_ADDRESS, result);
        end
      join
      if (core) wait_ready();
      else repeat (8) master_edge();

      if (result.first_accept >= 0 && result.first_accept < fall_time) begin
        accepted_before++;
        if (result.answered) answered_before++;
        if (core && !result.answered)
          fail($sformatf("start %0d: transfer accepted before the core reset got no response", start));
        if (result.answered && result.response != 2'b00)
          fail($sformatf("start %0d: transfer accepted before the reset answered %0d", start, result.response));
        if (!write && result.answered && result.data != pattern)
          fail($sformatf("start %0d: read accepted before the reset gave %08h, expected %08h", start,
                         result.data, pattern));
      end else if (result.first_accept < 0 || !(result.address_done && result.data_done)) begin
        fail($sformatf("start %0d: transfer not accepted %0d ctl_clk cycles after it started", start, ACCEPT_EDGES));
      end else begin
        // One accepted during the reset has already failed at its edge.
        when = result.first_accept < rise_time ? "during the reset" : "after the release";
        accepted_after++;
        if (!result.answered)
          fail($sformatf("start %0d: transfer accepted %s got no response in %0d ctl_clk cycles",
                         start, when, RESPONSE_EDGES));
        else if (result.response != 2'b00)
          fail($sformatf("start %0d: transfer accepted %s answered %0d", start, when, result.response));
        else if (!write && result.data != (core ? pattern : 32'h0))
          fail($sformatf("start %0d: read accepted %s gave %08h, expected %08h", start, when,
                         result.data, core ? pattern : 32'h0));
      end

      // A transfer in progress that the reset dropped can leave the slave
      // waiting for one channel, so a second reset clears it.
      if (!result.answered || !(result.address_done && result.data_done)) begin
        pulse(0, 2, 0.30);
        repeat (8) master_edge();
      end else if (write) begin
        expected = core || result.first_accept >= rise_time ? pattern : 32'h0;
        checked_read(IV0_ADDRESS, expected);
      end
      checked_read(ID_ADDRESS, ID_VALUE);
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  initial begin
    rst_n = 0;
    ctl_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    m_axis_tready = 1;
    s_axil_awvalid = 0;
    s_axil_awaddr = 0;
    s_axil_wvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = 0;
    s_axil_rready = 0;
    cycle = 0;
    errors = 0;
    judging = 0;
    streaming = 0;
    stream_seq = 32'h1000_0000;
    stream_index = 0;
    beats_accepted = 0;
    accepted_before = 0;
    answered_before = 0;
    accepted_after = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end

    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    ctl_rst_n = 1;
    wait_ready();
    judging = 1;

    case (test_name)
      "write": sweep(0, 1);
      "read": sweep(0, 0);
      "ingress": begin
        streaming = 1;
        sweep(1, 0);
        streaming = 0;
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("INFO transfers accepted before the fall: %0d, %0d of them answered; later: %0d",
             accepted_before, answered_before, accepted_after);
    if (test_name == "ingress") $display("INFO ingress beats accepted: %0d", beats_accepted);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
