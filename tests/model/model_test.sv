`timescale 1ns/1ps

module model_test;
  import weft_model::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS: %s", what);
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // long division, apart from the model's shift register
  function automatic logic [12:0] hec_by_division(input logic [63:0] field, input int bits);
    logic [75:0] dividend = 76'(field) << 12;
    logic [75:0] divisor;
    for (int i = bits + 11; i >= 12; i--) begin
      if (dividend[i]) begin
        divisor = 76'h1539 << (i - 12);
        dividend ^= divisor;
      end
    end
    return {dividend[11:0], (^field) ^ (^dividend[11:0])};
  endfunction

  // synthetic lane from codeword 625 into the next frame

  localparam int PHASE = 625;
  localparam logic [50:0] PON_ID = 51'h5_1234_5678_9ABC;
  localparam logic [127:0] KEY_ONE = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] KEY_TWO = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [63:0] MAP_ENTRY = 64'h0123_4567_89AB_CDEF;

  logic [7:0] xgtc [2][XGTC_BYTES];
  int xgtc_end [2];
  sdu_record sdus [4];
  logic [7:0] message [48];

  function automatic sdu_record make_sdu(input int serial, input int length, input int key_index,
                                         input int onu, input logic [15:0] port_id);
    sdu_record sdu = new;
    sdu.serial = serial;
    sdu.port = 0;
    sdu.length = length;
    sdu.key_index = key_index;
    sdu.onu = onu;
    sdu.port_id = port_id;
    sdu.payload = new[length];
    foreach (sdu.payload[i]) sdu.payload[i] = 8'(serial * 37 + i * 11);
    return sdu;
  endfunction

  function automatic void put_bytes(input int frame, inout int offset, input logic [63:0] value, input int count);
    for (int i = 0; i < count; i++) xgtc[frame][offset + i] = value[8 * count - 1 - 8 * i -: 8];
    offset += count;
  endfunction

  function automatic void put_idle(input int frame, inout int offset, input int length);
    put_bytes(frame, offset, xgem_header(length - 8, 0, IDLE_PORT_ID, 1'b1), 8);
    for (int i = 8; i < length; i++) xgtc[frame][offset++] = 8'h00;
  endfunction

  function automatic void put_sdu(input int frame, inout int offset, input sdu_record sdu, input int first,
                                  input int count, input logic [127:0] key);
    bit last = first + count == sdu.length;
    int length = xgem_frame_length(count);
    put_bytes(frame, offset, xgem_header(count, sdu.key_index, sdu.port_id, last), 8);
    for (int i = 0; i < count; i++) begin
      logic [127:0] block = aes_encrypt(key, counter_block(51'(frame), offset));
      logic [7:0] plain = sdu.payload[first + i];
      xgtc[frame][offset] = sdu.key_index == 0 ? plain : plain ^ block[127 - 8 * (offset % 16) -: 8];
      offset++;
    end
    for (int i = 8 + count; i < length; i++) xgtc[frame][offset++] = 8'h00;
  endfunction

  function automatic void build_lane();
    int offset = CODEWORD_DATA * PHASE;
    sdus[0] = make_sdu(1, 100, 1, 3, 16'h0101);
    sdus[1] = make_sdu(2, 40, 0, 4, 16'h0202);
    sdus[2] = make_sdu(3, 300, 2, 3, 16'h0303);
    sdus[3] = make_sdu(4, 8, 2, 3, 16'h0404);
    foreach (message[i]) message[i] = 8'(200 + i);

    // first frame, 432 bytes
    put_idle(0, offset, 8);
    put_idle(0, offset, 8);
    put_sdu(0, offset, sdus[0], 0, 100, KEY_ONE);
    put_sdu(0, offset, sdus[1], 0, 40, KEY_ONE);
    put_sdu(0, offset, sdus[2], 0, XGTC_BYTES - offset - 8, KEY_TWO);
    xgtc_end[0] = offset;

    // next frame, one map entry and one message
    offset = 0;
    put_bytes(1, offset, 64'(hlend(1, 1)), 4);
    put_bytes(1, offset, MAP_ENTRY, 8);
    foreach (message[i]) xgtc[1][offset++] = message[i];
    put_sdu(1, offset, sdus[2], 252, 48, KEY_TWO);
    put_sdu(1, offset, sdus[3], 0, 8, KEY_TWO);
    put_idle(1, offset, 8);
    put_idle(1, offset, 8);
    xgtc_end[1] = offset;
  endfunction

  function automatic logic [7:0] lane_byte(input int frame, input int cycle);
    int j;
    int position;
    if (cycle < 8) return PSYNC[63 - 8 * cycle -: 8];
    if (cycle < 16) return with_hec(51'(frame))[63 - 8 * (cycle - 8) -: 8];
    if (cycle < 24) return with_hec(PON_ID)[63 - 8 * (cycle - 16) -: 8];
    j = cycle - SYNC_BYTES;
    position = j % CODEWORD_CYCLES;
    if (position >= CODEWORD_DATA) return 8'h00;
    return xgtc[frame][(j / CODEWORD_CYCLES) * CODEWORD_DATA + position];
  endfunction

  // errors of a fresh checker on the lane with one fault
  function automatic int run_checker(input int bad_frame, input int bad_cycle, input logic [7:0] flip,
                                     input logic [127:0] key_two, output int sent);
    int errors_before = error_count;
    longint now = 1000;
    lane_init(0);
    load_key(0, 3, 1, KEY_ONE);
    load_key(0, 3, 2, key_two);
    set_pon_id(0, PON_ID, 0);
    lanes[0].frame_phase = PHASE;
    foreach (sdus[i]) push_sdu(0, sdus[i], 0);
    map_write(0, 0, MAP_ENTRY);
    map_commit_now(0, 1, 10);
    ploam_commit(0, 1, message, 10);
    for (int i = 0; i < 20; i++) lane_sample(0, now++, 1'b0, 8'h00, 1'b0);
    arm(0, now);
    for (int frame = 0; frame < 2; frame++) begin
      int first = frame == 0 ? first_cycle_of_phase(PHASE) : 0;
      int last = frame == 0 ? FRAME_CYCLES - 1 : lane_cycle_of_offset(xgtc_end[1] - 1);
      if (frame == 1) map_swap(0, now - FREEZE_BEFORE);
      for (int cycle = first; cycle <= last; cycle++) begin
        logic [7:0] data = lane_byte(frame, cycle);
        if (frame == bad_frame && cycle == bad_cycle) data ^= flip;
        lane_sample(0, now++, 1'b1, data, cycle == 0);
      end
    end
    sent = lanes[0].sdu_sent;
    return error_count - errors_before;
  endfunction

  typedef struct {
    string what;
    int frame;
    int cycle;
    logic [7:0] flip;
    logic [127:0] key_flip;
  } fault_t;

  fault_t faults [] = '{
    '{"nothing", -1, 0, 8'h00, 128'h0},
    '{"a payload byte", 0, lane_cycle_of_offset(CODEWORD_DATA * PHASE + 40), 8'h01, 128'h0},
    '{"an idle header hec", 0, lane_cycle_of_offset(CODEWORD_DATA * PHASE + 15), 8'h10, 128'h0},
    '{"the superframe counter", 1, 10, 8'h01, 128'h0},
    '{"HLend", 1, 24 + 2, 8'h20, 128'h0},
    '{"a ploam byte", 1, 24 + 4 + 8 + 47, 8'h01, 128'h0},
    '{"a wrong key", -1, 0, 8'h00, 128'h1},
    '{"a parity position", 0, FRAME_CYCLES - 20, 8'h01, 128'h0}
  };

  initial begin
    logic [127:0] ciphertext;
    logic [63:0] header;
    xgem_header_t fields;
    int errors;
    int sent;

    // aes-128, FIPS-197 appendix C.1 and appendix B
    ciphertext = aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    check(ciphertext == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, $sformatf("aes appendix C.1 gives %h", ciphertext));
    ciphertext = aes_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734);
    check(ciphertext == 128'h3925841d02dc09fbdc118597196a0b32, $sformatf("aes appendix B gives %h", ciphertext));

    // hec by hand, x^12 mod g is 0x539 with 7 ones and x^13 mod g is 0xa72
    check(hec(64'h0, 19) == 13'h0000, "hec of a zero field");
    check(hec(64'h1, 19) == 13'h0a73, $sformatf("hec of field 1 is %h", hec(64'h1, 19)));
    check(hec(64'h2, 19) == 13'h14e5, $sformatf("hec of field 2 is %h", hec(64'h2, 19)));
    check(hec(64'h1, 51) == 13'h0a73, "hec ignores leading zeros");

    // hec against long division on random fields
    begin
      int mismatches = 0;
      for (int i = 0; i < 2000; i++) begin
        logic [63:0] field = {$urandom, $urandom};
        int bits = (i % 2 == 0) ? 51 : 19;
        field &= (64'h1 << bits) - 1;
        if (hec(field, bits) != hec_by_division(field, bits)) mismatches++;
      end
      check(mismatches == 0, $sformatf("hec matches long division on 2000 random fields (%0d differ)", mismatches));
    end

    // xgem header
    header = xgem_header(1518, 2, 16'h1234, 1'b1);
    fields = header;
    check(fields.pli == 1518 && fields.key_index == 2 && fields.port_id == 16'h1234 && fields.options == 0
          && fields.last_fragment == 1, $sformatf("xgem header fields of %h", header));
    check(xgem_hec_good(header), "xgem header hec checks");
    check(!xgem_hec_good(header ^ 64'h0000_0100_0000_0000), "xgem header with a flipped bit fails its hec");
    check(hec_by_division(header[63:13], 51) == header[12:0], "xgem header hec by long division");
    check(xgem_header(0, 0, IDLE_PORT_ID, 1'b1) == {14'd0, 2'd0, 16'hFFFF, 18'd0, 1'b1, hec({13'b0, 14'd0, 2'd0, 16'hFFFF, 18'd0, 1'b1}, 51)},
          "idle header layout");
    check(hlend(128, 2)[31:13] == {11'd128, 8'd2} && hlend(128, 2)[12:0] == hec_by_division(64'({11'd128, 8'd2}), 19),
          $sformatf("HLend for 128 entries and 2 messages is %h", hlend(128, 2)));

    // frame lengths
    check(xgem_frame_length(0) == 8 && xgem_frame_length(1) == 12 && xgem_frame_length(4) == 12
          && xgem_frame_length(5) == 16 && xgem_frame_length(1518) == 1528, "xgem frame lengths");

    // counter block and layout
    check(counter_block(51'h7_FFFF_FFFF_FFFF, 135431) == {13'b0, 51'h7_FFFF_FFFF_FFFF, 50'b0, 14'd8464},
          "counter block at the last xgtc offset");
    check(counter_block(51'd1, 31) == 128'h0000_0000_0000_0001_0000_0000_0000_0001, "counter block of superframe 1, block 1");
    check(lane_cycle_of_offset(0) == 24 && lane_cycle_of_offset(215) == 239 && lane_cycle_of_offset(216) == 272
          && lane_cycle_of_offset(XGTC_BYTES - 1) == FRAME_CYCLES - 33, "lane cycles of xgtc offsets");
    check(first_cycle_of_phase(626) + CODEWORD_CYCLES == FRAME_CYCLES, "codeword 626 ends the phy frame");

    // lane checker, clean and with one fault at a time
    build_lane();
    foreach (faults[i]) begin
      errors = run_checker(faults[i].frame, faults[i].cycle, faults[i].flip, KEY_TWO ^ faults[i].key_flip, sent);
      if (i == 0) begin
        check(errors == 0 && sent == 4, $sformatf("checker accepts the synthetic lane (%0d errors, %0d sdus)", errors, sent));
      end else begin
        check(errors > 0, $sformatf("checker flags %s (%0d errors)", faults[i].what, errors));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
