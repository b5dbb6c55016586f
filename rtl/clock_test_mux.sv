module clock_test_mux (
  input  logic pclk,
  input  logic sclk,
  input  logic test_mode,
  output logic pclk_out
);

  logic pclk_gated;
  logic sclk_gated;

  // test_mode is static in every mode, so it selects directly and needs no
  // enable register
  clock_and2 u_pclk_gate (
    .a (pclk),
    .b (!test_mode),
    .y (pclk_gated)
  );

  clock_and2 u_sclk_gate (
    .a (sclk),
    .b (test_mode),
    .y (sclk_gated)
  );

  clock_or2 u_clock_or (
    .a (pclk_gated),
    .b (sclk_gated),
    .y (pclk_out)
  );

endmodule
