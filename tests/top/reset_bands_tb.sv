module reset_bands_tb;

  // the near-miss bands of the joint resets that the interface document
  // states (Clocks and resets), measured at random clock phases: inside each
  // band's sure part every try must count as joint, beyond its end none may,
  // and between, where the clocks' phases decide, the counts are only printed.
  // +planted claims the first band's sure part 3 ns too long, which the sweep
  // must refute

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;
  localparam int TRIES = 12;
  localparam logic [11:0] PLOAM_COMMIT = 12'h300;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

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

  // all three resets together, then slot 0 of port 0 committed while the
  // lanes are stopped, so that the lane owns it
  task automatic joint_reset();
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_status(32'h3);
  endtask

  task automatic own_slot();
    joint_reset();
    write_reg(PLOAM_COMMIT, 32'h1, 1'b0, "commit of slot 0 of port 0");
    read_reg(PLOAM_COMMIT, 32'h1, 1'b0, "slot 0 of port 0 owned");
  endtask

  // 1 once the slot is free again
  task automatic slot_freed(output bit freed);
    logic [31:0] value;
    bit error;
    bit timed_out;
    wait_status(32'h3);
    apb(1'b0, PLOAM_COMMIT, '0, 4'd0, value, error, timed_out);
    check(!error && !timed_out, "PLOAM_COMMIT read");
    freed = value == 32'h0;
  endtask

  // a try inside a band's sure part must give a joint reset every time, one
  // beyond the band's end never; between, the count is only printed
  function automatic void judge(input string what, input realtime delay, input int joint, input bit sure,
                                input bit never);
    $display("BAND %s %0.2f ns: joint in %0d of %0d", what, delay / 1000.0, joint, TRIES);
    if (sure) begin
      check(joint == TRIES, $sformatf("%s %0.2f ns: joint in %0d of %0d tries, expected all", what,
                                      delay / 1000.0, joint, TRIES));
    end
    if (never) begin
      check(joint == 0, $sformatf("%s %0.2f ns: joint in %0d of %0d tries, expected none", what,
                                  delay / 1000.0, joint, TRIES));
    end
  endfunction

  // a PCLK reset of 6 cycles that begins the given delay after an LCLK reset
  // of 5 cycles ends: joint when it frees the slot that the lane owned
  task automatic pclk_after_lclk(input realtime delay, input realtime sure_below);
    int joint = 0;
    bit freed;
    for (int try_ = 0; try_ < TRIES; try_++) begin
      own_slot();
      #(real'($urandom_range(9999)));
      lrst_n = 1'b0;
      #(5 * LCLK_PERIOD);
      lrst_n = 1'b1;
      #(delay);
      prst_n = 1'b0;
      #(6 * PCLK_PERIOD);
      prst_n = 1'b1;
      slot_freed(freed);
      joint += freed;
    end
    judge("PCLK reset after an LCLK reset,", delay, joint, delay < sure_below, delay >= 15000.0);
  endtask

  // PCLK and FCLK resets of at least 6 pclk cycles, with an LCLK reset that
  // begins the given lead before they end, as at power-up: joint when the slot
  // is freed
  task automatic lclk_before_pclk_end(input realtime lead);
    int joint = 0;
    bit freed;
    for (int try_ = 0; try_ < TRIES; try_++) begin
      own_slot();
      prst_n = 1'b0;
      frst_n = 1'b0;
      repeat (6) @(posedge pclk);
      #(real'($urandom_range(9999)));
      lrst_n = 1'b0;
      #(lead);
      prst_n = 1'b1;
      frst_n = 1'b1;
      repeat (8) @(posedge lclk);
      lrst_n = 1'b1;
      slot_freed(freed);
      joint += freed;
    end
    // two pclk cycles of lead are sure to be joint; no lead is sure to miss
    judge("LCLK reset before a PCLK reset ends,", lead, joint, lead >= 2 * PCLK_PERIOD, 1'b0);
  endtask

  // an SDU cut after 10 beats by an FCLK reset of 5 cycles, and an LCLK reset
  // of 5 cycles that begins the given delay after it ends: joint when the
  // ingress in-packet flag is cleared, so that the source starts anew
  task automatic lclk_after_fclk(input realtime delay);
    int joint = 0;
    for (int try_ = 0; try_ < TRIES; try_++) begin
      joint_reset();
      for (int beat = 0; beat < 10; beat++) begin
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
      check(dut.u_ingress.u_write.in_packet === 1'b1, "the cut SDU is open before the resets");
      #(real'($urandom_range(999)));
      frst_n = 1'b0;
      #(5 * FCLK_PERIOD);
      frst_n = 1'b1;
      #(delay);
      lrst_n = 1'b0;
      #(5 * LCLK_PERIOD);
      lrst_n = 1'b1;
      wait_status(32'h3);
      joint += dut.u_ingress.u_write.in_packet === 1'b0;
    end
    judge("LCLK reset after an FCLK reset,", delay, joint, delay < 1.5 * FCLK_PERIOD, delay >= 4.5 * FCLK_PERIOD);
  endtask

  initial begin
    realtime sure_below;
    $assertoff;
    fork
      begin
        repeat (10) @(negedge pclk);
        $asserton;
      end
    join_none
    sure_below = $test$plusargs("planted") ? 6500.0 : 3500.0;
    for (realtime delay = 0.0; delay < 20500.0; delay += 500.0) begin
      pclk_after_lclk(delay, sure_below);
    end
    for (realtime lead = 2000.0; lead < 30500.0; lead += 2000.0) begin
      lclk_before_pclk_end(lead);
    end
    for (realtime delay = 0.0; delay < 8100.0; delay += 250.0) begin
      lclk_after_fclk(delay);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(4ms);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
