// ============================================================================
// xprop_tb.sv
// Control outputs known after reset, in four states
// ============================================================================

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS    = 0.9697;
  localparam int  RESET_CYCLES = 8;
  localparam int  WATCH_CYCLES = 4000;
  localparam int  READY_LIMIT  = 300;
  localparam int  READ_LIMIT   = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 0;
  logic         ctl_phase = 0;
  logic         rst_n = 0;
  logic         ctl_rst_n = 0;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_conn;
  logic [7:0]   m_axis_pdu_type;
  logic [31:0]  m_axis_pdu_offset;
  logic [3:0]   m_axis_digest_status;
  logic [1:0]   m_axis_tag_status;
  logic         m_axis_raw;
  logic         s_axil_arvalid = 0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rready = 0;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [15:0]  scan_out;

  // Every other input rests at 0, with the egress always ready.
  mullan_rxe dut (
    .clk                  (clk),
    .ctl_phase            (ctl_phase),
    .rst_n                (rst_n),
    .ctl_rst_n            (ctl_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (16'd0),
    .scan_out             (scan_out),
    .s_axis_tvalid        (1'b0),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (64'd0),
    .s_axis_tkeep         (8'd0),
    .s_axis_tlast         (1'b0),
    .s_axis_tuser         (40'd0),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (1'b1),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tkeep         (m_axis_tkeep),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_conn          (m_axis_conn),
    .m_axis_pdu_type      (m_axis_pdu_type),
    .m_axis_pdu_offset    (m_axis_pdu_offset),
    .m_axis_digest_status (m_axis_digest_status),
    .m_axis_tag_status    (m_axis_tag_status),
    .m_axis_raw           (m_axis_raw),
    .s_axil_awvalid       (1'b0),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (12'd0),
    .s_axil_wvalid        (1'b0),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (32'd0),
    .s_axil_wstrb         (4'd0),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (1'b1),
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
  // Clocks
  // ==========================================================================

  // The master clock of the AXI4-Lite port rises with every second rising
  // edge of clk. ctl_phase is high in the clk cycles that start at those
  // edges, and changes a little after the edge.
  logic master_clock = 0;
  int   cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      master_clock = ~master_clock;
      cycle++;
      #(PERIOD_NS / 8.0);
      ctl_phase = master_clock;
      #(PERIOD_NS * 3.0 / 8.0);
      clk = 0;
    end
  end

  // ==========================================================================
  // Watch
  // ==========================================================================

  localparam int OUTPUTS = 9;

  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                             "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "irq"};
  logic watching = 0;
  int   unknown_cycles [OUTPUTS];
  int   first_unknown [OUTPUTS];
  int   watched = 0;

  function automatic string padded(string name);
    string text = name;
    while (text.len() < 15) text = {text, " "};
    return text;
  endfunction

  function automatic logic [OUTPUTS-1:0] controls();
    return {s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
            s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};
  endfunction

  // Outputs are read just before each rising edge of clk.
  always @(negedge clk) begin
    if (watching) begin
      logic [OUTPUTS-1:0] values;
      #(PERIOD_NS * 0.375);
      values = controls();
      watched++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[OUTPUTS - 1 - index])) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  int reads_done = 0;
  int read_errors = 0;

  // The bench drives the port just after a rising edge of the master clock
  // and samples at the next one, as a master on that clock would.
  task automatic master_edge();
    do @(posedge clk); while (!master_clock);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [1:0] response);
    int waited;
    master_edge();
    #(PERIOD_NS / 10.0);
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    s_axil_rready = 1;
    waited = 0;
    do begin
      master_edge();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < READ_LIMIT);
    #(PERIOD_NS / 10.0);
    s_axil_arvalid = 0;
    while (s_axil_rvalid !== 1'b1 && waited < READ_LIMIT) begin
      master_edge();
      waited++;
    end
    #(PERIOD_NS / 10.0);
    s_axil_rready = 0;
    if (waited >= READ_LIMIT) begin
      $display("FAIL  read of 0x%03h not answered within %0d control cycles", address, READ_LIMIT);
      read_errors++;
    end else if (s_axil_rresp !== response) begin
      $display("FAIL  read of 0x%03h answered %b, expected %b", address, s_axil_rresp, response);
      read_errors++;
    end
    reads_done++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int ready_cycle;
    int failed;

    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // Both resets are low from the start for their minimum length, and are
    // released just after the eighth rising edge of clk. The SRAM models'
    // assertions wait for the release, because their inputs are unknown
    // until the reset synchronisers have filled.
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 10.0);
    rst_n = 1;
    ctl_rst_n = 1;
    $asserton(0, dut);
    watching = 1;

    ready_cycle = cycle;
    while (s_axis_tready !== 1'b1 && cycle - ready_cycle <= READY_LIMIT) @(posedge clk);
    if (s_axis_tready !== 1'b1) begin
      $display("FAIL  s_axis_tready not high %0d cycles after the resets", READY_LIMIT);
      read_errors++;
    end

    // ID, CONFIG, STATUS, IRQ_STATUS, IRQ_ENABLE, CAND_INFO, CAND_SEQ and
    // RD_STATE, then an address outside the map
    read_register(12'h000, 2'd0);
    read_register(12'h004, 2'd0);
    read_register(12'h008, 2'd0);
    read_register(12'h010, 2'd0);
    read_register(12'h014, 2'd0);
    read_register(12'h018, 2'd0);
    read_register(12'h01C, 2'd0);
    read_register(12'h060, 2'd0);
    read_register(12'h0F0, 2'd2);

    while (watched < WATCH_CYCLES) @(posedge clk);
    watching = 0;

    // ========================================================================
    // Results
    // ========================================================================

    failed = read_errors;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS  %s known in all %0d cycles", padded(names[index]), watched);
      end else begin
        failed++;
        $display("FAIL  %s unknown in %0d of %0d cycles, first at cycle %0d",
                 padded(names[index]), unknown_cycles[index], watched, first_unknown[index]);
      end
    end
    $display("note  %0d register reads, resets released at cycle %0d", reads_done, ready_cycle);
    if (failed == 0) begin
      $display("xprop PASS");
    end else begin
      $display("xprop FAIL");
      $error("xprop: %0d failures", failed);
    end
    $finish;
  end

endmodule
