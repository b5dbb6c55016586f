module clock_set_reset_flop (
  input  logic clk,
  input  logic d,
  input  logic set_n,
  input  logic reset_n,
  output logic q_n
);

  DFFASRHQNx1_ASAP7_75t_R u_cell (
    .CLK    (clk),
    .D      (d),
    .SETN   (set_n),
    .RESETN (reset_n),
    .QN     (q_n)
  );

endmodule
