module shift_bench #(
  parameter int ROUND_UNITS = 2
) (
  input  bit plant
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime SCLK_PERIOD = 10000.0;
  localparam realtime FCLK_START = 123.0;
  localparam realtime MARGIN = 100.0;
  localparam realtime SEARCH_STEP = 5.0;
  localparam realtime SEARCH_LIMIT = 100000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int SHIFT_PULSES = 2500;
  localparam int START_CODEWORD = 620;
  localparam int CODEWORDS = 627;
  localparam int CODEWORD_CYCLES = 248;
  localparam int TAIL_BYTES = 700;
  localparam int LANE_BYTES = 4096;
  localparam logic [50:0] PON_ID [2] = '{51'h5_1234_5678_9abc, 51'h2_0fed_cba9_8765};
  localparam logic [127:0] KEY [2] = '{128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c,
                                       128'h0001_0203_0405_0607_0809_0a0b_0c0d_0e0f};

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = !lclk;

  initial begin
    #(FCLK_START);
    forever #(FCLK_PERIOD / 2) fclk = !fclk;
  end

  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_out;

  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tdest = 1'b0;
  logic [24:0] s_axis_tuser = '0;

  logic [7:0]  tx_data [2];
  logic        tx_valid [2];
  logic        tx_sof [2];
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

  weft_tc #(
    .ROUND_UNITS (ROUND_UNITS)
  ) dut (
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
    .tx0_data            (tx_data[0]),
    .tx0_valid           (tx_valid[0]),
    .tx0_sof             (tx_sof[0]),
    .tx1_data            (tx_data[1]),
    .tx1_valid           (tx_valid[1]),
    .tx1_sof             (tx_sof[1]),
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
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .test_capture_lclk   (1'b0),
    .test_capture_fclk   (1'b0),
    .test_capture_double (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

`include "apb_master.svh"

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(negedge lclk);
  endtask

  task automatic wait_fclk(input int cycles);
    repeat (cycles) @(negedge fclk);
  endtask

  // clock edges, for changing test_mode away from them
  realtime lclk_edge = 0.0;
  realtime fclk_edge = 0.0;
  realtime pclk_edge = 0.0;
  realtime sclk_edge = 0.0;

  always @(posedge lclk or negedge lclk) lclk_edge = $realtime;
  always @(posedge fclk or negedge fclk) fclk_edge = $realtime;
  always @(posedge pclk or negedge pclk) pclk_edge = $realtime;
  always @(posedge sclk or negedge sclk) sclk_edge = $realtime;

  function automatic bit settled(input logic clock, input realtime last_edge, input realtime half,
                                 input logic level);
    realtime age = $realtime - last_edge;
    return clock === level && age >= MARGIN && age <= half - MARGIN;
  endfunction

  task automatic wait_instant(input logic lclk_level, input logic fclk_level, input logic pclk_level,
                              input string what);
    realtime start = $realtime;
    while (!(settled(lclk, lclk_edge, LCLK_PERIOD / 2, lclk_level)
             && settled(fclk, fclk_edge, FCLK_PERIOD / 2, fclk_level)
             && settled(pclk, pclk_edge, PCLK_PERIOD / 2, pclk_level)
             && sclk === 1'b0 && $realtime - sclk_edge >= MARGIN)) begin
      if ($realtime - start > SEARCH_LIMIT) begin
        check(1'b0, $sformatf("no instant for %s", what));
        return;
      end
      #(SEARCH_STEP);
    end
    $display("%m: %s at %t with lclk %b, fclk %b, pclk %b, sclk %b", what, $realtime, lclk, fclk, pclk, sclk);
  endtask

  task automatic joint_reset();
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
    repeat (10) @(negedge pclk);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
  endtask

  // lane capture
  logic [7:0] lane_byte [2][LANE_BYTES];
  int         lane_count [2] = '{0, 0};
  int         sof_index [2] = '{-1, -1};
  bit         watching = 1'b0;

  always @(negedge lclk) begin
    if (watching) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (tx_valid[lane] === 1'b1 && lane_count[lane] < LANE_BYTES) begin
          lane_byte[lane][lane_count[lane]] = tx_data[lane];
          if (tx_sof[lane] === 1'b1 && sof_index[lane] < 0) begin
            sof_index[lane] = lane_count[lane];
          end
          lane_count[lane]++;
        end
      end
    end
  end

  task automatic clear_lanes();
    watching = 1'b0;
    lane_count = '{0, 0};
    sof_index = '{-1, -1};
  endtask

  function automatic logic [7:0] payload_byte(input logic [7:0] first, input int index);
    return first + 8'(7 * index);
  endfunction

  // first index at which the given bytes stand on the lane, or -1
  function automatic int lane_find(input int lane, input logic [7:0] pattern []);
    for (int index = 0; index + pattern.size() <= lane_count[lane]; index++) begin
      int hits = 0;
      for (int i = 0; i < pattern.size(); i++) begin
        hits += lane_byte[lane][index + i] == pattern[i];
      end
      if (hits == pattern.size()) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic send_sdu(input bit lane, input int length, input logic [7:0] first, input logic [1:0] key_index,
                          input logic [6:0] onu, input logic [15:0] port_id);
    int beats = (length + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fclk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = lane;
      s_axis_tuser = {key_index, onu, port_id};
      s_axis_tlast = beat == beats - 1;
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < length) begin
          s_axis_tdata[8 * i +: 8] = payload_byte(first, 8 * beat + i);
          s_axis_tkeep[i] = 1'b1;
        end
      end
      while (s_axis_tready !== 1'b1) begin
        @(negedge fclk);
      end
    end
    @(negedge fclk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // both lanes from START_CODEWORD with a key on each port
  task automatic configure();
    wait_status(32'h3);
    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
    for (int lane = 0; lane < 2; lane++) begin
      write_reg(12'h110 + 12'(8 * lane), PON_ID[lane][31:0], 1'b0, "PON_ID_LO");
      write_reg(12'h114 + 12'(8 * lane), 32'(PON_ID[lane][50:32]), 1'b0, "PON_ID_HI");
      write_reg(12'h104 + 12'(4 * lane), START_CODEWORD, 1'b0, "FRAME_PHASE");
    end
    for (int w = 0; w < 4; w++) begin
      write_reg(12'h010 + 12'(4 * w), KEY[0][127 - 32 * w -: 32], 1'b0, "key staging");
    end
    write_reg(12'h020, 32'h0000_0005, 1'b0, "KEY_LOAD port 0, ONU 5, index 1");
    for (int w = 0; w < 4; w++) begin
      write_reg(12'h010 + 12'(4 * w), KEY[1][127 - 32 * w -: 32], 1'b0, "key staging");
    end
    write_reg(12'h020, 32'h0000_1107, 1'b0, "KEY_LOAD port 1, ONU 7, index 2");
    watching = 1'b1;
    write_reg(12'h100, 32'h3, 1'b0, "LANE_CTRL both lanes");
  endtask

  // sdus on both lanes, clear and encrypted, until the lanes carry them past their sof
  bit sending = 1'b0;

  task automatic keep_sending();
    int round = 0;
    while (sending) begin
      send_sdu(1'b0, 96 + 8 * (round % 5), 8'h11 + 8'(round), 2'd1, 7'd5, 16'h0555);
      send_sdu(1'b1, 120 + 8 * (round % 3), 8'h52 + 8'(round), 2'd2, 7'd7, 16'h0777);
      send_sdu(1'b0, 40, 8'h93 + 8'(round), 2'd0, 7'd3, 16'h1234);
      send_sdu(1'b1, 56, 8'hd4 + 8'(round), 2'd0, 7'd4, 16'h2345);
      round++;
    end
  endtask

  task automatic traffic_before();
    configure();
    sending = 1'b1;
    fork
      keep_sending();
    join_none
    for (int i = 0; i < 60 && !(sof_index[0] >= 0 && sof_index[1] >= 0
                                && lane_count[0] >= sof_index[0] + TAIL_BYTES
                                && lane_count[1] >= sof_index[1] + TAIL_BYTES); i++) begin
      wait_lclk(100);
    end
    sending = 1'b0;
    wait fork;
    for (int lane = 0; lane < 2; lane++) begin
      check(sof_index[lane] >= 0 && lane_count[lane] >= sof_index[lane] + TAIL_BYTES,
            $sformatf("lane %0d before test mode: %0d bytes, sof at %0d", lane, lane_count[lane], sof_index[lane]));
    end
    check(dut.u_ingress.u_read0.desc_valid === 1'b1 && dut.u_ingress.u_read1.desc_valid === 1'b1,
          "SDUs waiting on both ports as test mode starts");
  endtask

  // shift from the running lanes, then func again on the shifted state
  task automatic shift();
    wait_instant(1'b1, 1'b1, 1'b0, "test_mode and scan_en rise");
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_PULSES) begin
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2);
    scan_en = 1'b0;
    wait_fclk(12);
    wait_instant(1'b0, 1'b0, 1'b0, "test_mode falls");
    test_mode = 1'b0;
    wait_lclk(400);
    $display("%m: joint reset at %t", $realtime);
  endtask

  task automatic traffic_after();
    int sof_expected = (CODEWORDS - START_CODEWORD) * CODEWORD_CYCLES;
    logic [7:0] clear [];
    logic [7:0] header [];

    clear_lanes();
    configure();
    send_sdu(1'b0, 20, 8'h21, 2'd0, 7'd3, 16'h1234);
    send_sdu(1'b1, 28, 8'h62, 2'd0, 7'd4, 16'h2345);
    send_sdu(1'b0, 32, 8'ha3, 2'd1, 7'd5, 16'h0555);
    send_sdu(1'b1, 44, 8'he4, 2'd2, 7'd7, 16'h0777);
    for (int i = 0; i < 60 && !(sof_index[0] >= 0 && sof_index[1] >= 0
                                && lane_count[0] >= sof_index[0] + TAIL_BYTES
                                && lane_count[1] >= sof_index[1] + TAIL_BYTES); i++) begin
      wait_lclk(100);
    end
    watching = 1'b0;

    for (int lane = 0; lane < 2; lane++) begin
      check(sof_index[lane] == sof_expected, $sformatf("lane %0d after the reset: sof %0d bytes after the start, expected %0d",
                                                       lane, sof_index[lane], sof_expected));
    end
    clear = new[20];
    foreach (clear[i]) clear[i] = payload_byte(8'h21, i);
    check(lane_find(0, clear) >= 0, "clear SDU on lane 0 after the reset");
    clear = new[28];
    foreach (clear[i]) clear[i] = payload_byte(8'h62, i);
    check(lane_find(1, clear) >= 0, "clear SDU on lane 1 after the reset");
    header = new[6];
    {header[0], header[1], header[2], header[3], header[4], header[5]} = {14'd32, 2'd1, 16'h0555, 16'h0000};
    check(lane_find(0, header) >= 0, "encrypted SDU's XGEM header on lane 0 after the reset");
    {header[0], header[1], header[2], header[3], header[4], header[5]} = {14'd44, 2'd2, 16'h0777, 16'h0000};
    check(lane_find(1, header) >= 0, "encrypted SDU's XGEM header on lane 1 after the reset");
    read_reg(12'h140, 32'd2, 1'b0, "SDU_SENT0");
    read_reg(12'h150, 32'd2, 1'b0, "SDU_SENT1");
    read_reg(12'h144, 32'd0, 1'b0, "NOKEY_DROP0");
    read_reg(12'h154, 32'd0, 1'b0, "NOKEY_DROP1");
  endtask

  // violations planted after the reset, each of which its assertion must report. run.sh reads the
  // expected names and the window from the log, since the bench cannot see an assertion fail
  bit ready = 1'b0;
  bit planted = 1'b0;
  logic [9:0] overflow_pointer;

  initial begin
    $display("PLANT expect %m.dut.u_aligner1.block_present");
    $display("PLANT expect %m.dut.u_packer0.byte_underflow");
    $display("PLANT expect %m.dut.u_sched0.own_slot");
    $display("PLANT expect %m.dut.u_engine.g_slot_check[0].slot_check");
    $display("PLANT expect %m.dut.u_engine.g_unit[0].u_round_unit.entry_check");
    $display("PLANT expect %m.dut.u_ingress.u_read0.take_check");
    $display("PLANT expect %m.dut.u_ingress.u_write.ring_overflow");
  end

  task automatic plant_violations();
    ready = 1'b1;
    wait (plant);

    @(negedge lclk);
    overflow_pointer = dut.u_ingress.u_write.free_pointer[0] + 10'd512;
    force dut.u_aligner1.lane_valid = 1'b1;
    force dut.u_aligner1.lane_encrypt = 1'b1;
    force dut.u_aligner1.lane_block_end = 1'b0;
    force dut.u_aligner1.count = 3'd0;
    force dut.u_packer0.byte_pop = 1'b1;
    force dut.u_packer0.byte_valid = 1'b0;
    force dut.u_sched0.req_valid = 1'b1;
    force dut.u_sched0.slot_now = 1'b0;
    force dut.u_engine.g_unit[0].u_round_unit.entry = 1'b1;
    force dut.u_engine.g_unit[0].u_round_unit.mid_valid = 1'b1;
    force dut.u_engine.g_unit[0].u_round_unit.mid_last = 1'b0;
    force dut.u_ingress.u_read0.desc_take = 1'b1;
    force dut.u_ingress.u_read0.desc_valid = 1'b0;
    force dut.u_ingress.u_write.write = 1'b1;
    force dut.u_ingress.u_write.beat_port = 1'b0;
    force dut.u_ingress.u_write.beat_pointer = overflow_pointer;
    wait_lclk(3);

    release dut.u_aligner1.lane_valid;
    release dut.u_aligner1.lane_encrypt;
    release dut.u_aligner1.lane_block_end;
    release dut.u_aligner1.count;
    release dut.u_packer0.byte_pop;
    release dut.u_packer0.byte_valid;
    release dut.u_sched0.req_valid;
    release dut.u_sched0.slot_now;
    release dut.u_engine.g_unit[0].u_round_unit.entry;
    release dut.u_engine.g_unit[0].u_round_unit.mid_valid;
    release dut.u_engine.g_unit[0].u_round_unit.mid_last;
    release dut.u_ingress.u_read0.desc_take;
    release dut.u_ingress.u_read0.desc_valid;
    release dut.u_ingress.u_write.write;
    release dut.u_ingress.u_write.beat_port;
    release dut.u_ingress.u_write.beat_pointer;
    wait_lclk(1);
    planted = 1'b1;
  endtask

  initial begin
    joint_reset();
    traffic_before();
    shift();
    joint_reset();
    traffic_after();
    plant_violations();
  end

endmodule

module shift_tb;

  timeunit 1ps;
  timeprecision 1fs;

  bit plant = 1'b0;

  shift_bench #(.ROUND_UNITS(2)) units2 (.plant(plant));
  shift_bench #(.ROUND_UNITS(3)) units3 (.plant(plant));

  // the flops start random, so the assertions wait for the first reset
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff;
    #(60ns);
    $asserton;
    wait (units2.ready && units3.ready);
    $display("PLANT open at %t", $realtime);
    plant = 1'b1;
    wait (units2.planted && units3.planted);
    $display("PLANT close at %t", $realtime);
    $display("%0d passed, %0d failed", units2.passed + units3.passed, units2.failed + units3.failed);
    $finish;
  end

  initial begin
    #(400us);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", units2.passed + units3.passed, units2.failed + units3.failed + 1);
    $finish;
  end

endmodule
