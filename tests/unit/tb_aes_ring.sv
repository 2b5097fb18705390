// ============================================================================
// tb_aes_ring.sv
// Keystream ring bench, seen to fail with +flip_expected
// ============================================================================

// Published vectors come first:
//   FIPS-197 "Advanced Encryption Standard (AES)", Appendix C.1 and Appendix B
//   "The Galois/Counter Mode of Operation (GCM)", Appendix B, test cases 2
//   and 3 (H = E(K, 0) and E(K, Y0))
// Random keys and blocks from ref_crypto.py follow. Every response is checked
// for its block, its tag and a latency of exactly 20 cycles.

module tb_aes_ring;

  parameter int ROUND_UNITS = 3;
  parameter int RANDOM_COUNT = 400;

  localparam int TAG_WIDTH = 8;
  localparam int LATENCY = 20;
  localparam int FIXED_COUNT = 5;
  localparam int TOTAL = FIXED_COUNT + RANDOM_COUNT;
  localparam int BURST = FIXED_COUNT + RANDOM_COUNT / 2;
  localparam int WINDOW_START = 100;
  localparam int WINDOW_CYCLES = 200;

  logic                 clk;
  logic                 rst;
  logic                 req_valid;
  logic                 req_ready;
  logic [127:0]         req_key;
  logic [127:0]         req_block;
  logic [TAG_WIDTH-1:0] req_tag;
  logic                 rsp_valid;
  logic [127:0]         rsp_block;
  logic [TAG_WIDTH-1:0] rsp_tag;

  mrx_aes_ring #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_key   (req_key),
    .req_block (req_block),
    .req_tag   (req_tag),
    .rsp_valid (rsp_valid),
    .rsp_block (rsp_block),
    .rsp_tag   (rsp_tag)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [383:0] random_vectors [RANDOM_COUNT];
  logic [127:0] keys [TOTAL];
  logic [127:0] blocks [TOTAL];
  logic [127:0] expected [TOTAL];
  string        vector_file;
  bit           flip_expected;

  initial begin
    keys[0] = 128'h000102030405060708090a0b0c0d0e0f;
    blocks[0] = 128'h00112233445566778899aabbccddeeff;
    expected[0] = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
    keys[1] = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    blocks[1] = 128'h3243f6a8885a308d313198a2e0370734;
    expected[1] = 128'h3925841d02dc09fbdc118597196a0b32;
    keys[2] = 128'h0;
    blocks[2] = 128'h0;
    expected[2] = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    keys[3] = 128'h0;
    blocks[3] = 128'h00000000000000000000000000000001;
    expected[3] = 128'h58e2fccefa7e3061367f1d57a4e7455a;
    keys[4] = 128'hfeffe9928665731c6d6a8f9467308308;
    blocks[4] = 128'hcafebabefacedbaddecaf88800000001;
    expected[4] = 128'h3247184b3c4f69a44dbcd22887bbb418;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL tb_aes_ring: no +vectors file");
      $fatal(1);
    end
    $readmemh(vector_file, random_vectors);
    for (int index = 0; index < RANDOM_COUNT; index++) begin
      if ($isunknown(random_vectors[index])) begin
        $display("FAIL tb_aes_ring: vector file %s too short", vector_file);
        $fatal(1);
      end
      keys[FIXED_COUNT + index] = random_vectors[index][383:256];
      blocks[FIXED_COUNT + index] = random_vectors[index][255:128];
      expected[FIXED_COUNT + index] = random_vectors[index][127:0];
    end

    flip_expected = $test$plusargs("flip_expected");
    if (flip_expected) begin
      expected[0][0] = ~expected[0][0];
    end
  end

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int cycle;

  // released just after an edge to keep clear of the sampling processes
  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Driver: back to back, then with random gaps
  // --------------------------------------------------------------------------

  int next_index;
  int accept_cycle [TOTAL];
  int window_accepts;

  assign req_key = keys[next_index < TOTAL ? next_index : 0];
  assign req_block = blocks[next_index < TOTAL ? next_index : 0];
  assign req_tag = TAG_WIDTH'(next_index);

  always @(posedge clk) begin
    if (rst) begin
      next_index <= 0;
      req_valid <= 1'b0;
      window_accepts <= 0;
    end else begin
      if (req_valid && req_ready) begin
        accept_cycle[next_index] <= cycle;
        next_index <= next_index + 1;
        if (cycle >= WINDOW_START && cycle < WINDOW_START + WINDOW_CYCLES) begin
          window_accepts <= window_accepts + 1;
        end
      end

      if (req_valid && !req_ready) begin
        req_valid <= 1'b1;
      end else if (next_index + int'(req_valid) >= TOTAL) begin
        req_valid <= 1'b0;
      end else if (next_index + int'(req_valid) < BURST) begin
        req_valid <= 1'b1;
      end else begin
        req_valid <= ($urandom % 3) != 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  int response_index;
  int errors;

  always @(posedge clk) begin
    if (rst) begin
      response_index <= 0;
      errors <= 0;
    end else if (rsp_valid) begin
      if (response_index >= next_index) begin
        $display("ERROR cycle %0d: response with no request outstanding", cycle);
        errors <= errors + 1;
      end else begin
        if (rsp_block !== expected[response_index]) begin
          $display("ERROR cycle %0d: block %0d is %h, expected %h", cycle, response_index, rsp_block, expected[response_index]);
          errors <= errors + 1;
        end
        if (rsp_tag !== TAG_WIDTH'(response_index)) begin
          $display("ERROR cycle %0d: block %0d has tag %h", cycle, response_index, rsp_tag);
          errors <= errors + 1;
        end
        if (cycle - accept_cycle[response_index] != LATENCY) begin
          $display("ERROR cycle %0d: block %0d latency %0d", cycle, response_index, cycle - accept_cycle[response_index]);
          errors <= errors + 1;
        end
      end
      response_index <= response_index + 1;
    end else if (response_index < next_index && cycle - accept_cycle[response_index] >= LATENCY) begin
      $display("ERROR cycle %0d: block %0d missing", cycle, response_index);
      errors <= errors + 1;
      response_index <= response_index + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Entries per unit
  // --------------------------------------------------------------------------

  int entries [ROUND_UNITS];

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_entries
    always @(posedge clk) begin
      if (rst) begin
        entries[unit] <= 0;
      end else if (dut.entry_valid[unit]) begin
        entries[unit] <= entries[unit] + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle datapath must hold still
  // --------------------------------------------------------------------------

  logic [255:0] idle_snapshot [ROUND_UNITS];
  logic [255:0] idle_now [ROUND_UNITS];

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_idle
    assign idle_now[unit] = {dut.g_unit[unit].u_round.out_state, dut.g_unit[unit].u_round.key_prefix_1};
  end

  // --------------------------------------------------------------------------
  // End of test
  // --------------------------------------------------------------------------

  int final_errors;

  initial begin
    final_errors = 0;
    @(negedge rst);
    wait (next_index == TOTAL);
    repeat (LATENCY + 4) @(posedge clk);

    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      idle_snapshot[unit] = idle_now[unit];
    end
    repeat (40) @(posedge clk);
    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      if (idle_now[unit] !== idle_snapshot[unit]) begin
        $display("ERROR: unit %0d datapath registers changed while the ring was empty", unit);
        final_errors = final_errors + 1;
      end
    end

    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      $display("unit %0d: %0d entries", unit, entries[unit]);
      if (entries[unit] == 0) begin
        $display("ERROR: no block entered at unit %0d", unit);
        final_errors = final_errors + 1;
      end
    end
    if (dut.RING_LATENCY != LATENCY) begin
      $display("ERROR: RING_LATENCY is %0d", dut.RING_LATENCY);
      final_errors = final_errors + 1;
    end
    if (response_index != TOTAL) begin
      $display("ERROR: %0d responses for %0d requests", response_index, TOTAL);
      final_errors = final_errors + 1;
    end
    if (window_accepts * 10 != ROUND_UNITS * WINDOW_CYCLES) begin
      $display("ERROR: %0d blocks accepted in %0d cycles of continuous requests", window_accepts, WINDOW_CYCLES);
      final_errors = final_errors + 1;
    end
    $display("tb_aes_ring ROUND_UNITS=%0d: %0d blocks, %0d accepted in %0d cycles (%0.2f per 10 cycles)",
             ROUND_UNITS, TOTAL, window_accepts, WINDOW_CYCLES, 10.0 * window_accepts / WINDOW_CYCLES);

    if (errors + final_errors == 0) begin
      $display("PASS tb_aes_ring ROUND_UNITS=%0d", ROUND_UNITS);
      $finish;
    end else begin
      $display("FAIL tb_aes_ring ROUND_UNITS=%0d: %0d errors", ROUND_UNITS, errors + final_errors);
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("FAIL tb_aes_ring: timeout");
    $fatal(1);
  end

endmodule
