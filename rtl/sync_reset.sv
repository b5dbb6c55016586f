module sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // the kit's scan flops have no asynchronous reset, so the pin is
  // synchronized like any other input and the domain resets synchronously
  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_out)
  );

endmodule
