module lane_restart_case #(
  parameter int ROUND_UNITS = 2
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int CODEWORDS = 627;
  localparam int CODEWORD_DATA = 216;
  localparam int CODEWORD_CYCLES = 248;
  localparam int SYNC_BYTES = 24;
  localparam int FRAME_CYCLES = SYNC_BYTES + CODEWORDS * CODEWORD_CYCLES;
  localparam int START_CODEWORD = 620;
  localparam int PARTIAL_CYCLES = (CODEWORDS - START_CODEWORD) * CODEWORD_CYCLES;
  localparam int FREEZE_AFTER_START = PARTIAL_CYCLES - 512;
  localparam int SDUS = 6;
  localparam int SDU_BYTES = 1000;
  localparam int CAPTURE = 16384;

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

  bit done = 1'b0;

  function automatic void confirm(input bit ok, input string what);
    check(ok, $sformatf("%0d round units: %s", ROUND_UNITS, what));
  endfunction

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

  // sdu n of port p
  function automatic logic [7:0] sdu_byte(input int p, input int n, input int i);
    return 8'(n * 37 + p * 101 + i * 13 + i / 256);
  endfunction

  function automatic logic [15:0] sdu_port_id(input int p, input int n);
    return 16'h0400 + 16'(16 * p + n);
  endfunction

  // both lanes from capture_from on, one entry per lane cycle
  longint lclk_count = 0;
  longint capture_from [2] = '{-1, -1};
  logic [7:0] lane_data [2][CAPTURE];
  bit         lane_valid [2][CAPTURE];
  bit         lane_sof [2][CAPTURE];
  longint     enable_rise [2] = '{-1, -1};
  longint     enable_fall [2] = '{-1, -1};
  logic [1:0] enable_before = 2'b00;

  always @(negedge lclk) begin
    for (int p = 0; p < 2; p++) begin
      longint index;
      index = lclk_count - capture_from[p];
      if (capture_from[p] >= 0 && index < CAPTURE) begin
        lane_valid[p][index] = p == 0 ? tx0_valid : tx1_valid;
        lane_sof[p][index] = p == 0 ? tx0_sof : tx1_sof;
        lane_data[p][index] = p == 0 ? tx0_data : tx1_data;
      end
      if (dut.lane_enable[p] && !enable_before[p]) begin
        enable_rise[p] = index;
      end
      if (!dut.lane_enable[p] && enable_before[p]) begin
        enable_fall[p] = index;
      end
    end
    enable_before = dut.lane_enable;
    lclk_count++;
  end

  function automatic longint captured(input int p);
    return lclk_count - capture_from[p] > CAPTURE ? CAPTURE : lclk_count - capture_from[p];
  endfunction

  task automatic wait_capture(input int p, input longint index);
    while (lclk_count - capture_from[p] < index) begin
      @(negedge lclk);
    end
  endtask

  // ingress
  int committed [2] = '{0, 0};

  task automatic send_sdu(input int p, input int n);
    int beats;
    beats = (SDU_BYTES + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fclk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 1'(p);
      s_axis_tuser = {2'd0, 7'd3, sdu_port_id(p, n)};
      s_axis_tlast = beat == beats - 1;
      s_axis_tkeep = '0;
      s_axis_tdata = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < SDU_BYTES) begin
          s_axis_tdata[8*i +: 8] = sdu_byte(p, n, 8 * beat + i);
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
    repeat (4) @(negedge fclk);
    committed[p]++;
  endtask

  task automatic send_all(input int p);
    for (int n = 0; n < SDUS; n++) begin
      send_sdu(p, n);
    end
  endtask

  // xgem frames of the captured lane, reassembled into sdus
  bit         sdu_open [2] = '{1'b0, 1'b0};
  logic [7:0] sdu_bytes [2][$];
  int         sdu_next [2] = '{0, 0};
  int         sdu_whole [2] = '{0, 0};

  function automatic logic [63:0] word(ref logic [7:0] bytes [$], input int index, input int count);
    logic [63:0] value = '0;
    for (int i = 0; i < count; i++) begin
      value = {value[55:0], bytes[index + i]};
    end
    return value;
  endfunction

  function automatic logic [63:0] lane_word(input int p, input int index, input int count);
    logic [63:0] value = '0;
    for (int i = 0; i < count; i++) begin
      value = {value[55:0], lane_data[p][index + i]};
    end
    return value;
  endfunction

  function automatic void finish_sdu(input int p, input logic [15:0] port_id);
    int n = -1;
    bit same = sdu_bytes[p].size() == SDU_BYTES;
    for (int k = 0; k < SDUS; k++) begin
      if (sdu_port_id(p, k) == port_id) begin
        n = k;
      end
    end
    confirm(n == sdu_next[p], $sformatf("port %0d: sdu with port-id %04h sent where sdu %0d was due",
                                        p, port_id, sdu_next[p]));
    if (n < 0) begin
      return;
    end
    for (int i = 0; i < SDU_BYTES && same; i++) begin
      same = sdu_bytes[p][i] == sdu_byte(p, n, i);
    end
    confirm(same, $sformatf("port %0d: sdu %0d arrives whole, %0d of %0d bytes, payload %s",
                            p, n, sdu_bytes[p].size(), SDU_BYTES, same ? "equal" : "differs"));
    sdu_whole[p] += same;
    sdu_next[p] = n + 1;
  endfunction

  // one frame's xgem region; returns the port-id of its first frame, or -1
  function automatic int parse_region(input int p, ref logic [7:0] bytes [$], input int start,
                                      input bit complete, input string where);
    int offset = start;
    int first = -1;
    while (offset + 8 <= bytes.size()) begin
      logic [63:0] header = word(bytes, offset, 8);
      int pli = int'(header[63:50]);
      logic [15:0] port_id = header[47:32];
      bit last = header[13];
      int length = 8 + 4 * ((pli + 3) / 4);

      if (header[12:0] != hec(header[63:13], 51)) begin
        confirm(1'b0, $sformatf("port %0d, %s: xgem header %016h at region byte %0d has a bad hec",
                                p, where, header, offset - start));
        return first;
      end
      if (offset + length > bytes.size()) begin
        confirm(!complete, $sformatf("port %0d, %s: xgem frame of %0d bytes overruns the region",
                                     p, where, length));
        return first;
      end
      if (first < 0) begin
        first = int'(port_id);
      end

      if (port_id == 16'hFFFF) begin
        confirm(last && !sdu_open[p], $sformatf("port %0d, %s: idle frame with lf %0b while an sdu is open %0b",
                                                 p, where, last, sdu_open[p]));
      end else begin
        if (!sdu_open[p]) begin
          sdu_open[p] = 1'b1;
          sdu_bytes[p].delete();
        end
        for (int i = 0; i < pli; i++) begin
          sdu_bytes[p].push_back(bytes[offset + 8 + i]);
        end
        if (last) begin
          sdu_open[p] = 1'b0;
          finish_sdu(p, port_id);
        end else begin
          confirm(offset + length == bytes.size() && complete,
                  $sformatf("port %0d, %s: fragment with lf 0 ends at region byte %0d of %0d",
                            p, where, offset + length - start, bytes.size() - start));
        end
      end
      offset += length;
    end
    if (complete) begin
      confirm(offset == bytes.size(), $sformatf("port %0d, %s: region filled exactly (%0d of %0d bytes)",
                                                p, where, offset - start, bytes.size() - start));
    end
    return first;
  endfunction

  // one run of the lane: a partial frame from START_CODEWORD, then whole
  // frames; returns the port-id of its first xgem frame
  function automatic int parse_run(input int p, input int run, input int from, input int limit,
                                   input bit running);
    int cycle = from;
    int first = -1;
    for (int frame = 0; cycle < limit; frame++) begin
      logic [7:0] bytes [$];
      int length = frame == 0 ? PARTIAL_CYCLES : FRAME_CYCLES;
      int sync = frame == 0 ? 0 : SYNC_BYTES;
      int stop = cycle + length < limit ? cycle + length : limit;
      int start = 0;
      int region_first;
      int sof_wrong = 0;
      string where = $sformatf("run %0d frame %0d", run, frame);

      bytes.delete();
      for (int i = cycle; i < stop; i++) begin
        sof_wrong += lane_sof[p][i] != (frame > 0 && i == cycle);
        if (i >= cycle + sync && (i - cycle - sync) % CODEWORD_CYCLES < CODEWORD_DATA) begin
          bytes.push_back(lane_data[p][i]);
        end
      end
      confirm(sof_wrong == 0, $sformatf("port %0d, %s: sof only with the first sync byte (%0d cycles wrong)",
                                        p, where, sof_wrong));
      if (frame > 0) begin
        logic [63:0] sfc = lane_word(p, cycle + 8, 8);
        logic [31:0] hlend = 32'(lane_word(p, cycle + 24, 4));
        confirm(sfc == {51'(frame), hec(51'(frame), 51)},
                $sformatf("port %0d, %s: superframe counter structure %016h, counter %0d expected",
                          p, where, sfc, frame));
        start = 4 + 8 * int'(hlend[31:21]) + 48 * int'(hlend[20:13]);
      end
      region_first = parse_region(p, bytes, start, cycle + length <= limit, where);
      if (first < 0) begin
        first = region_first;
      end
      cycle += length;
    end
    if (!running) begin
      confirm(!sdu_open[p], $sformatf("port %0d: run %0d stops with no sdu cut short (%0d bytes of a fragment held)",
                                      p, run, sdu_bytes[p].size()));
      sdu_open[p] = 1'b0;
    end
    return first;
  endfunction

  // runs of valid in the capture
  typedef struct {
    int  from;
    int  limit;
    bit  running;
  } run_t;

  function automatic void find_runs(input int p, output run_t runs [$]);
    int total = int'(captured(p));
    runs.delete();
    for (int i = 0; i < total; i++) begin
      if (lane_valid[p][i] && (i == 0 || !lane_valid[p][i - 1])) begin
        run_t run;
        run.from = i;
        run.limit = total;
        run.running = 1'b1;
        for (int j = i + 1; j < total; j++) begin
          if (!lane_valid[p][j]) begin
            run.limit = j;
            run.running = 1'b0;
            break;
          end
        end
        runs.push_back(run);
      end
    end
  endfunction

  task automatic wait_first_byte(input int p, output longint first);
    while (!(p == 0 ? tx0_valid : tx1_valid)) begin
      @(negedge lclk);
    end
    first = lclk_count - capture_from[p];
  endtask

  // lane 0: cleared early in its partial frame, set again after that
  // frame's freeze point
  task automatic test_set_after_freeze();
    run_t runs [$];
    longint first;
    int restart_first;

    write_reg(12'h104, START_CODEWORD, 1'b0, "FRAME_PHASE0");
    capture_from[0] = lclk_count;
    fork
      send_all(0);
    join_none
    while (committed[0] < 4) begin
      @(negedge fclk);
    end
    write_reg(12'h100, 32'h1, 1'b0, "LANE_CTRL lane 0 set");
    wait_first_byte(0, first);
    wait_capture(0, first + 200);
    write_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL lane 0 cleared");
    wait_capture(0, first + FREEZE_AFTER_START + 60);
    write_reg(12'h100, 32'h1, 1'b0, "LANE_CTRL lane 0 set again");
    wait_capture(0, first + 2 * PARTIAL_CYCLES + 200 + 6000);
    wait fork;

    find_runs(0, runs);
    confirm(runs.size() == 2, $sformatf("lane 0 stops once and starts again (%0d runs)", runs.size()));
    if (runs.size() < 2) begin
      return;
    end
    first = runs[0].from;
    confirm(enable_fall[0] > first && enable_fall[0] < first + FREEZE_AFTER_START - 200,
            $sformatf("lane 0 cleared %0d cycles after its first byte, well before the freeze point",
                      enable_fall[0] - first));
    confirm(enable_rise[0] > first + FREEZE_AFTER_START && enable_rise[0] < first + PARTIAL_CYCLES - 50,
            $sformatf("lane 0 set again %0d cycles after the freeze point, before the frame end",
                      enable_rise[0] - first - FREEZE_AFTER_START));
    confirm(runs[0].limit - runs[0].from == PARTIAL_CYCLES,
            $sformatf("lane 0 stops at the end of its partial frame, after %0d cycles", runs[0].limit - runs[0].from));
    confirm(runs[1].from - runs[0].limit > 0 && runs[1].from - runs[0].limit < 100,
            $sformatf("lane 0 starts again %0d cycles after it stopped", runs[1].from - runs[0].limit));
    confirm(runs[1].running && runs[1].limit - runs[1].from > PARTIAL_CYCLES + 4000,
            "lane 0 runs on after its restart");

    void'(parse_run(0, 0, runs[0].from, runs[0].limit, runs[0].running));
    restart_first = parse_run(0, 1, runs[1].from, runs[1].limit, runs[1].running);
    confirm(sdu_next[0] >= 1 && restart_first == int'(sdu_port_id(0, 1)),
            $sformatf("lane 0 restarts with sdu 1 in its first xgem frame (port-id %04h)", restart_first));
    confirm(sdu_whole[0] == SDUS && sdu_next[0] == SDUS,
            $sformatf("lane 0 sends all %0d sdus whole and in order (%0d whole)", SDUS, sdu_whole[0]));
  endtask

  // lane 1: cleared early in its partial frame, set again before that
  // frame's freeze point, so it runs on
  task automatic test_set_before_freeze();
    run_t runs [$];
    longint first;

    write_reg(12'h108, START_CODEWORD, 1'b0, "FRAME_PHASE1");
    capture_from[1] = lclk_count;
    fork
      send_all(1);
    join_none
    while (committed[1] < 4) begin
      @(negedge fclk);
    end
    write_reg(12'h100, 32'h3, 1'b0, "LANE_CTRL lane 1 set");
    wait_first_byte(1, first);
    wait_capture(1, first + 200);
    write_reg(12'h100, 32'h1, 1'b0, "LANE_CTRL lane 1 cleared");
    wait_capture(1, first + 700);
    write_reg(12'h100, 32'h3, 1'b0, "LANE_CTRL lane 1 set again");
    wait_capture(1, first + PARTIAL_CYCLES + 7000);
    wait fork;

    find_runs(1, runs);
    confirm(runs.size() == 1 && runs[0].running, $sformatf("lane 1 runs on without a stop (%0d runs)", runs.size()));
    if (runs.size() < 1) begin
      return;
    end
    first = runs[0].from;
    confirm(enable_fall[1] > first && enable_rise[1] > enable_fall[1]
            && enable_rise[1] < first + FREEZE_AFTER_START - 200,
            $sformatf("lane 1 cleared %0d and set again %0d cycles after its first byte, before the freeze point",
                      enable_fall[1] - first, enable_rise[1] - first));
    void'(parse_run(1, 0, runs[0].from, runs[0].limit, runs[0].running));
    confirm(sdu_whole[1] == SDUS && sdu_next[1] == SDUS,
            $sformatf("lane 1 sends all %0d sdus whole and in order (%0d whole)", SDUS, sdu_whole[1]));
  endtask

  initial begin
    repeat (10) @(negedge pclk);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_status(32'h3);
    repeat (400) @(negedge lclk);

    test_set_after_freeze();
    test_set_before_freeze();
    done = 1'b1;
  end

  initial begin
    #(300us);
    if (!done) begin
      confirm(1'b0, "time-out");
      done = 1'b1;
    end
  end

endmodule

module lane_restart_tb;

  timeunit 1ps;
  timeprecision 1fs;

  lane_restart_case #(.ROUND_UNITS(2)) u_units2 ();
  lane_restart_case #(.ROUND_UNITS(3)) u_units3 ();

  // the units' assertions hold only once every domain has seen its reset
  initial begin
    $assertoff;
    #(90ns);
    $asserton;
    wait (u_units2.done && u_units3.done);
    $display("%0d passed, %0d failed", u_units2.passed + u_units3.passed, u_units2.failed + u_units3.failed);
    $finish;
  end

endmodule
