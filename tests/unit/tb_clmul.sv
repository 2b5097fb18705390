// ============================================================================
// tb_clmul.sv
// GHASH multiplier bench, seen to fail with +flip_expected
// ============================================================================

// Published vectors: "The Galois/Counter Mode of Operation (GCM)",
// Appendix B, test case 2 (one ciphertext block) and test case 3 (four
// blocks), GHASH(H, {}, C) taken as a chain of products with the lengths
// block last. Random products from ref_crypto.py follow, started back to
// back, with starts during busy that must be ignored.

module tb_clmul;

  parameter int FOLDS = 3;
  parameter int RANDOM_COUNT = 400;

  logic         clk;
  logic         rst;
  logic         start;
  logic [127:0] x;
  logic [127:0] h;
  logic         busy;
  logic         done;
  logic [127:0] z;

  mrx_clmul #(
    .FOLDS (FOLDS)
  ) dut (
    .clk   (clk),
    .rst   (rst),
    .start (start),
    .x     (x),
    .h     (h),
    .busy  (busy),
    .done  (done),
    .z     (z)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int  errors;
  int  cycle;
  bit  flip_expected;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // --------------------------------------------------------------------------
  // One product: start, check busy, done and z cycle by cycle
  // --------------------------------------------------------------------------

  // Drives start in the current cycle and returns in the done cycle. A start
  // pulse during busy is thrown in and must change nothing.
  task automatic multiply(input logic [127:0] x_value, input logic [127:0] h_value,
                          input logic [127:0] expected, input bit noise);
    start = 1'b1;
    x = x_value;
    h = h_value;
    if (busy) begin
      $display("ERROR cycle %0d: busy when a start was due", cycle);
      errors++;
    end
    @(posedge clk);
    #1;
    for (int step = 1; step < FOLDS; step++) begin
      start = noise && ($urandom % 2 == 0);
      x = {$urandom, $urandom, $urandom, $urandom};
      h = {$urandom, $urandom, $urandom, $urandom};
      if (!busy || done) begin
        $display("ERROR cycle %0d: busy %b done %b at fold %0d", cycle, busy, done, step);
        errors++;
      end
      @(posedge clk);
      #1;
    end
    start = 1'b0;
    if (!done || busy) begin
      $display("ERROR cycle %0d: done %b busy %b, %0d cycles after start", cycle, done, busy, FOLDS);
      errors++;
    end
    if (z !== expected) begin
      $display("ERROR cycle %0d: %h * %h is %h, expected %h", cycle, x_value, h_value, z, expected);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [383:0] random_vectors [RANDOM_COUNT];
  logic [127:0] case3_blocks [5];
  string        vector_file;

  initial begin
    logic [127:0] hash;
    logic [127:0] subkey;
    logic [127:0] expected;

    errors = 0;
    start = 1'b0;
    x = '0;
    h = '0;
    flip_expected = $test$plusargs("flip_expected");
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL tb_clmul: no +vectors file");
      $fatal(1);
    end
    $readmemh(vector_file, random_vectors);

    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    if (busy || done) begin
      $display("ERROR: busy or done after reset");
      errors++;
    end

    // test case 2: X1 = C * H, GHASH = (X1 ^ lengths) * H. The intermediate
    // X1 is not a published figure and is taken from the design.
    subkey = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    expected = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;
    if (flip_expected) begin
      expected[0] = ~expected[0];
    end
    start = 1'b1;
    x = 128'h0388dace60b6a392f328c2b971b2fe78;
    h = subkey;
    @(posedge clk);
    #1;
    start = 1'b0;
    wait (done);
    hash = z;
    multiply(hash ^ 128'h00000000000000000000000000000080, subkey, expected, 1'b0);

    // test case 3 with the lengths block (0, 512 bits)
    subkey = 128'hb83b533708bf535d0aa6e52980d53b78;
    case3_blocks[0] = 128'h42831ec2217774244b7221b784d0d49c;
    case3_blocks[1] = 128'he3aa212f2c02a4e035c17e2329aca12e;
    case3_blocks[2] = 128'h21d514b25466931c7d8f6a5aac84aa05;
    case3_blocks[3] = 128'h1ba30b396a0aac973d58e091473f5985;
    case3_blocks[4] = 128'h00000000000000000000000000000200;
    hash = '0;
    @(posedge clk);
    #1;
    for (int index = 0; index < 5; index++) begin
      start = 1'b1;
      x = hash ^ case3_blocks[index];
      h = subkey;
      @(posedge clk);
      #1;
      start = 1'b0;
      while (!done) begin
        @(posedge clk);
        #1;
      end
      hash = z;
    end
    if (hash !== 128'h7f1b32b81b820d02614f8895ac1d4eac) begin
      $display("ERROR: test case 3 GHASH is %h", hash);
      errors++;
    end

    // z holds until the next start
    repeat (5) @(posedge clk);
    #1;
    if (z !== hash || done || busy) begin
      $display("ERROR: z, done or busy changed while idle");
      errors++;
    end

    // random products, each started in the done cycle of the one before
    for (int index = 0; index < RANDOM_COUNT; index++) begin
      if ($isunknown(random_vectors[index])) begin
        $display("FAIL tb_clmul: vector file %s too short", vector_file);
        $fatal(1);
      end
      multiply(random_vectors[index][383:256], random_vectors[index][255:128], random_vectors[index][127:0], 1'b1);
    end

    if (errors == 0) begin
      $display("PASS tb_clmul FOLDS=%0d", FOLDS);
      $finish;
    end else begin
      $display("FAIL tb_clmul FOLDS=%0d: %0d errors", FOLDS, errors);
      $fatal(1);
    end
  end

endmodule
