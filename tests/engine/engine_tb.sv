module engine_bench #(
  parameter int ROUND_UNITS = 3,
  parameter int REQUESTS = 400
) (
  output bit done,
  output int passed,
  output int failed
);

  localparam int LATENCY = 22;
  localparam int PHASES = 20;
  localparam int DRAIN = 40;

  localparam logic [127:0] C1_KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] C1_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] C1_CIPHER = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   slot_soon;
  logic [1:0]   req_valid = 2'b00;
  logic [127:0] req_block [2];
  logic [127:0] req_key [2];
  logic [3:0]   req_tag [2];
  logic [1:0]   ks_valid;
  logic [127:0] ks_block [2];
  logic [3:0]   ks_tag [2];

  keystream_engine #(.ROUND_UNITS(ROUND_UNITS)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .slot_soon (slot_soon),
    .req_valid (req_valid),
    .req_block (req_block),
    .req_key   (req_key),
    .req_tag   (req_tag),
    .ks_valid  (ks_valid),
    .ks_block  (ks_block),
    .ks_tag    (ks_tag)
  );

  always #5 clk = ~clk;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // reference AES-128, written from FIPS-197 without regard to the RTL
  byte unsigned sbox [256];

  function automatic byte unsigned gf_mul(input byte unsigned a, input byte unsigned b);
    /* verilator no_inline_task */
    byte unsigned product = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product ^= a;
      end
      a = a[7] ? byte'((a << 1) ^ 8'h1b) : byte'(a << 1);
    end
    return product;
  endfunction

  function automatic byte unsigned gf_inverse(input byte unsigned a);
    byte unsigned power = 1;
    for (int count = 0; count < 254; count++) begin
      power = gf_mul(power, a);
    end
    return power;
  endfunction

  function automatic void build_sbox();
    for (int value = 0; value < 256; value++) begin
      byte unsigned b = gf_inverse(byte'(value));
      byte unsigned s = 0;
      for (int i = 0; i < 8; i++) begin
        s[i] = b[i] ^ b[(i + 4) % 8] ^ b[(i + 5) % 8] ^ b[(i + 6) % 8] ^ b[(i + 7) % 8];
      end
      sbox[value] = s ^ 8'h63;
    end
  endfunction

  // Without the no_inline_task pragmas every call gets its own copy of these
  // functions, and the build took a minute.
  function automatic logic [127:0] aes128(input byte unsigned lookup [256], input logic [127:0] key, input logic [127:0] block);
    /* verilator no_inline_task */
    byte unsigned w [176];
    byte unsigned s [16];
    byte unsigned t [16];
    byte unsigned rcon = 1;
    logic [127:0] out;
    for (int i = 0; i < 16; i++) begin
      w[i] = key[127 - 8 * i -: 8];
      s[i] = block[127 - 8 * i -: 8];
    end
    for (int i = 16; i < 176; i += 4) begin
      byte unsigned temp [4];
      for (int j = 0; j < 4; j++) begin
        temp[j] = w[i - 4 + j];
      end
      if (i % 16 == 0) begin
        byte unsigned first = temp[0];
        temp[0] = lookup[temp[1]] ^ rcon;
        temp[1] = lookup[temp[2]];
        temp[2] = lookup[temp[3]];
        temp[3] = lookup[first];
        rcon = gf_mul(rcon, 2);
      end
      for (int j = 0; j < 4; j++) begin
        w[i + j] = w[i - 16 + j] ^ temp[j];
      end
    end
    for (int i = 0; i < 16; i++) begin
      s[i] ^= w[i];
    end
    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) begin
        t[i] = lookup[s[i]];
      end
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          s[r + 4 * c] = t[r + 4 * ((c + r) % 4)];
        end
      end
      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) begin
            t[r + 4 * c] = gf_mul(s[4 * c + r], 2) ^ gf_mul(s[4 * c + (r + 1) % 4], 3) ^ s[4 * c + (r + 2) % 4] ^ s[4 * c + (r + 3) % 4];
          end
        end
        s = t;
      end
      for (int i = 0; i < 16; i++) begin
        s[i] ^= w[16 * round + i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      out[127 - 8 * i -: 8] = s[i];
    end
    return out;
  endfunction

  // slot table, -1 where the port has no slot
  function automatic int slot_unit(input int port, input int phase);
    int phases [2][3];
    if (ROUND_UNITS == 2) begin
      phases = '{'{0, 10, -1}, '{5, 15, -1}};
    end else begin
      phases = '{'{0, 7, 14}, '{11, 18, 5}};
    end
    for (int unit = 0; unit < 3; unit++) begin
      if (phases[port][unit] == phase) begin
        return unit;
      end
    end
    return -1;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // expected outputs, indexed by cycle
  bit           due_valid [64][2];
  logic [127:0] due_block [64][2];
  logic [3:0]   due_tag   [64][2];
  int           due_unit  [64][2];
  bit           due_known [64][2];
  int           due_sent  [64][2];

  int checked [2][3];
  bit seen [2][3];
  int sent = 0;
  int stray = 0;
  int soon_errors [2];
  int cycle;
  bit stray_request;

  initial begin
    build_sbox();
    check(aes128(sbox, C1_KEY, C1_PLAIN) == C1_CIPHER, "reference against FIPS-197 C.1");
    check(aes128(sbox, 128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734) == 128'h3925841d02dc09fbdc118597196a0b32,
          "reference against FIPS-197 appendix B");

    stray_request = $test$plusargs("stray_request");

    for (int port = 0; port < 2; port++) begin
      req_block[port] = random_block();
      req_key[port] = random_block();
      req_tag[port] = 4'($urandom);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // outputs of a cycle are checked at its falling edge, then its inputs are set
    cycle = 0;
    while (sent < REQUESTS && cycle < 20 * REQUESTS) begin
      step();
      @(negedge clk);
      cycle++;
    end
    repeat (DRAIN) begin
      step();
      @(negedge clk);
      cycle++;
    end

    check(stray == 0, $sformatf("%0d outputs with no request behind them", stray));
    for (int port = 0; port < 2; port++) begin
      check(soon_errors[port] == 0, $sformatf("slot_soon[%0d] wrong in %0d cycles", port, soon_errors[port]));
      for (int unit = 0; unit < ROUND_UNITS; unit++) begin
        check(checked[port][unit] >= REQUESTS / (4 * ROUND_UNITS), $sformatf("port %0d unit %0d returned only %0d blocks", port, unit, checked[port][unit]));
      end
    end

    $display("ROUND_UNITS=%0d: %0d blocks sent, %0d checks passed and %0d failed", ROUND_UNITS, sent, passed, failed);
    done = 1'b1;
  end

  task automatic step();
    int phase = cycle % PHASES;
    int now = cycle % 64;
    int later = (cycle + LATENCY) % 64;

    for (int port = 0; port < 2; port++) begin
      bit soon_expected = slot_unit(port, (cycle + 2) % PHASES) >= 0;
      if (slot_soon[port] !== soon_expected) begin
        soon_errors[port]++;
      end

      if (due_valid[now][port]) begin
        string where = $sformatf("port %0d unit %0d sent in cycle %0d", port, due_unit[now][port], due_sent[now][port]);
        if (due_known[now][port]) begin
          where = {where, ", FIPS-197 C.1"};
        end
        check(ks_valid[port] === 1'b1, $sformatf("%s: ks_valid low %0d cycles later", where, LATENCY));
        if (ks_valid[port] === 1'b1) begin
          check(ks_block[port] === due_block[now][port],
                $sformatf("%s: block %h, expected %h", where, ks_block[port], due_block[now][port]));
          check(ks_tag[port] === due_tag[now][port],
                $sformatf("%s: tag %h, expected %h", where, ks_tag[port], due_tag[now][port]));
          checked[port][due_unit[now][port]]++;
        end
        due_valid[now][port] = 1'b0;
      end else if (ks_valid[port] !== 1'b0) begin
        stray++;
        $display("FAIL: port %0d ks_valid=%b in cycle %0d with no block due", port, ks_valid[port], cycle);
      end
    end

    for (int port = 0; port < 2; port++) begin
      int unit = slot_unit(port, phase);
      bit valid = 1'b0;
      req_block[port] = random_block();
      req_key[port] = random_block();
      req_tag[port] = 4'($urandom);
      if (unit >= 0 && sent < REQUESTS) begin
        if (!seen[port][unit]) begin
          req_block[port] = C1_PLAIN;
          req_key[port] = C1_KEY;
          valid = 1'b1;
        end else begin
          valid = $urandom_range(7) != 0;
        end
      end
      if (valid) begin
        due_valid[later][port] = 1'b1;
        due_known[later][port] = !seen[port][unit];
        due_block[later][port] = seen[port][unit] ? aes128(sbox, req_key[port], req_block[port]) : C1_CIPHER;
        due_tag[later][port] = req_tag[port];
        due_unit[later][port] = unit;
        due_sent[later][port] = cycle;
        seen[port][unit] = 1'b1;
        sent++;
      end
      req_valid[port] = valid;
    end

    // one request off its slot, for the run that expects the slot assertion
    if (stray_request && cycle == 40) begin
      for (int port = 0; port < 2; port++) begin
        if (slot_unit(port, phase) < 0) begin
          req_valid[port] = 1'b1;
        end
      end
    end
  endtask

endmodule

module engine_tb;

  bit done [2];
  int passed [2];
  int failed [2];

  engine_bench #(.ROUND_UNITS(2)) two_units (.done(done[0]), .passed(passed[0]), .failed(failed[0]));
  engine_bench #(.ROUND_UNITS(3)) three_units (.done(done[1]), .passed(passed[1]), .failed(failed[1]));

  initial begin
    wait (done[0] && done[1]);
    $display("%0d passed, %0d failed", passed[0] + passed[1], failed[0] + failed[1]);
    $finish;
  end

endmodule
