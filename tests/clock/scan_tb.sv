module scan_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime SCLK_PERIOD = 10000.0;
  localparam int WAIT_CYCLES = 8;
  localparam int LENGTH = 4;
  localparam int PATTERNS = 20;

  typedef enum int {
    CAPTURE_LCLK,
    CAPTURE_LCLK_DOUBLE,
    CAPTURE_FCLK,
    CAPTURE_FCLK_DOUBLE,
    CAPTURE_NONE
  } capture_t;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic capture_lclk = 1'b0;
  logic capture_fclk = 1'b0;
  logic capture_double = 1'b0;
  logic lclk_out;
  logic fclk_out;
  logic pclk_out;

  always #(LCLK_PERIOD / 2) lclk = !lclk;
  always #(FCLK_PERIOD / 2) fclk = !fclk;

  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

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

  clock_test_mux u_pclk_mux (
    .pclk      (pclk),
    .sclk      (sclk),
    .test_mode (test_mode),
    .pclk_out  (pclk_out)
  );

  // one scan chain in each domain, with its own capture function
  function automatic logic [LENGTH-1:0] lclk_next(input logic [LENGTH-1:0] state);
    return {state[LENGTH-2:0], !state[LENGTH-1]};
  endfunction

  function automatic logic [LENGTH-1:0] fclk_next(input logic [LENGTH-1:0] state);
    return state ^ {state[LENGTH-2:0], 1'b1};
  endfunction

  function automatic logic [LENGTH-1:0] pclk_next(input logic [LENGTH-1:0] state);
    return state + LENGTH'(5);
  endfunction

  logic [LENGTH-1:0] lclk_chain;
  logic [LENGTH-1:0] fclk_chain;
  logic [LENGTH-1:0] pclk_chain;
  logic [2:0] scan_in = 3'b000;
  logic [2:0] scan_out;

  always_ff @(posedge lclk_out) begin
    lclk_chain <= scan_en ? {lclk_chain[LENGTH-2:0], scan_in[0]} : lclk_next(lclk_chain);
  end

  always_ff @(posedge fclk_out) begin
    fclk_chain <= scan_en ? {fclk_chain[LENGTH-2:0], scan_in[1]} : fclk_next(fclk_chain);
  end

  always_ff @(posedge pclk_out) begin
    pclk_chain <= scan_en ? {pclk_chain[LENGTH-2:0], scan_in[2]} : pclk_next(pclk_chain);
  end

  assign scan_out = {pclk_chain[LENGTH-1], fclk_chain[LENGTH-1], lclk_chain[LENGTH-1]};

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

  // tester side
  logic [LENGTH-1:0] load [3];
  logic [LENGTH-1:0] expected [3];
  logic [LENGTH-1:0] unloaded [3];

  task automatic sclk_pulse();
    #(SCLK_PERIOD / 2) sclk = 1'b1;
    #(SCLK_PERIOD / 2) sclk = 1'b0;
  endtask

  // shift the next load in while the last capture comes out, first bit
  // sampled before the first sclk pulse
  task automatic shift(input logic [LENGTH-1:0] next_load [3]);
    scan_en = 1'b1;
    for (int position = LENGTH - 1; position >= 0; position--) begin
      #(SCLK_PERIOD / 4);
      for (int chain = 0; chain < 3; chain++) begin
        unloaded[chain][position] = scan_out[chain];
        scan_in[chain] = next_load[chain][position];
      end
      sclk_pulse();
    end
  endtask

  task automatic capture(input capture_t kind, input realtime offset);
    int pulses = (kind == CAPTURE_LCLK_DOUBLE || kind == CAPTURE_FCLK_DOUBLE) ? 2 : 1;
    realtime chosen_period = (kind == CAPTURE_LCLK || kind == CAPTURE_LCLK_DOUBLE) ? LCLK_PERIOD : FCLK_PERIOD;

    capture_lclk = kind == CAPTURE_LCLK || kind == CAPTURE_LCLK_DOUBLE;
    capture_fclk = kind == CAPTURE_FCLK || kind == CAPTURE_FCLK_DOUBLE;
    capture_double = pulses == 2;

    expected = load;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (capture_lclk) begin
        expected[0] = lclk_next(expected[0]);
      end
      if (capture_fclk) begin
        expected[1] = fclk_next(expected[1]);
      end
    end
    expected[2] = pclk_next(expected[2]);

    #(offset);
    scan_en = 1'b0;
    #(WAIT_CYCLES * chosen_period);
    sclk_pulse();
    #(SCLK_PERIOD / 4);
  endtask

  initial begin
    logic [LENGTH-1:0] next_load [3];
    capture_t kind;

    #(10 * FCLK_PERIOD);
    test_mode = 1'b1;
    #(10 * FCLK_PERIOD);

    for (int chain = 0; chain < 3; chain++) begin
      load[chain] = LENGTH'($urandom);
    end
    shift(load);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      kind = capture_t'(pattern % 5);
      capture(kind, $urandom_range(0, 999) / 1000.0 * FCLK_PERIOD);
      for (int chain = 0; chain < 3; chain++) begin
        next_load[chain] = LENGTH'($urandom);
      end
      shift(next_load);
      for (int chain = 0; chain < 3; chain++) begin
        check(unloaded[chain] === expected[chain],
              $sformatf("pattern %0d, %s, chain %0d: unloaded %b, expected %b", pattern, kind.name(), chain, unloaded[chain], expected[chain]));
      end
      load = next_load;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
