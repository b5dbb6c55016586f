// every clock gate of the design carries a probe, which records when its gated clock was last unknown
package gate_probes;

  class gate_record;
    string   name;
    int      samples = 0;
    realtime period = 0.0;
    realtime last_rise = -1.0;
    realtime last_unknown = -1.0;
    realtime known_since = -1.0;
  endclass

  gate_record records [$];

endpackage

module gate_probe (
  input logic clk,
  input logic gated_clk
);

  timeunit 1ps;
  timeprecision 1fs;

  gate_probes::gate_record record;

  initial begin
    record = new();
    record.name = $sformatf("%m");
    gate_probes::records.push_back(record);
  end

  function automatic void unknown_seen();
    record.last_unknown = $realtime;
    record.known_since = -1.0;
  endfunction

  // the gated clock is sampled 1 ps into every high phase of the gate's clock, and watched in between
  always @(posedge clk) begin
    if (record.last_rise >= 0.0) begin
      record.period = $realtime - record.last_rise;
    end
    record.last_rise = $realtime;
    #1;
    record.samples++;
    if ($isunknown(gated_clk)) begin
      unknown_seen();
    end else if (record.known_since < 0.0) begin
      record.known_since = $realtime;
    end
  end

  always @(gated_clk) begin
    if ($isunknown(gated_clk)) begin
      unknown_seen();
    end
  end

endmodule

bind clock_gate gate_probe u_xcheck_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);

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

  // a gate whose clock is high from the start holds its latch closed, so its output shows the latch's
  // start state, which must be unknown
  logic start_gated_clk;

  clock_gate u_start_gate (
    .clk         (1'b1),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (start_gated_clk)
  );

  logic start_unknown;

  initial begin
    #1;
    start_unknown = $isunknown(start_gated_clk);
  end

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

  realtime release_time [3];

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge lclk);
        @(negedge lclk) lrst_n = 1'b1;
        release_time[LANE] = $realtime;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fclk);
        @(negedge fclk) frst_n = 1'b1;
        release_time[INGRESS] = $realtime;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk) prst_n = 1'b1;
        release_time[APB] = $realtime;
      end
    join

    @(posedge lclk) window = RUN;
    repeat (RUN_CYCLES) @(posedge lclk);
    sample_shared_state();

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

  // state that two domains share leaves the power-up reset known and cleared:
  // no PLOAM slot owned on either side, and no SDU open at the ingress
  logic [3:0] apb_owned;
  logic [1:0] lane0_owned;
  logic [1:0] lane1_owned;
  logic       in_packet;

  task automatic sample_shared_state();
    apb_owned = dut.u_apb.owned;
    lane0_owned = dut.u_packer0.owned;
    lane1_owned = dut.u_packer1.owned;
    in_packet = dut.u_ingress.u_write.in_packet;
  endtask

  function automatic void check_shared_state(ref int passed, ref int failed);
    if (apb_owned === 4'b0000 && lane0_owned === 2'b00 && lane1_owned === 2'b00) begin
      $display("pass no PLOAM slot owned after the power-up reset");
      passed++;
    end else begin
      $display("FAIL PLOAM slots owned after the power-up reset: %b in the PCLK domain, %b and %b in the lanes",
               apb_owned, lane1_owned, lane0_owned);
      failed++;
    end
    if (in_packet === 1'b0) begin
      $display("pass the ingress in-packet flag cleared by the power-up reset");
      passed++;
    end else begin
      $display("FAIL the ingress in-packet flag is %b after the power-up reset", in_packet);
      failed++;
    end
  endfunction

  // the domain of a gate from the period of its clock
  function automatic domain_t gate_domain(realtime period);
    realtime periods [3] = '{LCLK_PERIOD, FCLK_PERIOD, PCLK_PERIOD};
    domain_t nearest = LANE;
    for (int d = 1; d < 3; d++) begin
      if ((period - periods[d]) ** 2 < (period - periods[nearest]) ** 2) begin
        nearest = domain_t'(d);
      end
    end
    return nearest;
  endfunction

  // every gated clock of the design known from before its power-up reset ends to the end of the run
  function automatic void check_gates(ref int passed, ref int failed);
    string domain_names [3] = '{"lclk", "fclk", "pclk"};
    int gates = 0;
    int unknown = 0;
    foreach (gate_probes::records[i]) begin
      gate_probes::gate_record record = gate_probes::records[i];
      domain_t domain;
      if (record.name.substr(0, 13) != "xcheck_tb.dut.") begin
        continue;
      end
      gates++;
      domain = gate_domain(record.period);
      if (record.samples == 0 || record.known_since < 0.0 || record.known_since > release_time[domain]) begin
        $display("FAIL gated clock %s (%s): %0d samples, last unknown at %0.3f ns, %s, reset released at %0.3f ns",
                 record.name.substr(14, record.name.len() - 16), domain_names[domain], record.samples,
                 record.last_unknown / 1000.0,
                 record.known_since < 0.0 ? "unknown at the end" : $sformatf("known from %0.3f ns", record.known_since / 1000.0),
                 release_time[domain] / 1000.0);
        unknown++;
      end
    end
    if (gates == 0) begin
      $display("FAIL no clock gate found in the design");
      failed++;
    end else if (unknown > 0) begin
      $display("FAIL %0d of %0d gated clocks unknown at the end of their reset or later", unknown, gates);
      failed++;
    end else begin
      $display("pass %0d gated clocks known from within their reset to the end", gates);
      passed++;
    end
    if (start_unknown) begin
      $display("pass the clock gate latch starts unknown");
      passed++;
    end else begin
      $display("FAIL the clock gate latch starts at %b, not unknown", start_gated_clk);
      failed++;
    end
  endfunction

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
    check_gates(passed, failed);
    check_shared_state(passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("unknown outputs or gated clocks");
    end
  endfunction

endmodule
