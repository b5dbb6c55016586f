module test_modes_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime SCLK_PERIOD = 10000.0;

  // this offset keeps every fclk edge off the lclk and pclk edges
  localparam realtime FCLK_START = 123.0;
  localparam realtime TOLERANCE = 10.0;

  // test_mode changes at least this far from any clock edge, because the functional gate opens only one
  // reset-to-output delay of the enable flop (50 ps in the models) after test_mode falls
  localparam realtime MARGIN = 100.0;
  localparam realtime SEARCH_STEP = 5.0;
  localparam realtime SEARCH_LIMIT = 100000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int SHIFT_PULSES = 12;
  localparam int START_CODEWORD = 620;
  localparam int TAIL_BYTES = 700;
  localparam int LANE_BYTES = 4096;
  localparam logic [50:0] PON_ID [2] = '{51'h5_1234_5678_9abc, 51'h2_0fed_cba9_8765};
  localparam logic [127:0] KEY [2] = '{128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c,
                                       128'h0001_0203_0405_0607_0809_0a0b_0c0d_0e0f};
  localparam int LCLK_DOMAIN = 0;
  localparam int FCLK_DOMAIN = 1;
  localparam int PCLK_DOMAIN = 2;
  localparam string DOMAIN [3] = '{"LCLK", "FCLK", "PCLK"};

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
  logic        capture_lclk = 1'b0;
  logic        capture_fclk = 1'b0;
  logic        capture_double = 1'b0;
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
    .test_capture_lclk   (capture_lclk),
    .test_capture_fclk   (capture_fclk),
    .test_capture_double (capture_double),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

`include "apb_master.svh"

  // switch monitors
  bit armed = 1'b0;

  pulse_monitor #(
    .NAME      ("LCLK switch"),
    .FUNC_HALF (LCLK_PERIOD / 2),
    .SCLK_HALF (SCLK_PERIOD / 2),
    .TOLERANCE (TOLERANCE)
  ) lclk_monitor (
    .clk_out    (dut.u_lclk_ctrl.clk_out),
    .func_gated (dut.u_lclk_ctrl.func_gated),
    .scan_gated (dut.u_lclk_ctrl.scan_gated),
    .armed      (armed)
  );

  pulse_monitor #(
    .NAME      ("FCLK switch"),
    .FUNC_HALF (FCLK_PERIOD / 2),
    .SCLK_HALF (SCLK_PERIOD / 2),
    .TOLERANCE (TOLERANCE)
  ) fclk_monitor (
    .clk_out    (dut.u_fclk_ctrl.clk_out),
    .func_gated (dut.u_fclk_ctrl.func_gated),
    .scan_gated (dut.u_fclk_ctrl.scan_gated),
    .armed      (armed)
  );

  pulse_monitor #(
    .NAME      ("PCLK switch"),
    .FUNC_HALF (PCLK_PERIOD / 2),
    .SCLK_HALF (SCLK_PERIOD / 2),
    .TOLERANCE (TOLERANCE)
  ) pclk_monitor (
    .clk_out    (dut.u_pclk_mux.pclk_out),
    .func_gated (dut.u_pclk_mux.pclk_gated),
    .scan_gated (dut.u_pclk_mux.sclk_gated),
    .armed      (armed)
  );

  // key SRAM clocks
  // capture leaves the apb registers' paths into the key SRAMs untimed against sclk_lane, because
  // scan_en shuts these SRAMs' clock gates whenever the lane switch passes sclk
  int key_sram_edges = 0;
  int key_sram_sclk_edges = 0;

  always @(posedge dut.u_key0.u_sram.gated_clk or posedge dut.u_key1.u_sram.gated_clk) begin
    key_sram_edges++;
    if (dut.u_lclk_ctrl.scan_gated !== 1'b0) begin
      key_sram_sclk_edges++;
    end
  end

  // source clock edges
  int source_rises [4] = '{0, 0, 0, 0};
  realtime lclk_edge = 0.0;
  realtime fclk_edge = 0.0;
  realtime pclk_edge = 0.0;
  realtime sclk_edge = 0.0;

  always @(posedge lclk) source_rises[0]++;
  always @(posedge fclk) source_rises[1]++;
  always @(posedge pclk) source_rises[2]++;
  always @(posedge sclk) source_rises[3]++;
  always @(lclk) lclk_edge = $realtime;
  always @(fclk) fclk_edge = $realtime;
  always @(pclk) pclk_edge = $realtime;
  always @(sclk) sclk_edge = $realtime;

  // pulse counts
  typedef struct {
    int func [3];
    int scan [3];
    int short_pulses [3];
    int flags [3];
    int rises [4];
  } counts_t;

  function automatic counts_t sample();
    counts_t counts;
    counts.func = '{lclk_monitor.func_pulses, fclk_monitor.func_pulses, pclk_monitor.func_pulses};
    counts.scan = '{lclk_monitor.scan_pulses, fclk_monitor.scan_pulses, pclk_monitor.scan_pulses};
    counts.short_pulses = '{lclk_monitor.short_pulses, fclk_monitor.short_pulses, pclk_monitor.short_pulses};
    counts.flags = '{
      lclk_monitor.short_pulses + lclk_monitor.long_pulses + lclk_monitor.merged_pulses + lclk_monitor.unknown_levels,
      fclk_monitor.short_pulses + fclk_monitor.long_pulses + fclk_monitor.merged_pulses + fclk_monitor.unknown_levels,
      pclk_monitor.short_pulses + pclk_monitor.long_pulses + pclk_monitor.merged_pulses + pclk_monitor.unknown_levels
    };
    counts.rises = source_rises;
    return counts;
  endfunction

  string case_name;

  function automatic void report_window(input string phase, input counts_t from, input counts_t to);
    string line = $sformatf("COUNT %s, %s:", case_name, phase);
    for (int d = 0; d < 3; d++) begin
      line = {line, $sformatf(" %s %0d functional (source %0d), %0d sclk, %0d flagged;", DOMAIN[d],
                              to.func[d] - from.func[d], to.rises[d] - from.rises[d],
                              to.scan[d] - from.scan[d], to.flags[d] - from.flags[d])};
    end
    $display("%s sclk edges %0d", line, to.rises[3] - from.rises[3]);
  endfunction

  function automatic void report(input string phase, input counts_t mark);
    report_window(phase, mark, sample());
  endfunction

  // with follow set, the functional pulses must match the source's rising edges plus func
  function automatic void expect_window(input counts_t from, input counts_t to, input string phase,
                                        input int domain, input bit follow, input int func, input int scan,
                                        input int short_count, input int other_flags);
    int func_seen = to.func[domain] - from.func[domain];
    int func_expected = follow ? to.rises[domain] - from.rises[domain] + func : func;
    int scan_seen = to.scan[domain] - from.scan[domain];
    int short_seen = to.short_pulses[domain] - from.short_pulses[domain];
    int other_seen = to.flags[domain] - from.flags[domain] - short_seen;
    check(func_seen == func_expected && scan_seen == scan && short_seen == short_count && other_seen == other_flags,
          $sformatf("%s, %s, %s: %0d functional, %0d sclk, %0d short, %0d other flagged pulses, expected %0d, %0d, %0d, %0d",
                    case_name, phase, DOMAIN[domain], func_seen, scan_seen, short_seen, other_seen,
                    func_expected, scan, short_count, other_flags));
  endfunction

  function automatic void expect_pulses(input counts_t mark, input string phase, input int domain,
                                        input bit follow, input int func, input int scan,
                                        input int short_count, input int other_flags);
    expect_window(mark, sample(), phase, domain, follow, func, scan, short_count, other_flags);
  endfunction

  function automatic void expect_silent(input counts_t mark, input string phase);
    counts_t now = sample();
    for (int d = 0; d < 3; d++) begin
      check(now.flags[d] == mark.flags[d], $sformatf("%s, %s, %s: %0d flagged pulses", case_name, phase, DOMAIN[d],
                                                      now.flags[d] - mark.flags[d]));
    end
  endfunction

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(negedge lclk);
  endtask

  task automatic wait_fclk(input int cycles);
    repeat (cycles) @(negedge fclk);
  endtask

  // clock at a level, away from its last and its next edge
  function automatic bit settled(input logic clock, input realtime last_edge, input realtime half,
                                 input logic level);
    realtime age = $realtime - last_edge;
    return clock === level && age >= MARGIN && age <= half - MARGIN;
  endfunction

  // sclk is driven here, so a stopped sclk has no next edge
  function automatic bit sclk_settled(input logic level);
    realtime age = $realtime - sclk_edge;
    return sclk === level && age >= MARGIN && (level == 1'b0 || age <= SCLK_PERIOD / 2 - MARGIN);
  endfunction

  task automatic wait_instant(input logic lclk_level, input logic fclk_level, input logic pclk_level,
                              input logic sclk_level, input string what);
    realtime start = $realtime;
    while (!(settled(lclk, lclk_edge, LCLK_PERIOD / 2, lclk_level)
             && settled(fclk, fclk_edge, FCLK_PERIOD / 2, fclk_level)
             && settled(pclk, pclk_edge, PCLK_PERIOD / 2, pclk_level)
             && sclk_settled(sclk_level))) begin
      if ($realtime - start > SEARCH_LIMIT) begin
        check(1'b0, $sformatf("%s: no instant for %s", case_name, what));
        return;
      end
      #(SEARCH_STEP);
    end
    $display("%s: %s at %t with lclk %b, fclk %b, pclk %b, sclk %b", case_name, what, $realtime, lclk, fclk, pclk,
             sclk);
  endtask

  task automatic enter(input logic lclk_level, input logic fclk_level, input logic pclk_level,
                       input logic sclk_level, input bit with_scan_en);
    wait_instant(lclk_level, fclk_level, pclk_level, sclk_level, "test_mode rises");
    test_mode = 1'b1;
    if (with_scan_en) begin
      scan_en = 1'b1;
    end
  endtask

  task automatic leave(input logic lclk_level, input logic fclk_level, input logic pclk_level,
                       input logic sclk_level);
    wait_instant(lclk_level, fclk_level, pclk_level, sclk_level, "test_mode falls");
    test_mode = 1'b0;
  endtask

  task automatic sclk_pulses(input int count);
    repeat (count) begin
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
  endtask

  // joint reset of the three domains, as at power-up
  task automatic joint_reset();
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
    repeat (6) @(negedge pclk);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
  endtask

  // every case starts in func from a joint reset, with sclk stopped low
  task automatic fresh_start();
    armed = $realtime == 0.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    capture_lclk = 1'b0;
    capture_fclk = 1'b0;
    capture_double = 1'b0;
    sclk = 1'b0;
    s_axis_tvalid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    joint_reset();
    repeat (2) @(negedge pclk);
    armed = 1'b1;
  endtask

  // lane capture
  logic [7:0] lane_byte [2][LANE_BYTES];
  int         lane_count [2] = '{0, 0};
  int         sof_index [2] = '{-1, -1};
  int         lane_unknown = 0;
  bit         watching = 1'b0;

  always @(negedge lclk) begin
    if (watching) begin
      for (int lane = 0; lane < 2; lane++) begin
        if ($isunknown(tx_valid[lane]) || (tx_valid[lane] && $isunknown({tx_sof[lane], tx_data[lane]}))) begin
          lane_unknown++;
        end else if (tx_valid[lane] && lane_count[lane] < LANE_BYTES) begin
          lane_byte[lane][lane_count[lane]] = tx_data[lane];
          if (tx_sof[lane] && sof_index[lane] < 0) begin
            sof_index[lane] = lane_count[lane];
          end
          lane_count[lane]++;
        end
      end
    end
  end

  // sdus and their expected lanes
  typedef struct {
    logic [7:0]  payload [];
    logic [1:0]  key_index;
    logic [6:0]  onu;
    logic [15:0] port_id;
  } sdu_t;

  sdu_t expected [2][$];

  task automatic send_sdu(input bit lane, input int length, input logic [7:0] first, input logic [1:0] key_index,
                          input logic [6:0] onu, input logic [15:0] port_id);
    sdu_t sdu;
    int beats = (length + 7) / 8;
    sdu.payload = new[length];
    foreach (sdu.payload[i]) sdu.payload[i] = first + 8'(7 * i);
    sdu.key_index = key_index;
    sdu.onu = onu;
    sdu.port_id = port_id;
    expected[lane].push_back(sdu);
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
          s_axis_tdata[8 * i +: 8] = sdu.payload[8 * beat + i];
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

  function automatic logic [63:0] lane_word(input int lane, input int index, input int bytes);
    logic [63:0] word = '0;
    for (int i = 0; i < bytes; i++) begin
      word = {word[55:0], lane_byte[lane][index + i]};
    end
    return word;
  endfunction

  // the xgem frames of the start frame and the next one, decrypted and joined into sdus
  task automatic check_lane(input int lane);
    logic [7:0] xgtc [int];
    logic [7:0] assembly [$];
    int first_cycle = weft_model::first_cycle_of_phase(START_CODEWORD);
    int idle_frames = 0;
    int sdu_frames = 0;
    int region_start;
    logic [31:0] hlend;

    for (int i = 0; i < lane_count[lane]; i++) begin
      int cycle = first_cycle + i;
      int frame = cycle / weft_model::FRAME_CYCLES;
      int in_frame = cycle % weft_model::FRAME_CYCLES;
      int codeword = (in_frame - weft_model::SYNC_BYTES) / weft_model::CODEWORD_CYCLES;
      int position = (in_frame - weft_model::SYNC_BYTES) % weft_model::CODEWORD_CYCLES;
      if (in_frame >= weft_model::SYNC_BYTES && position < weft_model::CODEWORD_DATA) begin
        xgtc[frame * weft_model::XGTC_BYTES + codeword * weft_model::CODEWORD_DATA + position] = lane_byte[lane][i];
      end
    end

    hlend = {xgtc[weft_model::XGTC_BYTES], xgtc[weft_model::XGTC_BYTES + 1], xgtc[weft_model::XGTC_BYTES + 2],
             xgtc[weft_model::XGTC_BYTES + 3]};
    check(hlend === weft_model::hlend(0, 0), $sformatf("lane %0d: HLend 0x%08h of the first full frame", lane, hlend));

    for (int frame = 0; frame < 2; frame++) begin
      int base = frame * weft_model::XGTC_BYTES;
      int position = frame == 0 ? START_CODEWORD * weft_model::CODEWORD_DATA : 4;
      logic [127:0] block = '0;
      int block_index = -1;
      while (position < weft_model::XGTC_BYTES && xgtc.exists(base + position + 7)) begin
        logic [63:0] header = '0;
        int pli;
        int length;
        for (int i = 0; i < 8; i++) begin
          header = {header[55:0], xgtc[base + position + i]};
        end
        if (!weft_model::xgem_hec_good(header)) begin
          check(1'b0, $sformatf("lane %0d: XGEM header 0x%016h with a bad HEC at offset %0d of frame %0d", lane,
                                header, position, frame));
          break;
        end
        pli = header[63:50];
        length = weft_model::xgem_frame_length(pli);
        if (!xgtc.exists(base + position + length - 1)) begin
          break;
        end
        if (header[47:32] == weft_model::IDLE_PORT_ID) begin
          idle_frames++;
        end else if (expected[lane].size() == 0) begin
          check(1'b0, $sformatf("lane %0d: XGEM frame for port-ID 0x%04h after the last SDU", lane, header[47:32]));
        end else begin
          sdu_t next = expected[lane][0];
          sdu_frames++;
          check(header[47:32] == next.port_id && header[49:48] == next.key_index,
                $sformatf("lane %0d: XGEM header 0x%016h, expected port-ID 0x%04h and key index %0d", lane, header,
                          next.port_id, next.key_index));
          for (int i = 0; i < pli; i++) begin
            int offset = position + 8 + i;
            logic [7:0] value = xgtc[base + offset];
            if (header[49:48] != 2'd0) begin
              if (offset / 16 != block_index) begin
                block_index = offset / 16;
                block = weft_model::aes_encrypt(KEY[lane], weft_model::counter_block(51'(frame), offset));
              end
              value ^= block[127 - 8 * (offset % 16) -: 8];
            end
            assembly.push_back(value);
          end
          if (header[13]) begin
            bit same = assembly.size() == next.payload.size();
            for (int i = 0; same && i < assembly.size(); i++) begin
              same = assembly[i] === next.payload[i];
            end
            check(same, $sformatf("lane %0d: SDU of port-ID 0x%04h, %0d bytes, differs from the %0d sent", lane,
                                  next.port_id, assembly.size(), next.payload.size()));
            assembly.delete();
            void'(expected[lane].pop_front());
          end
        end
        position += length;
      end
    end
    check(expected[lane].size() == 0, $sformatf("lane %0d: %0d SDUs not seen", lane, expected[lane].size()));
    $display("%s: lane %0d carried %0d SDU frames and %0d idle frames", case_name, lane, sdu_frames, idle_frames);
  endtask

  // configuration, keys and sdus on both ports after the exit
  task automatic run_traffic();
    int sof_expected = (weft_model::CODEWORDS - START_CODEWORD) * weft_model::CODEWORD_CYCLES;

    wait_status(32'h3);
    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
    for (int lane = 0; lane < 2; lane++) begin
      write_reg(12'h110 + 12'(8 * lane), PON_ID[lane][31:0], 1'b0, "PON_ID_LO");
      write_reg(12'h114 + 12'(8 * lane), 32'(PON_ID[lane][50:32]), 1'b0, "PON_ID_HI");
      write_reg(12'h104 + 12'(4 * lane), START_CODEWORD, 1'b0, "FRAME_PHASE");
    end
    check(bwm_open == 2'b11, $sformatf("bwm_open is %b after the reset", bwm_open));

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
    send_sdu(1'b0, 20, 8'h11, 2'd0, 7'd3, 16'h1234);
    send_sdu(1'b1, 28, 8'h52, 2'd0, 7'd4, 16'h2345);
    send_sdu(1'b0, 32, 8'h93, 2'd1, 7'd5, 16'h0555);
    send_sdu(1'b1, 44, 8'hd4, 2'd2, 7'd7, 16'h0777);

    for (int i = 0; i < 60 && !(sof_index[0] >= 0 && sof_index[1] >= 0
                                && lane_count[0] >= sof_index[0] + TAIL_BYTES
                                && lane_count[1] >= sof_index[1] + TAIL_BYTES); i++) begin
      wait_lclk(100);
    end
    watching = 1'b0;
    check(lane_unknown == 0, $sformatf("%0d unknown lane samples", lane_unknown));

    for (int lane = 0; lane < 2; lane++) begin
      check(sof_index[lane] == sof_expected, $sformatf("lane %0d: sof %0d bytes after the start, expected %0d", lane,
                                                       sof_index[lane], sof_expected));
      if (sof_index[lane] < 0 || lane_count[lane] < sof_index[lane] + TAIL_BYTES) begin
        check(1'b0, $sformatf("lane %0d: %0d bytes captured", lane, lane_count[lane]));
        continue;
      end
      check(lane_word(lane, sof_index[lane], 8) == weft_model::PSYNC,
            $sformatf("lane %0d: PSync 0x%016h", lane, lane_word(lane, sof_index[lane], 8)));
      check(lane_word(lane, sof_index[lane] + 8, 8) == weft_model::with_hec(51'd1),
            $sformatf("lane %0d: superframe counter structure 0x%016h", lane, lane_word(lane, sof_index[lane] + 8, 8)));
      check(lane_word(lane, sof_index[lane] + 16, 8) == weft_model::with_hec(PON_ID[lane]),
            $sformatf("lane %0d: PON-ID structure 0x%016h", lane, lane_word(lane, sof_index[lane] + 16, 8)));
      check_lane(lane);
    end

    read_reg(12'h140, 32'd2, 1'b0, "SDU_SENT0");
    read_reg(12'h150, 32'd2, 1'b0, "SDU_SENT1");
    read_reg(12'h144, 32'd0, 1'b0, "NOKEY_DROP0");
    read_reg(12'h154, 32'd0, 1'b0, "NOKEY_DROP1");
    read_reg(12'h14c, 32'd0, 1'b0, "KEY3_DROP0");
    read_reg(12'h15c, 32'd0, 1'b0, "KEY3_DROP1");
  endtask

  // cases

  task automatic case_legal();
    counts_t start = sample();
    counts_t entry;
    counts_t exit_point;

    wait_fclk(20);
    report("func after power-up", start);
    for (int d = 0; d < 3; d++) expect_pulses(start, "func after power-up", d, 1'b1, 0, 0, 0, 0);

    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    entry = sample();
    wait_fclk(4);
    sclk_pulses(SHIFT_PULSES);
    #(SCLK_PERIOD / 2);
    report("shift", entry);
    for (int d = 0; d < 3; d++) expect_pulses(entry, "shift", d, 1'b0, 0, SHIFT_PULSES, 0, 0);

    scan_en = 1'b0;
    wait_fclk(12);
    leave(1'b0, 1'b0, 1'b0, 1'b0);
    exit_point = sample();
    report("test mode", entry);
    for (int d = 0; d < 3; d++) expect_pulses(entry, "test mode", d, 1'b0, 0, SHIFT_PULSES, 0, 0);

    wait_fclk(4);
    joint_reset();
    run_traffic();
    @(negedge lclk);
    #1;
    report("func after the exit", exit_point);
    for (int d = 0; d < 3; d++) expect_pulses(exit_point, "func after the exit", d, 1'b1, 0, 0, 0, 0);
    report("whole case", start);
    expect_silent(start, "whole case");
  endtask

  task automatic case_enter_lclk_low();
    counts_t entry;
    wait_fclk(10);
    enter(1'b0, 1'b1, 1'b0, 1'b0, 1'b1);
    entry = sample();
    wait_lclk(8);
    report("after entry", entry);
    expect_pulses(entry, "after entry", LCLK_DOMAIN, 1'b0, 1, 0, 0, 0);
    expect_pulses(entry, "after entry", FCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(entry, "after entry", PCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    sclk_pulses(4);
    report("shift", entry);
    expect_pulses(entry, "shift", LCLK_DOMAIN, 1'b0, 1, 4, 0, 0);
    expect_pulses(entry, "shift", FCLK_DOMAIN, 1'b0, 0, 4, 0, 0);
    expect_pulses(entry, "shift", PCLK_DOMAIN, 1'b0, 0, 4, 0, 0);
  endtask

  task automatic case_enter_pclk_high();
    counts_t entry;
    wait_fclk(10);
    enter(1'b1, 1'b1, 1'b1, 1'b0, 1'b1);
    entry = sample();
    wait_fclk(10);
    report("after entry", entry);
    expect_pulses(entry, "after entry", LCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(entry, "after entry", FCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(entry, "after entry", PCLK_DOMAIN, 1'b0, 0, 0, 1, 0);
  endtask

  task automatic case_enter_sclk_high();
    counts_t mark;
    counts_t entry;
    counts_t after;
    wait_fclk(10);
    @(negedge pclk);
    #(2 * MARGIN);
    mark = sample();
    fork
      begin
        sclk = 1'b1;
        #(SCLK_PERIOD / 2);
        sclk = 1'b0;
      end
      begin
        enter(1'b1, 1'b1, 1'b0, 1'b1, 1'b1);
        entry = sample();
      end
    join
    #1;
    report_window("sclk high before entry", mark, entry);
    for (int d = 0; d < 3; d++) expect_window(mark, entry, "sclk high before entry", d, 1'b1, 0, 0, 0, 0);
    report("rest of the sclk pulse", entry);
    expect_pulses(entry, "rest of the sclk pulse", LCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(entry, "rest of the sclk pulse", FCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(entry, "rest of the sclk pulse", PCLK_DOMAIN, 1'b0, 0, 1, 1, 0);
    after = sample();
    sclk_pulses(3);
    report("shift", after);
    for (int d = 0; d < 3; d++) expect_pulses(after, "shift", d, 1'b0, 0, 3, 0, 0);
  endtask

  task automatic case_exit_lclk_high();
    counts_t exit_point;
    wait_fclk(10);
    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    sclk_pulses(2);
    #(SCLK_PERIOD / 2);
    scan_en = 1'b0;
    wait_fclk(12);
    leave(1'b1, 1'b0, 1'b0, 1'b0);
    exit_point = sample();
    wait_lclk(8);
    @(negedge fclk);
    #1;
    report("after exit", exit_point);
    expect_pulses(exit_point, "after exit", LCLK_DOMAIN, 1'b1, 1, 0, 1, 0);
    expect_pulses(exit_point, "after exit", FCLK_DOMAIN, 1'b1, 0, 0, 0, 0);
    expect_pulses(exit_point, "after exit", PCLK_DOMAIN, 1'b1, 0, 0, 0, 0);
  endtask

  task automatic case_scan_en_first();
    counts_t first;
    counts_t entry;
    wait_fclk(10);
    scan_en = 1'b1;
    first = sample();
    sclk_pulses(5);
    #(SCLK_PERIOD / 2);
    report("scan_en before test_mode", first);
    for (int d = 0; d < 3; d++) expect_pulses(first, "scan_en before test_mode", d, 1'b1, 0, 0, 0, 0);
    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    entry = sample();
    sclk_pulses(3);
    report("shift", entry);
    for (int d = 0; d < 3; d++) expect_pulses(entry, "shift", d, 1'b0, 0, 3, 0, 0);
  endtask

  task automatic case_scan_en_sclk_high();
    counts_t entry;
    wait_fclk(10);
    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    entry = sample();
    sclk_pulses(2);
    #(SCLK_PERIOD / 2) sclk = 1'b1;
    #(SCLK_PERIOD / 4) scan_en = 1'b0;
    #(SCLK_PERIOD / 4) sclk = 1'b0;
    sclk_pulses(2);
    #(SCLK_PERIOD / 2) sclk = 1'b1;
    #(SCLK_PERIOD / 4) scan_en = 1'b1;
    #(SCLK_PERIOD / 4) sclk = 1'b0;
    sclk_pulses(2);
    #(SCLK_PERIOD / 2);
    report("shift", entry);
    expect_pulses(entry, "shift", LCLK_DOMAIN, 1'b0, 0, 5, 0, 0);
    expect_pulses(entry, "shift", FCLK_DOMAIN, 1'b0, 0, 5, 0, 0);
    expect_pulses(entry, "shift", PCLK_DOMAIN, 1'b0, 0, 8, 0, 0);
  endtask

  task automatic case_scan_en_short_high();
    counts_t mark;
    capture_fclk = 1'b1;
    wait_fclk(10);
    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    wait_fclk(10);

    @(posedge fclk);
    #(MARGIN);
    mark = sample();
    scan_en = 1'b1;
    #(FCLK_PERIOD / 2 - 2 * MARGIN);
    scan_en = 1'b0;
    wait_fclk(12);
    report("scan_en high between two fclk edges", mark);
    expect_pulses(mark, "scan_en high between two fclk edges", LCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(mark, "scan_en high between two fclk edges", FCLK_DOMAIN, 1'b0, 0, 0, 0, 0);

    @(posedge fclk);
    #(MARGIN);
    mark = sample();
    scan_en = 1'b1;
    #(3 * FCLK_PERIOD);
    scan_en = 1'b0;
    wait_fclk(12);
    report("scan_en high for 3 fclk cycles", mark);
    expect_pulses(mark, "scan_en high for 3 fclk cycles", LCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(mark, "scan_en high for 3 fclk cycles", FCLK_DOMAIN, 1'b0, 1, 0, 0, 0);
  endtask

  task automatic case_scan_en_short_low();
    counts_t mark;
    realtime risen;
    wait_fclk(10);
    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    sclk_pulses(2);
    #(SCLK_PERIOD / 2);
    capture_fclk = 1'b1;
    wait_fclk(2);

    @(posedge fclk);
    #(MARGIN);
    mark = sample();
    scan_en = 1'b0;
    #(FCLK_PERIOD / 2 - 2 * MARGIN);
    scan_en = 1'b1;
    wait_fclk(12);
    report("scan_en low between two fclk edges", mark);
    expect_pulses(mark, "scan_en low between two fclk edges", LCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(mark, "scan_en low between two fclk edges", FCLK_DOMAIN, 1'b0, 0, 0, 0, 0);

    @(posedge fclk);
    #(MARGIN);
    mark = sample();
    scan_en = 1'b0;
    #(1.5 * FCLK_PERIOD);
    scan_en = 1'b1;
    risen = $realtime;
    wait_fclk(12);
    report("scan_en low for 1.5 fclk cycles", mark);
    expect_pulses(mark, "scan_en low for 1.5 fclk cycles", LCLK_DOMAIN, 1'b0, 0, 0, 0, 0);
    expect_pulses(mark, "scan_en low for 1.5 fclk cycles", FCLK_DOMAIN, 1'b0, 1, 0, 0, 0);
    check(fclk_monitor.last_func_rise > risen,
          $sformatf("%s: the fclk capture pulse rose at %t, scan_en rose again at %t", case_name,
                    fclk_monitor.last_func_rise, risen));
    $display("%s: capture pulse %0.1f ps after scan_en rose again", case_name, fclk_monitor.last_func_rise - risen);
  endtask

  task automatic case_both_captures();
    counts_t mark;
    wait_fclk(10);
    enter(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    sclk_pulses(2);
    #(SCLK_PERIOD / 2);
    capture_lclk = 1'b1;
    capture_fclk = 1'b1;
    wait_fclk(2);
    mark = sample();
    scan_en = 1'b0;
    wait_fclk(12);
    sclk_pulses(1);
    #(SCLK_PERIOD / 2);
    report("capture", mark);
    expect_pulses(mark, "capture", LCLK_DOMAIN, 1'b0, 1, 0, 0, 0);
    expect_pulses(mark, "capture", FCLK_DOMAIN, 1'b0, 1, 0, 0, 0);
    expect_pulses(mark, "capture", PCLK_DOMAIN, 1'b0, 0, 1, 0, 0);
  endtask

  int cases_passed = 0;
  int cases_failed = 0;

  task automatic run_case(input string name);
    string only;
    int failed_before = failed;
    if ($value$plusargs("case=%s", only) && only != name) begin
      return;
    end
    case_name = name;
    $display("CASE %s from %t", name, $realtime);
    fresh_start();
    case (name)
      "legal": case_legal();
      "enter_lclk_low": case_enter_lclk_low();
      "enter_pclk_high": case_enter_pclk_high();
      "enter_sclk_high": case_enter_sclk_high();
      "exit_lclk_high": case_exit_lclk_high();
      "scan_en_first": case_scan_en_first();
      "scan_en_sclk_high": case_scan_en_sclk_high();
      "scan_en_short_high": case_scan_en_short_high();
      "scan_en_short_low": case_scan_en_short_low();
      "both_captures": case_both_captures();
      default: check(1'b0, $sformatf("unknown case %s", name));
    endcase
    if (failed == failed_before) begin
      cases_passed++;
      $display("PASS %s", name);
    end else begin
      cases_failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    $timeformat(-12, 1, " ps", 0);
    run_case("legal");
    run_case("enter_lclk_low");
    run_case("enter_pclk_high");
    run_case("enter_sclk_high");
    run_case("exit_lclk_high");
    run_case("scan_en_first");
    run_case("scan_en_sclk_high");
    run_case("scan_en_short_high");
    run_case("scan_en_short_low");
    run_case("both_captures");
    if (cases_passed + cases_failed == 0) begin
      cases_failed++;
      $display("FAIL no case ran");
    end
    $display("key SRAMs: %0d clock edges, %0d while the lane switch passed sclk", key_sram_edges, key_sram_sclk_edges);
    if ($test$plusargs("case=")) begin
      $display("key_sram_clock is judged over all cases only");
    end else if (key_sram_edges > 0 && key_sram_sclk_edges == 0) begin
      cases_passed++;
      $display("PASS key_sram_clock");
    end else begin
      cases_failed++;
      $display("FAIL key_sram_clock");
    end
    $display("%0d checks passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    $finish;
  end

  initial begin
    #(400us);
    $display("FAIL time-out in case %s", case_name);
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $finish;
  end

endmodule
