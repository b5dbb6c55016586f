module pulse_monitor #(
  parameter string NAME = "",
  parameter realtime FUNC_HALF = 500.0,
  parameter realtime SCLK_HALF = 5000.0,
  parameter realtime TOLERANCE = 10.0
) (
  input logic clk_out,
  input logic func_gated,
  input logic scan_gated,
  input logic armed
);

  timeunit 1ps;
  timeprecision 1fs;

  int func_pulses = 0;
  int scan_pulses = 0;
  int short_pulses = 0;
  int long_pulses = 0;
  int merged_pulses = 0;
  int unknown_levels = 0;
  realtime last_func_rise = -1.0;
  realtime last_scan_rise = -1.0;

  bit high = 1'b0;
  bit counted = 1'b0;
  bit from_scan = 1'b0;
  bit merged = 1'b0;
  realtime rise_time = 0.0;
  realtime width;
  realtime half;
  string source;

  // pulses are counted at their rising edge and judged at their falling edge
  always @(clk_out) begin
    if ($isunknown(clk_out)) begin
      if (armed) begin
        unknown_levels++;
        $display("FLAG %t %s: clock output is %b", $realtime, NAME, clk_out);
      end
      high = 1'b0;
    end else if (clk_out) begin
      high = 1'b1;
      counted = armed;
      rise_time = $realtime;
      from_scan = scan_gated === 1'b1 && func_gated !== 1'b1;
      merged = func_gated === 1'b1 && scan_gated === 1'b1;
      if (counted && from_scan) begin
        scan_pulses++;
        last_scan_rise = $realtime;
      end else if (counted) begin
        func_pulses++;
        last_func_rise = $realtime;
      end
    end else if (high) begin
      width = $realtime - rise_time;
      half = from_scan ? SCLK_HALF : FUNC_HALF;
      source = from_scan ? "sclk" : "functional";
      high = 1'b0;
      if (counted && armed) begin
        if (merged) begin
          merged_pulses++;
          $display("FLAG %t %s: %s pulse of %0.1f ps joined with the other clock", $realtime, NAME, source, width);
        end else if (width < half - TOLERANCE) begin
          short_pulses++;
          $display("FLAG %t %s: short %s pulse of %0.1f ps, half period %0.1f ps", $realtime, NAME, source, width,
                   half);
        end else if (width > half + TOLERANCE) begin
          long_pulses++;
          $display("FLAG %t %s: long %s pulse of %0.1f ps, half period %0.1f ps", $realtime, NAME, source, width,
                   half);
        end
      end
    end
  end

  // the other gate opening while the output is high joins two pulses into one
  always @(posedge func_gated) if (high && from_scan) merged = 1'b1;
  always @(posedge scan_gated) if (high && !from_scan) merged = 1'b1;

endmodule
