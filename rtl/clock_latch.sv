module clock_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low
  DLLx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
