`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam realtime SCLK_PERIOD = 10.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORTED_MISSES = 5;

  logic        sclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         s_axis_tready;
  wire  [7:0]  tx0_data;
  wire         tx0_valid;
  wire         tx0_sof;
  wire  [7:0]  tx1_data;
  wire         tx1_valid;
  wire         tx1_sof;
  wire  [1:0]  bwm_open;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // shift mode with the functional clocks stopped low, so every flop shifts on sclk alone
  weft_tc dut (
    .lclk                (1'b0),
    .fclk                (1'b0),
    .pclk                (1'b0),
    .sclk                (sclk),
    .lrst_n              (1'b0),
    .frst_n              (1'b0),
    .prst_n              (1'b0),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (64'd0),
    .s_axis_tkeep        (8'd0),
    .s_axis_tlast        (1'b0),
    .s_axis_tdest        (1'b0),
    .s_axis_tuser        (25'd0),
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
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_pstrb           (4'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .test_capture_lclk   (1'b0),
    .test_capture_fclk   (1'b0),
    .test_capture_double (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // a different pseudo-random stream on each chain
  function automatic logic pattern_bit(int chain, int shift);
    logic [31:0] mixed;
    mixed = (shift + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    return mixed[29];
  endfunction

  int lengths [CHAINS];
  int longest;
  int compared [CHAINS];
  int misses [CHAINS];
  int passed;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("FAIL no length given for chain %0d", chain);
        $error("scan shift: missing +length%0d", chain);
        $finish;
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $error("scan shift: chain %0d has length %0d", chain, lengths[chain]);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      misses[chain] = 0;
    end

    // the enable latches open while sclk is low
    #(SETTLE_CYCLES * SCLK_PERIOD);

    // the whole pattern passes through every flop: one chain length to fill, one to empty
    for (int shift = 0; shift < 2 * longest + 1; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift);
      end
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
      // after rising edge shift + 1 the chain's last flop holds the bit put in length edges
      // before, inverted once by each flop, whose scan output is its inverted output
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = shift + 1 - lengths[chain];
        if (sent < 0 || sent > lengths[chain] + 1) begin
          continue;
        end
        expected = pattern_bit(chain, sent) ^ lengths[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < REPORTED_MISSES) begin
            $display("MISS chain %0d bit %0d at edge %0d: scan_out %b, expected %b",
                     chain, sent, shift + 1, scan_out[chain], expected);
          end
          misses[chain]++;
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && compared[chain] >= lengths[chain]) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, lengths[chain], compared[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, lengths[chain], misses[chain], compared[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
