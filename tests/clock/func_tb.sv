module func_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime SCLK_PERIOD = 10000.0;
  localparam realtime SETTLE = 1.0;
  localparam int START_CYCLES = 3;
  localparam int RUN_CYCLES = 2000;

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

  // each output compared with its clock just after every clock edge
  bit watching = 1'b0;
  int lclk_edges = 0;
  int fclk_edges = 0;
  int lclk_rises = 0;
  int fclk_rises = 0;
  int lclk_misses = 0;
  int fclk_misses = 0;
  int lclk_out_rises = 0;
  int fclk_out_rises = 0;

  always @(lclk) begin
    if (watching) begin
      lclk_edges++;
      if (lclk) begin
        lclk_rises++;
      end
      #(SETTLE);
      if (lclk_out !== lclk) begin
        lclk_misses++;
      end
    end
  end

  always @(fclk) begin
    if (watching) begin
      fclk_edges++;
      if (fclk) begin
        fclk_rises++;
      end
      #(SETTLE);
      if (fclk_out !== fclk) begin
        fclk_misses++;
      end
    end
  end

  always @(posedge lclk_out) begin
    if (watching) begin
      lclk_out_rises++;
    end
  end

  always @(posedge fclk_out) begin
    if (watching) begin
      fclk_out_rises++;
    end
  end

  task automatic follow(input string label);
    lclk_edges = 0;
    lclk_rises = 0;
    fclk_edges = 0;
    fclk_rises = 0;
    lclk_misses = 0;
    fclk_misses = 0;
    lclk_out_rises = 0;
    fclk_out_rises = 0;
    watching = 1'b1;
    #(RUN_CYCLES * FCLK_PERIOD);
    watching = 1'b0;
    #(SETTLE);
    check(lclk_edges > 0 && lclk_misses == 0 && lclk_out_rises == lclk_rises,
          $sformatf("%s: lclk_out missed %0d of %0d edges, %0d rises", label, lclk_misses, lclk_edges, lclk_out_rises));
    check(fclk_edges > 0 && fclk_misses == 0 && fclk_out_rises == fclk_rises,
          $sformatf("%s: fclk_out missed %0d of %0d edges, %0d rises", label, fclk_misses, fclk_edges, fclk_out_rises));
  endtask

  task automatic sclk_pulses(input int count);
    repeat (count) begin
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
  endtask

  initial begin
    // power-up in func with sclk stopped
    #(START_CYCLES * FCLK_PERIOD);
    follow("power-up");

    // back from a shift and a capture
    test_mode = 1'b1;
    scan_en = 1'b1;
    sclk_pulses(4);
    capture_lclk = 1'b1;
    scan_en = 1'b0;
    #(20 * FCLK_PERIOD);
    scan_en = 1'b1;
    sclk_pulses(4);
    scan_en = 1'b0;
    capture_lclk = 1'b0;
    test_mode = 1'b0;
    #(START_CYCLES * FCLK_PERIOD);
    follow("after test mode");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
