// ============================================================================
// scan_flush_tb.sv
// Shift flush through every scan chain of the netlist
// ============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;

  logic         clk = 0;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  // Functional inputs rest at 0 and the resets stay released, because shift
  // mode passes neither through the chains.
  mullan_rxe dut (
    .clk                  (clk),
    .ctl_phase            (1'b0),
    .rst_n                (1'b1),
    .ctl_rst_n            (1'b1),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_tvalid        (1'b0),
    .s_axis_tready        (),
    .s_axis_tdata         (64'd0),
    .s_axis_tkeep         (8'd0),
    .s_axis_tlast         (1'b0),
    .s_axis_tuser         (40'd0),
    .m_axis_tvalid        (),
    .m_axis_tready        (1'b0),
    .m_axis_tdata         (),
    .m_axis_tkeep         (),
    .m_axis_tlast         (),
    .m_axis_conn          (),
    .m_axis_pdu_type      (),
    .m_axis_pdu_offset    (),
    .m_axis_digest_status (),
    .m_axis_tag_status    (),
    .m_axis_raw           (),
    .s_axil_awvalid       (1'b0),
    .s_axil_awready       (),
    .s_axil_awaddr        (12'd0),
    .s_axil_wvalid        (1'b0),
    .s_axil_wready        (),
    .s_axil_wdata         (32'd0),
    .s_axil_wstrb         (4'd0),
    .s_axil_bvalid        (),
    .s_axil_bready        (1'b0),
    .s_axil_bresp         (),
    .s_axil_arvalid       (1'b0),
    .s_axil_arready       (),
    .s_axil_araddr        (12'd0),
    .s_axil_rvalid        (),
    .s_axil_rready        (1'b0),
    .s_axil_rdata         (),
    .s_axil_rresp         (),
    .irq                  ()
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  localparam int MAX_PATTERN = 4096;

  logic pattern [16][MAX_PATTERN];
  int   wrong_bits [16];
  int   first_wrong_bit [16];
  int   wrong_readings [16];
  string first_wrong_flop [16];

  // Every flop of the kit's scan cell drives QN, so each stage inverts. The
  // bit shifted in at edge k is held by flop j after edge k + j - 1, and
  // its QN shows the bit inverted j times. Once every chain is full, each
  // flop is read after every edge against its place in the report.
  function automatic void check_flop(int chain, int position, int edges, logic value, string name);
    logic expected;
    expected = pattern[chain][edges - position] ^ position[0];
    if (value !== expected) begin
      if (wrong_readings[chain] == 0)
        first_wrong_flop[chain] = $sformatf("%s (position %0d, QN %b, expected %b)", name, position, value, expected);
      wrong_readings[chain]++;
    end
  endfunction

  `include "scan_chains.svh"

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int seed;
    int edges;
    int total;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    total = 2 * LONGEST + 8;
    if (total > MAX_PATTERN) begin
      $error("scan_flush: chains of %0d flops exceed the pattern store", LONGEST);
      $finish;
    end
    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = 1'($urandom_range(0, 1));
    foreach (wrong_bits[chain]) begin
      wrong_bits[chain] = 0;
      wrong_readings[chain] = 0;
      first_wrong_bit[chain] = -1;
    end

    // Outputs are judged and inputs change at the falling edge.
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    repeat (total) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTHS[chain]) begin
          if (scan_out[chain] !== (pattern[chain][edges - LENGTHS[chain]] ^ LENGTHS[chain][0])) begin
            if (wrong_bits[chain] == 0) first_wrong_bit[chain] = edges - LENGTHS[chain];
            wrong_bits[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
      if (edges >= LONGEST) check_positions(edges);
    end

    // ========================================================================
    // Results
    // ========================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong_bits[chain] == 0 && wrong_readings[chain] == 0) begin
        $display("PASS  chain %2d  length %4d  %4d bits out in order, every flop in report order",
                 chain, LENGTHS[chain], total - LENGTHS[chain] + 1);
      end else begin
        failed++;
        $display("FAIL  chain %2d  length %4d  %0d of %0d bits wrong (first bit %0d), %0d flop readings off the report order%s",
                 chain, LENGTHS[chain], wrong_bits[chain], total - LENGTHS[chain] + 1, first_wrong_bit[chain],
                 wrong_readings[chain], wrong_readings[chain] ? {", first ", first_wrong_flop[chain]} : "");
      end
    end
    if (failed == 0) begin
      $display("scan_flush PASS");
    end else begin
      $display("scan_flush FAIL (%0d of %0d chains)", failed, CHAINS);
      $error("scan_flush: %0d broken chains", failed);
    end
    $finish;
  end

endmodule
