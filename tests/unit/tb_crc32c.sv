// ============================================================================
// tb_crc32c.sv
// CRC32C range update bench, seen to fail with +flip_expected
// ============================================================================

// The check value of "123456789" is 0xE3069283 (RFC 3720, appendix B.4, and
// the CRC catalogue entry for CRC-32C). The string is fed in several splits
// over beats and byte offsets. Random ranges from ref_crypto.py follow.

module tb_crc32c;

  parameter int RANDOM_COUNT = 2000;

  logic [31:0] crc_in;
  logic [63:0] data;
  logic [2:0]  first;
  logic [3:0]  count;
  logic [31:0] crc_out;

  mrx_crc32c dut (
    .crc_in  (crc_in),
    .data    (data),
    .first   (first),
    .count   (count),
    .crc_out (crc_out)
  );

  int errors;

  // feeds text[start +: length] at byte offset `offset` of a beat whose
  // other bytes are random
  task automatic feed(inout logic [31:0] crc, input logic [7:0] text [9], input int start, input int length,
                      input int offset);
    data = {$urandom, $urandom};
    for (int index = 0; index < length; index++) begin
      data[8 * (offset + index) +: 8] = text[start + index];
    end
    crc_in = crc;
    first = 3'(offset);
    count = 4'(length);
    #1;
    crc = crc_out;
  endtask

  logic [135:0] random_vectors [RANDOM_COUNT];
  string        vector_file;

  initial begin
    logic [7:0]  text [9];
    logic [31:0] crc;
    logic [31:0] check_value;

    errors = 0;
    check_value = 32'he3069283;
    if ($test$plusargs("flip_expected")) begin
      check_value[0] = ~check_value[0];
    end
    for (int index = 0; index < 9; index++) begin
      text[index] = 8'h31 + 8'(index);
    end

    // 8 + 1 bytes
    crc = 32'hffffffff;
    feed(crc, text, 0, 8, 0);
    feed(crc, text, 8, 1, 3);
    if (~crc !== check_value) begin
      $display("ERROR: split 8+1 gives %h", ~crc);
      errors++;
    end

    // 3 + 0 + 6 bytes, ranges ending short of byte 7
    crc = 32'hffffffff;
    feed(crc, text, 0, 3, 5);
    feed(crc, text, 3, 0, 2);
    feed(crc, text, 3, 6, 1);
    if (~crc !== check_value) begin
      $display("ERROR: split 3+0+6 gives %h", ~crc);
      errors++;
    end

    // one byte at a time, each at a different offset
    crc = 32'hffffffff;
    for (int index = 0; index < 9; index++) begin
      feed(crc, text, index, 1, index % 8);
    end
    if (~crc !== check_value) begin
      $display("ERROR: bytewise gives %h", ~crc);
      errors++;
    end

    // random ranges
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL tb_crc32c: no +vectors file");
      $fatal(1);
    end
    $readmemh(vector_file, random_vectors);
    for (int index = 0; index < RANDOM_COUNT; index++) begin
      if ($isunknown(random_vectors[index])) begin
        $display("FAIL tb_crc32c: vector file %s too short", vector_file);
        $fatal(1);
      end
      crc_in = random_vectors[index][135:104];
      data = random_vectors[index][103:40];
      first = random_vectors[index][38:36];
      count = random_vectors[index][35:32];
      #1;
      if (crc_out !== random_vectors[index][31:0]) begin
        $display("ERROR: crc %h data %h first %0d count %0d gives %h, expected %h", crc_in, data, first, count,
                 crc_out, random_vectors[index][31:0]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_crc32c");
      $finish;
    end else begin
      $display("FAIL tb_crc32c: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
