// ============================================================================
// mrx_sbox.sv
// AES S-box in GF((2^4)^2), registered after inversion
// ============================================================================

// Isomorphic mapping, GF(2^4) inversion, inverse mapping and affine transform
// as in the compact AES-128 paper of the ASM Science Journal, volume 21(2),
// section IV.B ("8-bit Substitution Box"). GF(2^4) is built on x^4 + x + 1
// and the extension on y^2 + y + 0xC.

module mrx_sbox (
  input  logic       clk,
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] p;
    p[0] = a[0] & b[0];
    p[1] = (a[1] & b[0]) ^ (a[0] & b[1]);
    p[2] = (a[2] & b[0]) ^ (a[1] & b[1]) ^ (a[0] & b[2]);
    p[3] = (a[3] & b[0]) ^ (a[2] & b[1]) ^ (a[1] & b[2]) ^ (a[0] & b[3]);
    p[4] = (a[3] & b[1]) ^ (a[2] & b[2]) ^ (a[1] & b[3]);
    p[5] = (a[3] & b[2]) ^ (a[2] & b[3]);
    p[6] = a[3] & b[3];
    gf16_multiply[0] = p[0] ^ p[4];
    gf16_multiply[1] = p[1] ^ p[4] ^ p[5];
    gf16_multiply[2] = p[2] ^ p[5] ^ p[6];
    gf16_multiply[3] = p[3] ^ p[6];
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    case (a)
      4'h0: gf16_inverse = 4'h0;
      4'h1: gf16_inverse = 4'h1;
      4'h2: gf16_inverse = 4'h9;
      4'h3: gf16_inverse = 4'he;
      4'h4: gf16_inverse = 4'hd;
      4'h5: gf16_inverse = 4'hb;
      4'h6: gf16_inverse = 4'h7;
      4'h7: gf16_inverse = 4'h6;
      4'h8: gf16_inverse = 4'hf;
      4'h9: gf16_inverse = 4'h2;
      4'ha: gf16_inverse = 4'hc;
      4'hb: gf16_inverse = 4'h5;
      4'hc: gf16_inverse = 4'ha;
      4'hd: gf16_inverse = 4'h4;
      4'he: gf16_inverse = 4'h3;
      default: gf16_inverse = 4'h8;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // First half: mapping and inversion
  // --------------------------------------------------------------------------

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  logic [3:0] scaled_square;
  logic [3:0] cross_term;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  // isomorphic mapping
  assign mapped[7] = in_byte[7] ^ in_byte[5];
  assign mapped[6] = in_byte[3] ^ in_byte[2];
  assign mapped[5] = in_byte[6] ^ in_byte[5] ^ in_byte[4] ^ in_byte[1];
  assign mapped[4] = in_byte[7] ^ in_byte[5] ^ in_byte[3] ^ in_byte[2] ^ in_byte[1];
  assign mapped[3] = in_byte[7] ^ in_byte[6] ^ in_byte[2];
  assign mapped[2] = in_byte[6] ^ in_byte[3] ^ in_byte[1];
  assign mapped[1] = in_byte[7] ^ in_byte[5] ^ in_byte[4] ^ in_byte[3] ^ in_byte[2];
  assign mapped[0] = in_byte[7] ^ in_byte[4] ^ in_byte[0];

  assign high = mapped[7:4];
  assign low = mapped[3:0];
  assign sum = high ^ low;

  // 0xC times high squared
  assign scaled_square[3] = high[3] ^ high[0];
  assign scaled_square[2] = high[3] ^ high[2] ^ high[1] ^ high[0];
  assign scaled_square[1] = high[3] ^ high[2];
  assign scaled_square[0] = high[3] ^ high[2] ^ high[1];

  // norm and its inverse
  assign cross_term = gf16_multiply(sum, low);
  assign norm = scaled_square ^ cross_term;
  assign norm_inverse = gf16_inverse(norm);

  // --------------------------------------------------------------------------
  // Cut register
  // --------------------------------------------------------------------------

  logic [3:0] high_q;
  logic [3:0] sum_q;
  logic [3:0] norm_inverse_q;

  always_ff @(posedge clk) begin
    high_q <= high;
    sum_q <= sum;
    norm_inverse_q <= norm_inverse;
  end

  // --------------------------------------------------------------------------
  // Second half: products, inverse mapping and affine transform
  // --------------------------------------------------------------------------

  logic [7:0] inverse;
  logic [7:0] linear;

  assign inverse[7:4] = gf16_multiply(high_q, norm_inverse_q);
  assign inverse[3:0] = gf16_multiply(sum_q, norm_inverse_q);

  // inverse mapping merged with the affine matrix
  assign linear[7] = inverse[7] ^ inverse[4] ^ inverse[2] ^ inverse[1];
  assign linear[6] = inverse[7] ^ inverse[5] ^ inverse[4];
  assign linear[5] = inverse[6] ^ inverse[3] ^ inverse[2] ^ inverse[1];
  assign linear[4] = inverse[3] ^ inverse[2] ^ inverse[0];
  assign linear[3] = inverse[6] ^ inverse[4] ^ inverse[1] ^ inverse[0];
  assign linear[2] = inverse[7] ^ inverse[2] ^ inverse[1] ^ inverse[0];
  assign linear[1] = inverse[5] ^ inverse[0];
  assign linear[0] = inverse[5] ^ inverse[4] ^ inverse[1] ^ inverse[0];

  assign out_byte = linear ^ 8'h63;

endmodule
