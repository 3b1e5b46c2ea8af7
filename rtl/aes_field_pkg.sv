// S-box and key SubWord of the AES round units, in the composite field of their state.
package aes_field_pkg;

  // GF(2^8) is held as high * y + low over GF(2^4) modulo x^4 + x + 1, with y^2 = y + 0xB.
  // MIX1 is the S-box affine map with the return to the field basis. Byte i selects the input
  // bits of output bit i.
  localparam logic [63:0] MIX1 = 64'h8884d23b08c8b88d;
  localparam logic [7:0]  AFFINE = 8'h8d;     // 0x63 in the field basis

  function automatic logic [3:0] multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product[0] = a[0] & b[0];
    product[1] = (a[1] & b[0]) ^ (a[0] & b[1]);
    product[2] = (a[2] & b[0]) ^ (a[1] & b[1]) ^ (a[0] & b[2]);
    product[3] = (a[3] & b[0]) ^ (a[2] & b[1]) ^ (a[1] & b[2]) ^ (a[0] & b[3]);
    product[4] = (a[3] & b[1]) ^ (a[2] & b[2]) ^ (a[1] & b[3]);
    product[5] = (a[3] & b[2]) ^ (a[2] & b[3]);
    product[6] = a[3] & b[3];
    multiply = {product[3] ^ product[6], product[2] ^ product[5] ^ product[6], product[1] ^ product[4] ^ product[5], product[0] ^ product[4]};
  endfunction

  // Inverse of high * y + low is (high * y + high + low) / (high^2 * 0xB + high * low + low^2).
  function automatic logic [7:0] invert(input logic [7:0] value);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    high = value[7:4];
    low = value[3:0];
    norm[3] = high[0] ^ high[1] ^ high[2] ^ high[3] ^ low[3];
    norm[2] = high[2] ^ high[3] ^ low[1] ^ low[3];
    norm[1] = high[0] ^ high[1] ^ high[2] ^ low[2];
    norm[0] = high[0] ^ high[3] ^ low[0] ^ low[2];
    norm = norm ^ multiply(high, low);
    case (norm)
      4'h0: norm_inverse = 4'h0;
      4'h1: norm_inverse = 4'h1;
      4'h2: norm_inverse = 4'h9;
      4'h3: norm_inverse = 4'he;
      4'h4: norm_inverse = 4'hd;
      4'h5: norm_inverse = 4'hb;
      4'h6: norm_inverse = 4'h7;
      4'h7: norm_inverse = 4'h6;
      4'h8: norm_inverse = 4'hf;
      4'h9: norm_inverse = 4'h2;
      4'ha: norm_inverse = 4'hc;
      4'hb: norm_inverse = 4'h5;
      4'hc: norm_inverse = 4'ha;
      4'hd: norm_inverse = 4'h4;
      4'he: norm_inverse = 4'h3;
      default: norm_inverse = 4'h8;
    endcase
    invert = {multiply(high, norm_inverse), multiply(high ^ low, norm_inverse)};
  endfunction

  // RotWord and SubWord of the last key word, field basis, without the round constant
  function automatic logic [31:0] substitute_word(input logic [31:0] word);
    logic [7:0] inverted;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      inverted = invert(word[8 * byte_index +: 8]);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        substitute_word[8 * ((byte_index + 1) % 4) + bit_index] = ^(inverted & MIX1[8 * bit_index +: 8]) ^ AFFINE[bit_index];
      end
    end
  endfunction

endpackage
