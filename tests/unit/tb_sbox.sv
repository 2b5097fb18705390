// ============================================================================
// tb_sbox.sv
// Exhaustive S-box bench, seen to fail with +flip_expected
// ============================================================================

// The expected value is computed here from the definition (inverse in
// GF(2^8) modulo 0x11B, then the affine transform), independently of the
// composite field. S(0x53) = 0xED is the example of FIPS-197 "Advanced
// Encryption Standard (AES)", section 5.1.1.

module tb_sbox;

  logic       clk;
  logic       enable;
  logic [7:0] in_byte;
  logic [7:0] out_byte;

  mrx_sbox dut (
    .clk      (clk),
    .enable   (enable),
    .in_byte  (in_byte),
    .out_byte (out_byte)
  );

  function automatic logic [7:0] gf256_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] value;
    product = 8'h00;
    value = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ value;
      end
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] reference_sbox(input logic [7:0] a);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf256_multiply(a, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = inverse[bit_index] ^ inverse[(bit_index + 4) % 8] ^ inverse[(bit_index + 5) % 8]
                          ^ inverse[(bit_index + 6) % 8] ^ inverse[(bit_index + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors;

  task automatic check(input logic [7:0] value, input logic [7:0] expected);
    if (out_byte !== expected) begin
      $display("ERROR: S(%h) is %h, expected %h", value, out_byte, expected);
      errors++;
    end
  endtask

  initial begin
    logic [7:0] flip;
    errors = 0;
    flip = $test$plusargs("flip_expected") ? 8'h01 : 8'h00;

    // published example
    if (reference_sbox(8'h53) !== 8'hed) begin
      $display("ERROR: reference S(53) is %h", reference_sbox(8'h53));
      errors++;
    end

    // every input, result one enabled edge later
    enable = 1'b1;
    for (int value = 0; value < 256; value++) begin
      in_byte = 8'(value);
      @(posedge clk);
      #1;
      check(8'(value), reference_sbox(8'(value)) ^ (value == 'h53 ? flip : 8'h00));
    end

    // disabled: the cut register holds
    enable = 1'b0;
    in_byte = 8'h00;
    repeat (3) @(posedge clk);
    #1;
    check(8'hff, reference_sbox(8'hff));

    if (errors == 0) begin
      $display("PASS tb_sbox");
      $finish;
    end else begin
      $display("FAIL tb_sbox: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
