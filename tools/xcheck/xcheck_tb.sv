module xcheck_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int RESET_CYCLES = 8;
  localparam int KNOWN_FROM_EDGE = 3;
  localparam int RUN_CYCLES = 2000;
  localparam int TAIL_CYCLES = 200;
  localparam int REPORTED_MISSES = 20;

  typedef enum int {LANE, INGRESS, APB, STATIC} domain_t;
  typedef enum int {POWER_UP, RUN, LANE_RESET, INGRESS_RESET, APB_RESET, NO_WINDOW} window_t;
  localparam int OUTPUTS = 12;
  localparam int WINDOWS = 5;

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

  logic        s_axis_tready;
  logic [7:0]  tx0_data;
  logic        tx0_valid;
  logic        tx0_sof;
  logic [7:0]  tx1_data;
  logic        tx1_valid;
  logic        tx1_sof;
  logic [1:0]  bwm_open;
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
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (64'h0),
    .s_axis_tkeep        (8'h00),
    .s_axis_tlast        (1'b0),
    .s_axis_tdest        (1'b0),
    .s_axis_tuser        (25'h0),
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
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'h000),
    .apb_pwdata          (32'h0),
    .apb_pstrb           (4'h0),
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

  // outputs and their domains
  string   output_name [OUTPUTS] = '{
    "s_axis_tready", "tx0_data", "tx0_valid", "tx0_sof", "tx1_data", "tx1_valid",
    "tx1_sof", "bwm_open", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"
  };
  domain_t output_domain [OUTPUTS] = '{
    INGRESS, LANE, LANE, LANE, LANE, LANE, LANE, LANE, APB, APB, APB, STATIC
  };
  string   window_name [WINDOWS] = '{
    "power-up reset", "run", "lrst_n alone", "frst_n alone", "prst_n alone"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {
      $isunknown(scan_out), $isunknown(apb_pslverr), $isunknown(apb_pready),
      $isunknown(apb_prdata), $isunknown(bwm_open), $isunknown(tx1_sof),
      $isunknown(tx1_valid), $isunknown(tx1_data), $isunknown(tx0_sof),
      $isunknown(tx0_valid), $isunknown(tx0_data), $isunknown(s_axis_tready)
    };
  endfunction

  // rising edges of each clock since the power-up reset began
  int lclk_edges = 0;
  int fclk_edges = 0;
  int pclk_edges = 0;

  always @(posedge lclk) lclk_edges++;
  always @(posedge fclk) fclk_edges++;
  always @(posedge pclk) pclk_edges++;

  // In the power-up reset an output is checked from the third rising edge of its
  // own clock on. The pin passes two synchronizer flops, so that is the second
  // cycle of the domain's internal reset, the first with its registers reset.
  function automatic bit checked_now(int index, window_t window);
    if (window != POWER_UP) begin
      return 1'b1;
    end
    case (output_domain[index])
      LANE:    return lclk_edges >= KNOWN_FROM_EDGE;
      INGRESS: return fclk_edges >= KNOWN_FROM_EDGE;
      APB:     return pclk_edges >= KNOWN_FROM_EDGE;
      default: return 1'b1;
    endcase
  endfunction

  // samples on every falling lclk edge
  window_t window = POWER_UP;
  int      samples [OUTPUTS][WINDOWS];
  int      misses [OUTPUTS][WINDOWS];
  realtime first_miss [OUTPUTS][WINDOWS];
  realtime last_miss [OUTPUTS][WINDOWS];
  int      reported = 0;

  always @(negedge lclk) begin
    if (window != NO_WINDOW) begin
      automatic logic [OUTPUTS-1:0] unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (checked_now(i, window)) begin
          samples[i][window]++;
          if (unknown[i]) begin
            if (misses[i][window] == 0) begin
              first_miss[i][window] = $realtime;
            end
            last_miss[i][window] = $realtime;
            misses[i][window]++;
            if (reported < REPORTED_MISSES) begin
              $display("MISS %s unknown at %0.3f ns in %s", output_name[i],
                       $realtime / 1000.0, window_name[window]);
              reported++;
            end
          end
        end
      end
    end
  end

  // stimulus
  task automatic hold_reset(ref logic reset_n, ref logic clock, input int cycles);
    @(negedge clock) reset_n = 1'b0;
    repeat (cycles) @(posedge clock);
    @(negedge clock) reset_n = 1'b1;
  endtask

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge lclk);
        @(negedge lclk) lrst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fclk);
        @(negedge fclk) frst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk) prst_n = 1'b1;
      end
    join

    @(posedge lclk) window = RUN;
    repeat (RUN_CYCLES) @(posedge lclk);

    // each reset once more, alone, with the other domains running
    window = LANE_RESET;
    hold_reset(lrst_n, lclk, RESET_CYCLES);
    repeat (TAIL_CYCLES) @(posedge lclk);
    window = INGRESS_RESET;
    hold_reset(frst_n, fclk, RESET_CYCLES);
    repeat (TAIL_CYCLES) @(posedge lclk);
    window = APB_RESET;
    hold_reset(prst_n, pclk, RESET_CYCLES);
    repeat (TAIL_CYCLES) @(posedge lclk);
    window = NO_WINDOW;

    report();
    $finish;
  end

  // results
  function automatic void report();
    int passed = 0;
    int failed = 0;
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (samples[i][w] == 0) begin
          $display("FAIL %s in %s: no sample taken", output_name[i], window_name[w]);
          failed++;
        end else if (misses[i][w] > 0) begin
          $display("FAIL %s in %s: %0d of %0d samples unknown, %0.3f to %0.3f ns",
                   output_name[i], window_name[w], misses[i][w], samples[i][w],
                   first_miss[i][w] / 1000.0, last_miss[i][w] / 1000.0);
          failed++;
        end else begin
          $display("pass %s in %s: %0d samples", output_name[i], window_name[w],
                   samples[i][w]);
          passed++;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("unknown outputs");
    end
  endfunction

endmodule
