module pulse_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime SCLK_PERIOD = 10000.0;
  localparam int WAIT_CYCLES = 8;
  localparam int OFFSETS = 8;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic capture_lclk = 1'b0;
  logic capture_fclk = 1'b0;
  logic capture_double = 1'b0;
  logic lclk_out;
  logic fclk_out;

  always #(LCLK_PERIOD / 2) lclk = !lclk;
  always #(FCLK_PERIOD / 2) fclk = !fclk;

  clock_controller u_lclk_ctrl (
    .func_clk       (lclk),
    .sclk           (sclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_sel    (capture_lclk),
    .capture_double (capture_double),
    .clk_out        (lclk_out)
  );

  clock_controller u_fclk_ctrl (
    .func_clk       (fclk),
    .sclk           (sclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_sel    (capture_fclk),
    .capture_double (capture_double),
    .clk_out        (fclk_out)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // pulses and their widths at the outputs
  int lclk_pulses = 0;
  int fclk_pulses = 0;
  int lclk_bad_widths = 0;
  int fclk_bad_widths = 0;
  realtime lclk_rise;
  realtime fclk_rise;
  realtime lclk_first_rise;
  realtime fclk_first_rise;
  realtime expected_width = SCLK_PERIOD / 2;

  function automatic bit width_matches(input realtime rise, input realtime width);
    realtime error = $realtime - rise - width;
    return error < 0.001 && error > -0.001;
  endfunction

  always @(posedge lclk_out) begin
    if (lclk_pulses == 0) begin
      lclk_first_rise = $realtime;
    end
    lclk_pulses++;
    lclk_rise = $realtime;
  end

  always @(negedge lclk_out) begin
    if (!width_matches(lclk_rise, expected_width)) begin
      lclk_bad_widths++;
    end
  end

  always @(posedge fclk_out) begin
    if (fclk_pulses == 0) begin
      fclk_first_rise = $realtime;
    end
    fclk_pulses++;
    fclk_rise = $realtime;
  end

  always @(negedge fclk_out) begin
    if (!width_matches(fclk_rise, expected_width)) begin
      fclk_bad_widths++;
    end
  end

  function automatic void clear_counts();
    lclk_pulses = 0;
    fclk_pulses = 0;
    lclk_bad_widths = 0;
    fclk_bad_widths = 0;
  endfunction

  task automatic sclk_pulses(input int count);
    repeat (count) begin
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
  endtask

  // every sclk pulse and nothing else reaches both outputs in shift
  task automatic shift(input int count, input string label);
    clear_counts();
    expected_width = SCLK_PERIOD / 2;
    scan_en = 1'b1;
    sclk_pulses(count);
    #(SCLK_PERIOD / 2);
    check(lclk_pulses == count && lclk_bad_widths == 0,
          $sformatf("%s: lclk_out gave %0d pulses (%0d bad) for %0d sclk pulses", label, lclk_pulses, lclk_bad_widths, count));
    check(fclk_pulses == count && fclk_bad_widths == 0,
          $sformatf("%s: fclk_out gave %0d pulses (%0d bad) for %0d sclk pulses", label, fclk_pulses, fclk_bad_widths, count));
  endtask

  // scan_en falls at the given offset, and the tester waits the minimum
  // before it gives the PCLK capture pulse on sclk
  task automatic capture(input bit select_lclk, input bit select_fclk, input bit double_pulse, input realtime offset);
    int lclk_expected = select_lclk ? (double_pulse ? 2 : 1) : 0;
    int fclk_expected = select_fclk ? (double_pulse ? 2 : 1) : 0;
    realtime chosen_period = select_lclk ? LCLK_PERIOD : FCLK_PERIOD;
    realtime fall;
    string label = $sformatf("capture lclk=%0b fclk=%0b double=%0b offset=%0.3f", select_lclk, select_fclk, double_pulse, offset);

    capture_lclk = select_lclk;
    capture_fclk = select_fclk;
    capture_double = double_pulse;
    #(offset);
    clear_counts();
    scan_en = 1'b0;
    fall = $realtime;
    expected_width = select_lclk ? LCLK_PERIOD / 2 : FCLK_PERIOD / 2;
    #(WAIT_CYCLES * chosen_period);

    // the capture constraints give scan_en three periods of the chosen clock from its fall to
    // the first capture edge
    if (lclk_expected > 0 && lclk_pulses > 0) begin
      check(lclk_first_rise - fall >= 3 * LCLK_PERIOD,
            $sformatf("%s: first lclk_out pulse %0.1f ps after scan_en fell", label, lclk_first_rise - fall));
    end
    if (fclk_expected > 0 && fclk_pulses > 0) begin
      check(fclk_first_rise - fall >= 3 * FCLK_PERIOD,
            $sformatf("%s: first fclk_out pulse %0.1f ps after scan_en fell", label, fclk_first_rise - fall));
    end
    check(lclk_pulses == lclk_expected && lclk_bad_widths == 0,
          $sformatf("%s: lclk_out gave %0d pulses (%0d bad), %0d expected", label, lclk_pulses, lclk_bad_widths, lclk_expected));
    check(fclk_pulses == fclk_expected && fclk_bad_widths == 0,
          $sformatf("%s: fclk_out gave %0d pulses (%0d bad), %0d expected", label, fclk_pulses, fclk_bad_widths, fclk_expected));

    // held low after the pulses, sclk capture pulse included
    sclk_pulses(1);
    #(20 * FCLK_PERIOD);
    check(lclk_pulses == lclk_expected && fclk_pulses == fclk_expected,
          $sformatf("%s: %0d and %0d pulses after the wait", label, lclk_pulses, fclk_pulses));
  endtask

  initial begin
    realtime offset;

    // func first, then test mode with sclk stopped
    #(10 * FCLK_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(10 * FCLK_PERIOD);
    shift(6, "first load");

    for (int select = 0; select < 3; select++) begin
      for (int double_pulse = 0; double_pulse < 2; double_pulse++) begin
        for (int step = 0; step < OFFSETS; step++) begin
          offset = step * FCLK_PERIOD / OFFSETS + $urandom_range(0, 999) / 1000.0 * LCLK_PERIOD;
          capture(select == 0, select == 1, double_pulse[0], offset);
          shift(4, "unload");
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
