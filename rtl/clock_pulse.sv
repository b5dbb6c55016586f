module clock_pulse (
  input  logic func_clk,
  input  logic scan_en,
  input  logic capture_sel,
  input  logic capture_double,
  output logic func_off
);

  logic scan_en_sync;
  logic scan_en_last;
  logic second_pulse;
  logic start;

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_scan_en_sync (
    .clk (func_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // capture starts where scan_en falls
  assign start = capture_sel && scan_en_last && !scan_en_sync;

  // func_off is a register of its own because the timer passes no edge
  // through a gate enable that case analysis holds constant
  always_ff @(posedge func_clk) begin
    scan_en_last <= scan_en_sync;
    if (start) begin
      func_off <= 1'b0;
      second_pulse <= capture_double;
    end else begin
      func_off <= !second_pulse;
      second_pulse <= 1'b0;
    end
  end

endmodule
