module top_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int START_CODEWORD = 620;
  localparam int CODEWORDS = 627;
  localparam int CODEWORD_CYCLES = 248;
  localparam int LANE_BYTES = 8192;
  localparam logic [63:0] PSYNC = 64'hC5E5_1840_FD59_BB49;
  localparam logic [50:0] PON_ID = 51'h5_1234_5678_9abc;
  localparam logic [63:0] MAP_ENTRY = 64'h0123_4567_89ab_cdef;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = !lclk;
  always #(FCLK_PERIOD / 2) fclk = !fclk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tdest = 1'b0;
  logic [24:0] s_axis_tuser = '0;

  logic [7:0]  tx0_data;
  logic        tx0_valid;
  logic        tx0_sof;
  logic [7:0]  tx1_data;
  logic        tx1_valid;
  logic        tx1_sof;

  logic        bwm_valid = 1'b0;
  logic        bwm_port = 1'b0;
  logic [6:0]  bwm_addr = '0;
  logic [63:0] bwm_data = '0;
  logic        bwm_commit = 1'b0;
  logic [7:0]  bwm_count = '0;
  logic [1:0]  bwm_open;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] scan_out;

  weft_tc dut (
    .lclk                (lclk),
    .fclk                (fclk),
    .pclk                (pclk),
    .sclk                (sclk),
    .lrst_n              (lrst_n),
    .frst_n              (frst_n),
    .prst_n              (prst_n),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tuser        (s_axis_tuser),
    .tx0_data            (tx0_data),
    .tx0_valid           (tx0_valid),
    .tx0_sof             (tx0_sof),
    .tx1_data            (tx1_data),
    .tx1_valid           (tx1_valid),
    .tx1_sof             (tx1_sof),
    .bwm_valid           (bwm_valid),
    .bwm_port            (bwm_port),
    .bwm_addr            (bwm_addr),
    .bwm_data            (bwm_data),
    .bwm_commit          (bwm_commit),
    .bwm_count           (bwm_count),
    .bwm_open            (bwm_open),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .test_capture_lclk   (1'b0),
    .test_capture_fclk   (1'b0),
    .test_capture_double (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

`include "apb_master.svh"

  function automatic logic [12:0] hec(input logic [50:0] field, input int bits);
    logic [11:0] remainder = '0;
    logic parity = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback = field[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0} ^ (feedback ? 12'h539 : 12'h000);
      parity ^= field[i];
    end
    return {remainder, parity ^ (^remainder)};
  endfunction

  // lane 0 bytes from its first valid cycle after the reset on
  logic [7:0] lane_byte [LANE_BYTES];
  int         lane_count = 0;
  int         sof_index = -1;
  int         lane1_valid = 0;
  bit         watching = 1'b0;

  always @(negedge lclk) begin
    if (watching && tx0_valid && lane_count < LANE_BYTES) begin
      lane_byte[lane_count] = tx0_data;
      if (tx0_sof && sof_index < 0) begin
        sof_index = lane_count;
      end
      lane_count++;
    end
    lane1_valid += watching && tx1_valid;
  end

  function automatic logic [63:0] lane_word(input int index, input int bytes);
    logic [63:0] word = '0;
    for (int i = 0; i < bytes; i++) begin
      word = {word[55:0], lane_byte[index + i]};
    end
    return word;
  endfunction

  // first index at which the given bytes stand on lane 0, or -1
  function automatic int lane_find(input logic [7:0] pattern [], input int from);
    for (int index = from; index + pattern.size() <= lane_count; index++) begin
      int hits = 0;
      for (int i = 0; i < pattern.size(); i++) begin
        hits += lane_byte[index + i] == pattern[i];
      end
      if (hits == pattern.size()) begin
        return index;
      end
    end
    return -1;
  endfunction

  // one SDU on the ingress stream
  task automatic send_sdu(input logic [7:0] payload [], input bit port, input logic [1:0] key,
                          input logic [6:0] onu, input logic [15:0] port_id);
    int beats;
    beats = (payload.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fclk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = port;
      s_axis_tuser = {key, onu, port_id};
      s_axis_tlast = beat == beats - 1;
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < payload.size()) begin
          s_axis_tdata[8*i +: 8] = payload[8 * beat + i];
          s_axis_tkeep[i] = 1'b1;
        end
      end
      while (!s_axis_tready) begin
        @(negedge fclk);
      end
    end
    @(negedge fclk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // bandwidth map pins
  task automatic map_access(input bit write, input bit commit, input bit port, input logic [6:0] address,
                            input logic [63:0] data, input logic [7:0] count);
    @(negedge lclk);
    bwm_valid = write;
    bwm_commit = commit;
    bwm_port = port;
    bwm_addr = address;
    bwm_data = data;
    bwm_count = count;
  endtask

  task automatic map_idle();
    @(negedge lclk);
    bwm_valid = 1'b0;
    bwm_commit = 1'b0;
  endtask

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(negedge lclk);
  endtask

  // reset and the register map
  task automatic test_registers();
    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
    read_reg(12'h004, 32'h3, 1'b0, "STATUS");
    write_reg(12'h004, 32'h0, 1'b1, "STATUS is read-only");
    read_reg(12'h00c, '0, 1'b1, "unmapped PCLK address");
    read_reg(12'h800, '0, 1'b1, "unmapped address above FCLK");
    read_reg(12'h1f0, '0, 1'b1, "unmapped LCLK address");
    read_reg(12'h4f0, '0, 1'b1, "unmapped FCLK address");
    read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL after reset");
    write_reg(12'h108, 32'd700, 1'b0, "FRAME_PHASE1");
    read_reg(12'h108, 32'd626, 1'b0, "FRAME_PHASE1 clamped");
    write_reg(12'h108, 32'd0, 1'b0, "FRAME_PHASE1");
    write_reg(12'h110, PON_ID[31:0], 1'b0, "PON_ID0_LO");
    write_reg(12'h114, 32'(PON_ID[50:32]), 1'b0, "PON_ID0_HI");
    read_reg(12'h114, 32'(PON_ID[50:32]), 1'b0, "PON_ID0_HI");
    write_reg(12'h144, 32'h0, 1'b1, "NOKEY_DROP0 is read-only");
    write_reg(12'h14c, 32'h0, 1'b1, "KEY3_DROP0 is read-only");
    write_reg(12'h15c, 32'h0, 1'b1, "KEY3_DROP1 is read-only");
    read_reg(12'h14c, 32'h0, 1'b0, "KEY3_DROP0 after reset");
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU after reset");
    write_reg(12'h400, 32'd64, 1'b0, "MAX_SDU");
    read_reg(12'h400, 32'd64, 1'b0, "MAX_SDU");
    write_reg(12'h408, 32'h0, 1'b1, "LENGTH_DROP1 is read-only");
  endtask

  // key loads into both key stores
  task automatic test_key_load();
    write_reg(12'h010, 32'h2b7e_1516, 1'b0, "KEY0");
    write_reg(12'h014, 32'h28ae_d2a6, 1'b0, "KEY1");
    write_reg(12'h018, 32'habf7_1588, 1'b0, "KEY2");
    write_reg(12'h01c, 32'h09cf_4f3c, 1'b0, "KEY3");
    read_reg(12'h018, 32'habf7_1588, 1'b0, "KEY2");
    write_reg(12'h020, 32'h0000_0005, 1'b0, "KEY_LOAD port 0, ONU 5, index 1");
    check(dut.u_key0.loaded[10] && $countones(dut.u_key0.loaded) == 1, "key 10 of port 0 marked loaded");
    check(dut.u_key0.u_sram.u_macro.memory[10] == 128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c,
          "key 10 of port 0 written");
    write_reg(12'h010, 32'h0001_0203, 1'b0, "KEY0");
    write_reg(12'h020, 32'h0000_1107, 1'b0, "KEY_LOAD port 1, ONU 7, index 2");
    check(dut.u_key1.loaded[15] && $countones(dut.u_key1.loaded) == 1, "key 15 of port 1 marked loaded");
    check(dut.u_key1.u_sram.u_macro.memory[15] == 128'h0001_0203_28ae_d2a6_abf7_1588_09cf_4f3c,
          "key 15 of port 1 written");
  endtask

  // a PLOAM message and a one-entry map for the first frame of lane 0
  logic [383:0] ploam_message;

  task automatic prepare_header();
    for (int w = 0; w < 12; w++) begin
      ploam_message[383 - 32 * w -: 32] = {8'(4 * w), 8'(4 * w + 1), 8'(4 * w + 2), 8'(4 * w + 3)} ^ 32'h5a5a_5a5a;
      write_reg(12'h200 + 12'(4 * w), ploam_message[383 - 32 * w -: 32], 1'b0, "PLOAM_0_0 word");
    end
    write_reg(12'h300, 32'h1, 1'b0, "PLOAM_COMMIT slot 0 of port 0");
    read_reg(12'h300, 32'h1, 1'b0, "PLOAM_0_0 owned");
    write_reg(12'h204, 32'h0, 1'b1, "write to an owned slot");

    check(bwm_open == 2'b11, $sformatf("bwm_open is %b before the map writes", bwm_open));
    map_access(1'b1, 1'b0, 1'b0, 7'd0, MAP_ENTRY, 8'd0);
    map_access(1'b1, 1'b0, 1'b0, 7'd1, ~MAP_ENTRY, 8'd0);
    map_idle();
    map_access(1'b0, 1'b1, 1'b0, 7'd0, '0, 8'd1);
    map_idle();
    wait_lclk(4);
    check(bwm_open == 2'b10, $sformatf("bwm_open is %b after the commit of port 0", bwm_open));
    read_reg(12'h148, 32'd1, 1'b0, "MAP_IGNORED0 counts the write in the next cycle");
    read_reg(12'h158, 32'd0, 1'b0, "MAP_IGNORED1");
  endtask

  // lane 0 from codeword 620: a partial frame, then a full frame with sof
  task automatic test_lane();
    logic [7:0] clear_payload [];
    logic [7:0] secret_payload [];
    logic [7:0] long_payload [];
    logic [7:0] header [];
    int index;

    write_reg(12'h104, START_CODEWORD, 1'b0, "FRAME_PHASE0");
    write_reg(12'h100, 32'h1, 1'b0, "LANE_CTRL lane 0");
    read_reg(12'h100, 32'h1, 1'b0, "LANE_CTRL");

    clear_payload = new[20];
    foreach (clear_payload[i]) clear_payload[i] = 8'ha0 + 8'(i);
    secret_payload = new[32];
    foreach (secret_payload[i]) secret_payload[i] = 8'hc0 + 8'(i);
    long_payload = new[72];
    foreach (long_payload[i]) long_payload[i] = 8'(i);
    send_sdu(clear_payload, 1'b0, 2'd0, 7'd3, 16'h1234);
    send_sdu(long_payload, 1'b0, 2'd0, 7'd3, 16'h1235);
    send_sdu(secret_payload, 1'b0, 2'd2, 7'd5, 16'h0777);
    send_sdu(secret_payload, 1'b0, 2'd1, 7'd5, 16'h0555);
    send_sdu(secret_payload, 1'b0, 2'd3, 7'd5, 16'h0333);

    for (int i = 0; i < 40 && (sof_index < 0 || lane_count < sof_index + 400); i++) begin
      wait_lclk(100);
    end
    check(sof_index == (CODEWORDS - START_CODEWORD) * CODEWORD_CYCLES,
          $sformatf("sof %0d bytes after the lane start, expected %0d", sof_index,
                    (CODEWORDS - START_CODEWORD) * CODEWORD_CYCLES));
    check(lane1_valid == 0, "lane 1 stays stopped");
    if (sof_index < 0) begin
      return;
    end

    // synchronization block and framing header
    check(lane_word(sof_index, 8) == PSYNC, $sformatf("PSync 0x%016h", lane_word(sof_index, 8)));
    check(lane_word(sof_index + 8, 8) == {51'd1, hec(51'd1, 51)},
          $sformatf("superframe counter structure 0x%016h", lane_word(sof_index + 8, 8)));
    check(lane_word(sof_index + 16, 8) == {PON_ID, hec(PON_ID, 51)},
          $sformatf("PON-ID structure 0x%016h", lane_word(sof_index + 16, 8)));
    check(lane_word(sof_index + 24, 4) == {11'd1, 8'd1, hec(51'({11'd1, 8'd1}), 19)},
          $sformatf("HLend 0x%08h", lane_word(sof_index + 24, 4)));
    check(lane_word(sof_index + 28, 8) == MAP_ENTRY, $sformatf("map entry 0x%016h", lane_word(sof_index + 28, 8)));
    for (int w = 0; w < 6; w++) begin
      check(lane_word(sof_index + 36 + 8 * w, 8) == ploam_message[383 - 64 * w -: 64],
            $sformatf("PLOAM bytes %0d to %0d", 8 * w, 8 * w + 7));
    end
    read_reg(12'h300, 32'h0, 1'b0, "PLOAM_0_0 released after it was sent");

    // the clear SDU whole, the encrypted one changed, the others dropped
    index = lane_find(clear_payload, 0);
    check(index >= 8, "clear SDU payload on lane 0");
    if (index >= 8) begin
      check(lane_word(index - 8, 8) == {14'd20, 2'd0, 16'h1234, 18'd0, 1'b1,
                                        hec(51'({14'd20, 2'd0, 16'h1234, 18'd0, 1'b1}), 51)},
            $sformatf("XGEM header 0x%016h of the clear SDU", lane_word(index - 8, 8)));
    end
    header = new[6];
    {header[0], header[1], header[2], header[3], header[4], header[5]} = {14'd32, 2'd1, 16'h0555, 16'h0000};
    index = lane_find(header, 0);
    check(index >= 0, "XGEM header of the encrypted SDU on lane 0");
    if (index >= 0) begin
      check(lane_word(index + 8, 8) != {secret_payload[0], secret_payload[1], secret_payload[2], secret_payload[3],
                                        secret_payload[4], secret_payload[5], secret_payload[6], secret_payload[7]},
            "encrypted SDU payload differs from the plain text");
    end
    read_reg(12'h140, 32'd2, 1'b0, "SDU_SENT0");
    {header[0], header[1], header[2], header[3], header[4], header[5]} = {14'd32, 2'd3, 16'h0333, 16'h0000};
    check(lane_find(header, 0) < 0, "no XGEM frame of the SDU with key index 3");
    read_reg(12'h144, 32'd1, 1'b0, "NOKEY_DROP0, key index 2 never loaded");
    read_reg(12'h14c, 32'd1, 1'b0, "KEY3_DROP0, one SDU with key index 3");
    read_reg(12'h15c, 32'd0, 1'b0, "KEY3_DROP1");
    read_reg(12'h404, 32'd1, 1'b0, "LENGTH_DROP0, 72 bytes above MAX_SDU");
    read_reg(12'h408, 32'd0, 1'b0, "LENGTH_DROP1");
  endtask

  // each domain's reset alone
  task automatic test_domain_resets();
    @(negedge fclk);
    frst_n = 1'b0;
    repeat (4) @(negedge pclk);
    read_reg(12'h004, 32'h1, 1'b0, "STATUS with FCLK in reset");
    read_reg(12'h400, '0, 1'b1, "MAX_SDU with FCLK in reset");
    read_reg(12'h100, 32'h1, 1'b0, "LANE_CTRL with FCLK in reset");
    frst_n = 1'b1;
    wait_status(32'h3);
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU after FCLK reset");

    @(negedge lclk);
    lrst_n = 1'b0;
    repeat (4) @(negedge pclk);
    check(bwm_open == 2'b00 && !tx0_valid, "lane 0 and bwm_open off in LCLK reset");
    read_reg(12'h004, 32'h2, 1'b0, "STATUS with LCLK in reset");
    write_reg(12'h100, 32'h1, 1'b1, "LANE_CTRL with LCLK in reset");
    write_reg(12'h020, 32'h5, 1'b1, "KEY_LOAD with LCLK in reset");
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU with LCLK in reset");
    read_reg(12'h018, 32'habf7_1588, 1'b0, "KEY2 with LCLK in reset");
    read_reg(12'h14c, '0, 1'b1, "KEY3_DROP0 with LCLK in reset");
    read_reg(12'h15c, '0, 1'b1, "KEY3_DROP1 with LCLK in reset");
    lrst_n = 1'b1;
    wait_status(32'h3);
    read_reg(12'h14c, 32'h0, 1'b0, "KEY3_DROP0 cleared by LCLK reset");
    read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL after LCLK reset");
    read_reg(12'h104, 32'h0, 1'b0, "FRAME_PHASE0 after LCLK reset");
    check(dut.u_key0.loaded == '0, "keys marked not loaded after LCLK reset");
    write_reg(12'h104, START_CODEWORD, 1'b0, "FRAME_PHASE0");

    @(negedge pclk);
    prst_n = 1'b0;
    repeat (6) @(negedge pclk);
    prst_n = 1'b1;
    repeat (4) @(negedge pclk);
    read_reg(12'h018, 32'h0, 1'b0, "KEY2 after PCLK reset");
    read_reg(12'h104, START_CODEWORD, 1'b0, "FRAME_PHASE0 kept through PCLK reset");
  endtask

  // a slot of the stopped lane 1 stays owned through either reset alone and
  // is freed only by both together
  task automatic pulse_resets(input bit lane, input bit apb);
    @(negedge pclk);
    lrst_n = !lane;
    prst_n = !apb;
    repeat (6) @(negedge pclk);
    lrst_n = 1'b1;
    prst_n = 1'b1;
    wait_status(32'h3);
  endtask

  task automatic test_joint_reset();
    write_reg(12'h2c0, 32'h1234_5678, 1'b0, "PLOAM_1_1 word 0");
    write_reg(12'h300, 32'h8, 1'b0, "PLOAM_COMMIT slot 1 of port 1");
    pulse_resets(1'b1, 1'b0);
    read_reg(12'h300, 32'h8, 1'b0, "PLOAM_1_1 owned after an LCLK reset");
    pulse_resets(1'b0, 1'b1);
    read_reg(12'h300, 32'h8, 1'b0, "PLOAM_1_1 owned after a PCLK reset");
    read_reg(12'h2c0, 32'h1234_5678, 1'b0, "PLOAM_1_1 kept through a PCLK reset");
    pulse_resets(1'b1, 1'b1);
    read_reg(12'h300, 32'h0, 1'b0, "PLOAM_1_1 free after both resets");
    read_reg(12'h2c0, 32'h0, 1'b0, "PLOAM_1_1 cleared by both resets");
    write_reg(12'h300, 32'h8, 1'b0, "PLOAM_COMMIT after both resets");
    read_reg(12'h300, 32'h8, 1'b0, "PLOAM_1_1 owned again");
  endtask

  // the units' assertions hold only once every domain has seen its reset,
  // and the flops start random
  initial begin
    $assertoff;
    repeat (10) @(negedge pclk);
    $asserton;
    check(!tx0_valid && !tx1_valid && bwm_open == 2'b00 && !s_axis_tready && !apb_pready,
          "every port closed in reset");
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_status(32'h3);
    watching = 1'b1;
    wait_lclk(400);

    test_registers();
    test_key_load();
    prepare_header();
    test_lane();
    test_domain_resets();
    test_joint_reset();

    check(scan_out == 16'h0000, "scan_out tied low");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(400us);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
