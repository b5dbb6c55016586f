module reset_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int START_CODEWORD = 620;
  localparam int CODEWORDS = 627;
  localparam int CODEWORD_CYCLES = 248;
  localparam int RESET_PCLK_CYCLES = 6;
  localparam int STREAM_ROUNDS = 8;
  localparam logic [63:0] PSYNC = 64'hC5E5_1840_FD59_BB49;
  localparam logic [50:0] PON_ID = 51'h2_7654_3210_fedc;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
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
    .sclk                (1'b0),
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
    .bwm_valid           (1'b0),
    .bwm_port            (1'b0),
    .bwm_addr            (7'd0),
    .bwm_data            (64'd0),
    .bwm_commit          (1'b0),
    .bwm_count           (8'd0),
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

  // lane 0 bytes, counted from the first valid byte after each lane start
  int  lane_count = 0;
  int  sof_index = -1;
  logic [63:0] sof_word = '0;
  int  sof_bytes = 0;

  always @(negedge lclk) begin
    if (tx0_valid) begin
      if (tx0_sof && sof_index < 0) begin
        sof_index = lane_count;
        sof_bytes = 1;
        sof_word = {56'd0, tx0_data};
      end else if (sof_bytes > 0 && sof_bytes < 8) begin
        sof_word = {sof_word[55:0], tx0_data};
        sof_bytes++;
      end
      lane_count++;
    end
  end

  task automatic restart_lane_watch();
    lane_count = 0;
    sof_index = -1;
    sof_bytes = 0;
  endtask

  // one SDU of the given length on port 0
  task automatic send_sdu(input int length, input logic [1:0] key, input logic [6:0] onu, input logic [15:0] port_id);
    int beats = (length + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fclk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 1'b0;
      s_axis_tuser = {key, onu, port_id};
      s_axis_tlast = beat == beats - 1;
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < length) begin
          s_axis_tdata[8*i +: 8] = 8'(3 * (8 * beat + i) + port_id);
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

  // SDUs that the lane sends, drops for an unloaded key and drops for key index 3, in turn
  task automatic send_mix(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      send_sdu(24 + 8 * (round % 3), 2'd0, 7'd3, 16'h0100 + 16'(round));
      send_sdu(32, 2'd1, 7'd5, 16'h0200 + 16'(round));
      send_sdu(16, 2'd2, 7'd5, 16'h0300 + 16'(round));
      send_sdu(16, 2'd3, 7'd5, 16'h0400 + 16'(round));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit timed_out;
    apb(1'b0, address, '0, 4'd0, value, error, timed_out);
    check(!error && !timed_out, $sformatf("read 0x%03h: pslverr %0b, time-out %0b", address, error, timed_out));
  endtask

  // counters of lane 0 in register order: sent, no key, key index 3
  localparam logic [11:0] COUNTER_ADDRESS [3] = '{12'h140, 12'h144, 12'h14c};
  localparam string COUNTER_NAME [3] = '{"SDU_SENT0", "NOKEY_DROP0", "KEY3_DROP0"};

  task automatic read_counters(output logic [31:0] value [3]);
    for (int i = 0; i < 3; i++) begin
      read_value(COUNTER_ADDRESS[i], value[i]);
    end
  endtask

  task automatic wait_lane_start(input string what);
    for (int i = 0; i < 40 && (sof_index < 0 || sof_bytes < 8); i++) begin
      repeat (100) @(negedge lclk);
    end
    check(sof_index == (CODEWORDS - START_CODEWORD) * CODEWORD_CYCLES,
          $sformatf("%s: sof %0d bytes after the lane start, expected %0d", what, sof_index,
                    (CODEWORDS - START_CODEWORD) * CODEWORD_CYCLES));
    check(sof_word == PSYNC, $sformatf("%s: PSync 0x%016h", what, sof_word));
  endtask

  task automatic start_lane(input string what);
    write_reg(12'h104, START_CODEWORD, 1'b0, {what, ": FRAME_PHASE0"});
    write_reg(12'h110, PON_ID[31:0], 1'b0, {what, ": PON_ID0_LO"});
    write_reg(12'h114, 32'(PON_ID[50:32]), 1'b0, {what, ": PON_ID0_HI"});
    restart_lane_watch();
    write_reg(12'h100, 32'h1, 1'b0, {what, ": LANE_CTRL lane 0"});
  endtask

  logic [31:0] earlier [3];
  logic [31:0] later [3];
  logic [31:0] settled [3];
  bit          sending = 1'b0;

  initial begin
    $assertoff;
    repeat (10) @(negedge pclk);
    $asserton;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_status(32'h3);

    // key index 1 of ONU 5 on port 0, then lane 0 with traffic
    write_reg(12'h010, 32'h2b7e_1516, 1'b0, "KEY0");
    write_reg(12'h014, 32'h28ae_d2a6, 1'b0, "KEY1");
    write_reg(12'h018, 32'habf7_1588, 1'b0, "KEY2");
    write_reg(12'h01c, 32'h09cf_4f3c, 1'b0, "KEY3");
    write_reg(12'h020, 32'h0000_0005, 1'b0, "KEY_LOAD port 0, ONU 5, index 1");
    start_lane("first start");
    send_mix(2);
    wait_lane_start("first start");
    for (int tries = 0; tries < 20; tries++) begin
      read_counters(earlier);
      if (earlier[0] >= 4 && earlier[1] >= 2 && earlier[2] >= 2) begin
        break;
      end
      repeat (500) @(negedge lclk);
    end
    check(earlier[0] == 4 && earlier[1] == 2 && earlier[2] == 2,
          $sformatf("counters before the reset: sent %0d, no key %0d, key 3 %0d, expected 4, 2, 2",
                    earlier[0], earlier[1], earlier[2]));
    read_reg(12'h110, PON_ID[31:0], 1'b0, "PON_ID0_LO before the reset");

    // LCLK reset alone while SDUs stream in and lane 0 sends
    sending = 1'b1;
    fork
      begin
        send_mix(STREAM_ROUNDS);
        sending = 1'b0;
      end
    join_none
    repeat (100) @(negedge lclk);
    lrst_n = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    check(sending, "SDUs still streaming at the end of the LCLK reset");
    check(frst_n && prst_n, "FCLK and PCLK resets high through the LCLK reset");
    check(!tx0_valid && bwm_open == 2'b00, "lane 0 and bwm_open off in LCLK reset");
    read_reg(12'h004, 32'h2, 1'b0, "STATUS with LCLK in reset");
    lrst_n = 1'b1;
    wait_status(32'h3);

    // every gated bank of the register file at its reset value, with the lane off
    read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL after the LCLK reset");
    read_reg(12'h104, 32'h0, 1'b0, "FRAME_PHASE0 after the LCLK reset");
    read_reg(12'h110, 32'h0, 1'b0, "PON_ID0_LO after the LCLK reset");
    read_reg(12'h114, 32'h0, 1'b0, "PON_ID0_HI after the LCLK reset");
    for (int i = 0; i < 3; i++) begin
      read_reg(COUNTER_ADDRESS[i], 32'h0, 1'b0, {COUNTER_NAME[i], " after the LCLK reset"});
    end
    read_reg(12'h148, 32'h0, 1'b0, "MAP_IGNORED0 after the LCLK reset");
    read_reg(12'h150, 32'h0, 1'b0, "SDU_SENT1 after the LCLK reset");
    read_reg(12'h15c, 32'h0, 1'b0, "KEY3_DROP1 after the LCLK reset");
    read_reg(12'h018, 32'habf7_1588, 1'b0, "KEY2 kept through the LCLK reset");
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU kept through the LCLK reset");

    // the lane starts as from the power-up reset and drains what is left
    start_lane("restart");
    wait_lane_start("restart");
    read_reg(12'h110, PON_ID[31:0], 1'b0, "PON_ID0_LO written after the reset");
    settled[0] = '1;
    for (int tries = 0; tries < 20; tries++) begin
      repeat (2000) @(negedge lclk);
      read_counters(later);
      if (later == settled && !sending) begin
        break;
      end
      settled = later;
    end
    check(!sending && later[0] + later[1] + later[2] <= 4 * STREAM_ROUNDS,
          $sformatf("counters after the restart count only SDUs sent since the reset: sent %0d, no key %0d, key 3 %0d",
                    later[0], later[1], later[2]));

    // key index 1 was unloaded by the reset, so its SDU is dropped
    send_sdu(40, 2'd0, 7'd3, 16'h0777);
    send_sdu(40, 2'd1, 7'd5, 16'h0555);
    send_sdu(40, 2'd3, 7'd5, 16'h0333);
    for (int tries = 0; tries < 20; tries++) begin
      repeat (1000) @(negedge lclk);
      read_counters(settled);
      if (settled[0] > later[0] && settled[1] > later[1] && settled[2] > later[2]) begin
        break;
      end
    end
    check(settled[0] == later[0] + 1, $sformatf("SDU_SENT0 counts on from %0d to %0d, one more expected", later[0], settled[0]));
    check(settled[1] == later[1] + 1,
          $sformatf("NOKEY_DROP0 counts the SDU of the key that the reset unloaded: %0d to %0d", later[1], settled[1]));
    check(settled[2] == later[2] + 1, $sformatf("KEY3_DROP0 counts on from %0d to %0d", later[2], settled[2]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(600us);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
