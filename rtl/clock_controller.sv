module clock_controller (
  input  logic func_clk,
  input  logic sclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_sel,
  input  logic capture_double,
  output logic clk_out
);

  logic func_off;
  logic func_clk_n;
  logic func_enable;
  logic scan_enable;
  logic func_gated;
  logic scan_gated;

  // capture pulses
  clock_pulse u_ctrl_sel_pulse (
    .func_clk       (func_clk),
    .scan_en        (scan_en),
    .capture_sel    (capture_sel),
    .capture_double (capture_double),
    .func_off       (func_off)
  );

  // functional enable on the falling edge
  clock_inverter u_func_clk_inverter (
    .a (func_clk),
    .y (func_clk_n)
  );

  // the flop holds the complement of func_enable and test_mode low resets
  // it, so in func the clock passes from power-up on without waiting for an
  // edge
  clock_set_reset_flop u_ctrl_sel_func_enable (
    .clk     (func_clk_n),
    .d       (func_off),
    .set_n   (1'b1),
    .reset_n (test_mode),
    .q_n     (func_enable)
  );

  // a latch open while sclk is low, not a falling-edge flop, so that the
  // first sclk pulse after scan_en rises already passes
  clock_latch u_ctrl_sel_scan_enable (
    .clk (sclk),
    .d   (test_mode && scan_en),
    .q   (scan_enable)
  );

  // glitch-free switch
  clock_and2 u_func_gate (
    .a (func_clk),
    .b (func_enable),
    .y (func_gated)
  );

  clock_and2 u_scan_gate (
    .a (sclk),
    .b (scan_enable),
    .y (scan_gated)
  );

  clock_or2 u_clock_or (
    .a (func_gated),
    .b (scan_gated),
    .y (clk_out)
  );

endmodule
