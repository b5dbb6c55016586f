module clock_inverter (
  input  logic a,
  output logic y
);

  INVx1_ASAP7_75t_R u_cell (
    .A (a),
    .Y (y)
  );

endmodule
