package lane_reference_pkg;

  // frame constants as the interface document gives them, apart from the
  // design's package
  localparam int SYNC_BYTES = 24;
  localparam int CODEWORD_DATA = 216;
  localparam int CODEWORD_CYCLES = 248;
  localparam int LAST_CODEWORD = 626;
  localparam int FRAME_CYCLES = 155_520;
  localparam int XGTC_BYTES = 135_432;
  localparam int PLOAM_BYTES = 48;
  localparam int MAX_SDU_BYTES = 4096;
  localparam logic [63:0] PSYNC = 64'hC5E5_1840_FD59_BB49;

  // the codeword holding lane cycle 155,520 - 512, where headers freeze
  localparam int FREEZE_CODEWORD = 624;

  // aes-128 from FIPS-197, byte 0 of a block in bits 127:120
  byte unsigned sbox [256];

  function automatic byte unsigned gf_multiply(input byte unsigned a, input byte unsigned b);
    byte unsigned product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = a[7] ? byte'((a << 1) ^ 8'h1b) : byte'(a << 1);
    end
    return product;
  endfunction

  function automatic void build_sbox();
    for (int value = 0; value < 256; value++) begin
      byte unsigned inverse = 0;
      byte unsigned result = 0;
      if (value != 0) begin
        for (int candidate = 1; candidate < 256; candidate++) begin
          if (gf_multiply(byte'(value), byte'(candidate)) == 1) begin
            inverse = byte'(candidate);
          end
        end
      end
      for (int i = 0; i < 8; i++) begin
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8]
                    ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      end
      sbox[value] = result ^ 8'h63;
    end
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] key, input logic [127:0] plain);
    byte unsigned words [176];
    byte unsigned state [16];
    byte unsigned shifted [16];
    byte unsigned round_constant = 1;
    logic [127:0] cipher;
    for (int i = 0; i < 16; i++) begin
      words[i] = key[127 - 8 * i -: 8];
    end
    for (int i = 16; i < 176; i += 4) begin
      byte unsigned t0 = words[i - 4];
      byte unsigned t1 = words[i - 3];
      byte unsigned t2 = words[i - 2];
      byte unsigned t3 = words[i - 1];
      if (i % 16 == 0) begin
        byte unsigned first = t0;
        t0 = sbox[t1] ^ round_constant;
        t1 = sbox[t2];
        t2 = sbox[t3];
        t3 = sbox[first];
        round_constant = gf_multiply(round_constant, 2);
      end
      words[i] = words[i - 16] ^ t0;
      words[i + 1] = words[i - 15] ^ t1;
      words[i + 2] = words[i - 14] ^ t2;
      words[i + 3] = words[i - 13] ^ t3;
    end
    for (int i = 0; i < 16; i++) begin
      state[i] = plain[127 - 8 * i -: 8] ^ words[i];
    end
    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) begin
        state[i] = sbox[state[i]];
      end
      // state byte i is row i % 4 of column i / 4
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[4 * column + row] = state[4 * ((column + row) % 4) + row];
        end
      end
      for (int column = 0; column < 4; column++) begin
        byte unsigned a0 = shifted[4 * column];
        byte unsigned a1 = shifted[4 * column + 1];
        byte unsigned a2 = shifted[4 * column + 2];
        byte unsigned a3 = shifted[4 * column + 3];
        if (round < 10) begin
          state[4 * column] = gf_multiply(a0, 2) ^ gf_multiply(a1, 3) ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ gf_multiply(a1, 2) ^ gf_multiply(a2, 3) ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ gf_multiply(a2, 2) ^ gf_multiply(a3, 3);
          state[4 * column + 3] = gf_multiply(a0, 3) ^ a1 ^ a2 ^ gf_multiply(a3, 2);
        end else begin
          state[4 * column] = a0;
          state[4 * column + 1] = a1;
          state[4 * column + 2] = a2;
          state[4 * column + 3] = a3;
        end
      end
      for (int i = 0; i < 16; i++) begin
        state[i] ^= words[16 * round + i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      cipher[127 - 8 * i -: 8] = state[i];
    end
    return cipher;
  endfunction

  // hec by long division of d(x) x^12 by g(x), then even parity
  function automatic logic [12:0] hec(input logic [63:0] value, input int width);
    logic [75:0] dividend;
    logic [11:0] remainder;
    int ones = 0;
    dividend = 76'(value) << 12;
    for (int i = width + 11; i >= 12; i--) begin
      if (dividend[i]) begin
        dividend ^= 76'h1539 << (i - 12);
      end
    end
    remainder = dividend[11:0];
    for (int i = 0; i < width; i++) begin
      ones += int'(value[i]);
    end
    for (int i = 0; i < 12; i++) begin
      ones += int'(remainder[i]);
    end
    return {remainder, 1'(ones % 2)};
  endfunction

  function automatic logic [127:0] counter_block(input longint unsigned superframe, input int offset);
    logic [50:0] count;
    logic [17:0] position;
    count = 51'(superframe);
    position = 18'(offset);
    return {13'd0, count, 50'd0, position[17:4]};
  endfunction

endpackage
