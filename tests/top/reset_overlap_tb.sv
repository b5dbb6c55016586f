module reset_overlap_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int LAST_CODEWORD = 626;
  localparam int CODEWORD_CYCLES = 248;
  localparam int LANE_BYTES = 2048;
  localparam int HEADER_WAIT = 2000;
  localparam logic [11:0] LANE_CTRL = 12'h100;
  localparam logic [11:0] FRAME_PHASE0 = 12'h104;
  localparam logic [11:0] FRAME_PHASE1 = 12'h108;
  localparam logic [11:0] PLOAM_COMMIT = 12'h300;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

  // the seed chooses the start phases of fclk and pclk against lclk
  realtime fclk_phase;
  realtime pclk_phase;

  always #(LCLK_PERIOD / 2) lclk = !lclk;

  initial begin
    fclk_phase = real'($urandom_range(999));
    #(fclk_phase);
    forever #(FCLK_PERIOD / 2) fclk = !fclk;
  end

  initial begin
    pclk_phase = real'($urandom_range(9999));
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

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
    .bwm_addr            (7'h00),
    .bwm_data            (64'h0),
    .bwm_commit          (1'b0),
    .bwm_count           (8'h00),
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

  // lane bytes from the last lane start on
  logic [7:0] lane_byte [2][LANE_BYTES];
  int         lane_count [2];
  int         sof_index [2];

  always @(negedge lclk) begin
    for (int port = 0; port < 2; port++) begin
      if ((port == 0 ? tx0_valid : tx1_valid) && lane_count[port] < LANE_BYTES) begin
        lane_byte[port][lane_count[port]] = port == 0 ? tx0_data : tx1_data;
        if ((port == 0 ? tx0_sof : tx1_sof) && sof_index[port] < 0) begin
          sof_index[port] = lane_count[port];
        end
        lane_count[port]++;
      end
    end
  end

  function automatic logic [63:0] lane_word(input int port, input int index, input int bytes);
    logic [63:0] word = '0;
    for (int i = 0; i < bytes; i++) begin
      word = {word[55:0], lane_byte[port][index + i]};
    end
    return word;
  endfunction

  function automatic int lane_find(input int port, input logic [7:0] pattern []);
    for (int index = 0; index + pattern.size() <= lane_count[port]; index++) begin
      int hits = 0;
      for (int i = 0; i < pattern.size(); i++) begin
        hits += lane_byte[port][index + i] == pattern[i];
      end
      if (hits == pattern.size()) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(negedge lclk);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value, output bit ok);
    bit error;
    bit timed_out;
    apb(1'b0, address, '0, 4'd0, value, error, timed_out);
    ok = !error && !timed_out;
  endtask

  // lanes start at the last codeword, so the first whole frame follows 248 bytes later
  task automatic start_lanes(input logic [1:0] lanes);
    for (int port = 0; port < 2; port++) begin
      lane_count[port] = 0;
      sof_index[port] = -1;
    end
    if (lanes[0]) begin
      write_reg(FRAME_PHASE0, LAST_CODEWORD, 1'b0, "FRAME_PHASE0");
    end
    if (lanes[1]) begin
      write_reg(FRAME_PHASE1, LAST_CODEWORD, 1'b0, "FRAME_PHASE1");
    end
    write_reg(LANE_CTRL, {30'd0, lanes}, 1'b0, "LANE_CTRL");
  endtask

  // PLOAM count K of the first whole frame's HLend, or -1 without a header, once
  // the header and a message after it have left the lane
  task automatic header_ploam_count(input int port, output int count);
    for (int waited = 0; waited < HEADER_WAIT && (sof_index[port] < 0 || lane_count[port] < sof_index[port] + 80);
         waited += 10) begin
      wait_lclk(10);
    end
    count = -1;
    if (sof_index[port] >= 0 && lane_count[port] >= sof_index[port] + 80) begin
      count = int'(lane_word(port, sof_index[port] + 24, 4) >> 13) & 8'hff;
    end
  endtask

  // an LCLK reset alone stops the lanes, so that each try starts from stopped lanes
  task automatic stop_lanes();
    @(negedge lclk);
    lrst_n = 1'b0;
    wait_lclk(8);
    lrst_n = 1'b1;
    wait_status(32'h3);
  endtask

  // slot 0 of port 0 filled, committed and sent by lane 0
  logic [383:0] message;

  task automatic send_message(input string what);
    logic [31:0] value;
    bit ok;
    int count;
    stop_lanes();
    for (int w = 0; w < 12; w++) begin
      message[383 - 32 * w -: 32] = $urandom | 32'h0101_0101;
      write_reg(12'h200 + 12'(4 * w), message[383 - 32 * w -: 32], 1'b0, {what, ": PLOAM_0_0 word"});
    end
    write_reg(PLOAM_COMMIT, 32'h1, 1'b0, {what, ": PLOAM_COMMIT slot 0 of port 0"});
    read_reg(PLOAM_COMMIT, 32'h1, 1'b0, {what, ": slot owned after the commit"});
    start_lanes(2'b01);
    header_ploam_count(0, count);
    check(count == 1, $sformatf("%s: first header carries K = %0d, expected 1", what, count));
    if (count == 1) begin
      for (int w = 0; w < 6; w++) begin
        check(lane_word(0, sof_index[0] + 28 + 8 * w, 8) == message[383 - 64 * w -: 64],
              $sformatf("%s: PLOAM bytes %0d to %0d are 0x%016h, expected 0x%016h", what, 8 * w, 8 * w + 7,
                        lane_word(0, sof_index[0] + 28 + 8 * w, 8), message[383 - 64 * w -: 64]));
      end
    end
    wait_lclk(40);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h0, $sformatf("%s: PLOAM_COMMIT reads 0x%0h after the send, expected 0", what, value));
  endtask

  // outcome at the pins once both resets are over: nothing owned, and no
  // header of either lane carries a message that nobody committed
  task automatic check_free(input string what, input logic [1:0] lanes);
    logic [31:0] value;
    bit ok;
    int count;
    wait_status(32'h3);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h0, $sformatf("%s: PLOAM_COMMIT reads 0x%0h, expected 0", what, value));
    start_lanes(lanes);
    for (int port = 0; port < 2; port++) begin
      if (lanes[port]) begin
        header_ploam_count(port, count);
        check(count == 0, $sformatf("%s: lane %0d's next header carries K = %0d, expected 0", what, port, count));
      end
    end
  endtask

  // the filed cases, with one reset swept against the other clock's edges

  // a PCLK reset of 20 cycles, and 8 cycles into it an LCLK reset of a few
  // lclk cycles, starting the given time after a pclk edge
  task automatic short_lclk_reset(input realtime offset, input int lclk_cycles);
    string what = $sformatf("LCLK reset of %0d cycles %0.1f ns after a pclk edge", lclk_cycles, offset / 1000.0);
    send_message(what);
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (8) @(posedge pclk);
    #(offset);
    lrst_n = 1'b0;
    #(lclk_cycles * LCLK_PERIOD);
    lrst_n = 1'b1;
    repeat (12) @(negedge pclk);
    prst_n = 1'b1;
    check_free(what, 2'b01);
  endtask

  // an LCLK reset of 40 cycles, and a PCLK reset of 6 cycles that begins
  // 0.5 ns before its end, the given time before a pclk edge
  task automatic late_pclk_reset(input realtime before_edge);
    string what = $sformatf("PCLK reset %0.1f ns before a pclk edge, 0.5 ns before an LCLK reset ends",
                            before_edge / 1000.0);
    send_message(what);
    @(posedge pclk);
    #(8.35ns - before_edge);
    lrst_n = 1'b0;
    #(40 * LCLK_PERIOD - 0.5ns);
    prst_n = 1'b0;
    #(0.5ns);
    lrst_n = 1'b1;
    repeat (6) @(posedge pclk);
    prst_n = 1'b1;
    check_free(what, 2'b01);
  endtask

  // a commit in the first cycle after a PCLK reset of 6 cycles, with an LCLK
  // reset of 4 cycles that begins the given time before the PCLK reset ends;
  // the sent slot is free whether or not the resets count as joint, so the
  // commit must take it
  task automatic first_commit(input realtime before_end);
    string what = $sformatf("commit after a PCLK reset with an LCLK reset %0.2f ns before its end", before_end / 1000.0);
    logic [31:0] value;
    bit ok;
    int count;
    send_message(what);
    @(negedge pclk);
    prst_n = 1'b0;
    fork
      begin
        #(6 * PCLK_PERIOD - before_end);
        lrst_n = 1'b0;
        #(4 * LCLK_PERIOD);
        lrst_n = 1'b1;
      end
    join_none
    #(6 * PCLK_PERIOD);
    prst_n = 1'b1;
    write_reg(PLOAM_COMMIT, 32'h1, 1'b0, {what, ": PLOAM_COMMIT slot 0 of port 0"});
    wait_status(32'h3);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h1, $sformatf("%s: PLOAM_COMMIT reads 0x%0h, expected 1", what, value));
    start_lanes(2'b01);
    header_ploam_count(0, count);
    check(count == 1, $sformatf("%s: lane 0's next header carries K = %0d, expected 1", what, count));
    wait_lclk(40);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h0, $sformatf("%s: PLOAM_COMMIT reads 0x%0h after the send, expected 0", what, value));
  endtask

  // each reset alone keeps a slot that the lane owns, and the lane then sends it
  task automatic lone_resets(input realtime offset);
    string what = $sformatf("resets alone, %0.1f ns after a pclk edge", offset / 1000.0);
    logic [31:0] value;
    bit ok;
    int count;
    stop_lanes();
    write_reg(12'h200, 32'h5a5a_0001, 1'b0, {what, ": PLOAM_0_0 word 0"});
    write_reg(PLOAM_COMMIT, 32'h1, 1'b0, {what, ": PLOAM_COMMIT slot 0 of port 0"});
    @(posedge pclk);
    #(offset);
    lrst_n = 1'b0;
    #(4 * LCLK_PERIOD);
    lrst_n = 1'b1;
    wait_status(32'h3);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h1, $sformatf("%s: PLOAM_COMMIT reads 0x%0h after the LCLK reset, expected 1", what, value));
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (4) @(posedge pclk);
    #(offset);
    prst_n = 1'b1;
    wait_status(32'h3);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h1, $sformatf("%s: PLOAM_COMMIT reads 0x%0h after the PCLK reset, expected 1", what, value));
    start_lanes(2'b01);
    header_ploam_count(0, count);
    check(count == 1 && lane_word(0, sof_index[0] + 28, 4) == 32'h5a5a_0001,
          $sformatf("%s: the owned slot is sent once the lane runs (K = %0d)", what, count));
    wait_lclk(40);
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h0, $sformatf("%s: PLOAM_COMMIT reads 0x%0h after the send, expected 0", what, value));
  endtask

  // an SDU cut by an FCLK reset of 4 cycles, with an LCLK reset of 4 cycles
  // that begins the given time before the FCLK reset ends: the resets
  // overlap, so the source drops the cut SDU, and its next SDU must be sent
  task automatic ingress_tail_overlap(input realtime before_end);
    string what = $sformatf("LCLK reset %0.1f ns before an FCLK reset ends", before_end / 1000.0);
    logic [7:0] payload [];
    int beats;
    bit found;
    stop_lanes();
    payload = new[40];
    foreach (payload[i]) payload[i] = 8'(i) ^ 8'(int'(before_end / 100.0)) ^ 8'h3c;

    // two beats of a longer SDU, then the source stops
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge fclk);
      s_axis_tvalid = 1'b1;
      s_axis_tdest = 1'b0;
      s_axis_tuser = {2'd0, 7'd9, 16'h0abc};
      s_axis_tlast = 1'b0;
      s_axis_tkeep = 8'hff;
      s_axis_tdata = {8{8'hee}};
      while (!s_axis_tready) begin
        @(negedge fclk);
      end
    end
    @(negedge fclk);
    s_axis_tvalid = 1'b0;
    repeat (4) @(negedge fclk);

    @(negedge fclk);
    frst_n = 1'b0;
    #(4 * FCLK_PERIOD - before_end);
    lrst_n = 1'b0;
    #(before_end);
    frst_n = 1'b1;
    #(4 * LCLK_PERIOD - before_end);
    lrst_n = 1'b1;
    wait_status(32'h3);

    // a new SDU, whole
    start_lanes(2'b01);
    beats = (payload.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge fclk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == beats - 1;
      s_axis_tkeep = 8'hff;
      for (int i = 0; i < 8; i++) begin
        s_axis_tdata[8*i +: 8] = payload[8 * beat + i];
      end
      while (!s_axis_tready) begin
        @(negedge fclk);
      end
    end
    @(negedge fclk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    found = 1'b0;
    for (int waited = 0; waited < HEADER_WAIT && !found; waited += 50) begin
      wait_lclk(50);
      found = lane_find(0, payload) >= 0;
    end
    check(found, $sformatf("%s: the SDU sent after both resets leaves lane 0", what));
  endtask

  // power-up with the three resets asserted together from the start, the
  // LCLK reset released after 5 lclk cycles and the others after 8 pclk cycles
  task automatic power_up();
    logic [31:0] value;
    bit ok;
    fork
      begin
        repeat (5) @(posedge lclk);
        @(negedge lclk);
        lrst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        frst_n = 1'b1;
        prst_n = 1'b1;
      end
    join
    $display("power-up with fclk %0.3f ns and pclk %0.3f ns behind lclk", fclk_phase / 1000.0, pclk_phase / 1000.0);
    check_free("power-up", 2'b11);
    for (int slot = 0; slot < 4; slot++) begin
      write_reg(12'h200 + 12'(64 * slot), 32'h1234_0000 + slot, 1'b0, $sformatf("power-up: word 0 of slot %0d", slot));
    end
    read_value(PLOAM_COMMIT, value, ok);
    check(ok && value == 32'h0, $sformatf("power-up: PLOAM_COMMIT reads 0x%0h after the writes, expected 0", value));
  endtask

  // the units' assertions hold only once every domain has seen its reset
  initial begin
    $assertoff;
    fork
      begin
        repeat (10) @(negedge pclk);
        $asserton;
      end
    join_none

    power_up();

    for (int i = 0; i < 8; i++) begin
      short_lclk_reset(500.0 + i * 1000.0, 5);
    end
    for (int i = 0; i < 4; i++) begin
      short_lclk_reset(1300.0 + i * 2500.0, 4);
    end
    for (realtime before_edge = 500.0; before_edge < 8300.0; before_edge += 800.0) begin
      late_pclk_reset(before_edge);
    end
    for (realtime before_end = 5000.0; before_end < 25000.0; before_end += 1250.0) begin
      first_commit(before_end);
    end
    for (int i = 0; i < 4; i++) begin
      lone_resets(700.0 + i * 2300.0);
    end
    for (realtime before_end = 300.0; before_end < 3200.0; before_end += 400.0) begin
      ingress_tail_overlap(before_end);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2ms);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
