// The inversion runs in GF((2^4)^2): GF(2^4) modulo x^4 + x + 1, extended by
// y^2 + y + 0xe. The register sits after the GF(2^4) inverse, so out_byte
// follows in_byte by one clock.
module aes_sbox (
  input  logic       clk,
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product[0] = a[0] & b[0];
    product[1] = (a[0] & b[1]) ^ (a[1] & b[0]);
    product[2] = (a[0] & b[2]) ^ (a[1] & b[1]) ^ (a[2] & b[0]);
    product[3] = (a[0] & b[3]) ^ (a[1] & b[2]) ^ (a[2] & b[1]) ^ (a[3] & b[0]);
    product[4] = (a[1] & b[3]) ^ (a[2] & b[2]) ^ (a[3] & b[1]);
    product[5] = (a[2] & b[3]) ^ (a[3] & b[2]);
    product[6] = a[3] & b[3];
    return {product[3] ^ product[6],
            product[2] ^ product[5] ^ product[6],
            product[1] ^ product[4] ^ product[5],
            product[0] ^ product[4]};
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    case (a)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  // map into the composite field
  logic [7:0] field;
  assign field[7] = in_byte[5] ^ in_byte[7];
  assign field[6] = in_byte[2] ^ in_byte[3];
  assign field[5] = in_byte[1] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign field[4] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7];
  assign field[3] = in_byte[1] ^ in_byte[2] ^ in_byte[6] ^ in_byte[7];
  assign field[2] = in_byte[2] ^ in_byte[4] ^ in_byte[7];
  assign field[1] = in_byte[2] ^ in_byte[3] ^ in_byte[6] ^ in_byte[7];
  assign field[0] = in_byte[0] ^ in_byte[1] ^ in_byte[6];

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  assign high = field[7:4];
  assign low = field[3:0];
  assign sum = high ^ low;

  // norm = 0xe * high^2 + low * (high + low)
  logic [3:0] scaled_square;
  logic [3:0] norm;
  assign scaled_square[3] = high[0] ^ high[1];
  assign scaled_square[2] = high[0] ^ high[1] ^ high[3];
  assign scaled_square[1] = high[0];
  assign scaled_square[0] = high[1] ^ high[2];
  assign norm = scaled_square ^ gf16_mul(low, sum);

  // pipeline register
  logic [3:0] high_q;
  logic [3:0] sum_q;
  logic [3:0] norm_inv_q;
  always_ff @(posedge clk) begin
    high_q <= high;
    sum_q <= sum;
    norm_inv_q <= gf16_inv(norm);
  end

  // inverse in the composite field
  logic [7:0] inverse;
  assign inverse[7:4] = gf16_mul(high_q, norm_inv_q);
  assign inverse[3:0] = gf16_mul(sum_q, norm_inv_q);

  // map back, merged with the affine transform
  logic [7:0] linear;
  assign linear[7] = inverse[1] ^ inverse[2] ^ inverse[7];
  assign linear[6] = inverse[4] ^ inverse[5] ^ inverse[7];
  assign linear[5] = inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[7];
  assign linear[4] = inverse[0] ^ inverse[2] ^ inverse[3] ^ inverse[4] ^ inverse[7];
  assign linear[3] = inverse[0] ^ inverse[1];
  assign linear[2] = inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[4] ^ inverse[5];
  assign linear[1] = inverse[0] ^ inverse[7];
  assign linear[0] = inverse[0] ^ inverse[1] ^ inverse[5] ^ inverse[6];
  assign out_byte = linear ^ 8'h63;

endmodule
