module sync_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime CLK_PERIOD = 803.75;
  localparam int PULSES = 200;

  logic clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic rst_n_out;
  logic [2:0] d = 3'b000;
  logic [2:0] q;

  always #(CLK_PERIOD / 2) clk = !clk;

  sync_reset u_sync_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  sync_bit #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_sync_bit (
    .clk (clk),
    .d   (d),
    .q   (q)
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

  // output seen low at a clock edge since the last clear
  bit asserted = 1'b0;
  always @(posedge clk) begin
    #1;
    if (rst_n_out === 1'b0) begin
      asserted = 1'b1;
    end
  end

  int missed = 0;
  int late = 0;
  int early = 0;
  int stuck = 0;

  // a random phase after a rising edge, never on one
  task automatic random_phase();
    @(posedge clk);
    #($urandom_range(1, 999) / 1000.0 * CLK_PERIOD);
  endtask

  initial begin
    #(10 * CLK_PERIOD);

    // reset pulses just over 3 cycles
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      random_phase();
      asserted = 1'b0;
      rst_n_in = 1'b0;
      #(3.01 * CLK_PERIOD);
      rst_n_in = 1'b1;
      #(2.0 * CLK_PERIOD);
      if (!asserted) begin
        missed++;
      end
      #(1.5 * CLK_PERIOD);
      if (rst_n_out !== 1'b1) begin
        late++;
      end
    end
    check(missed == 0, $sformatf("sync_reset missed %0d of %0d reset pulses of 3.01 cycles", missed, PULSES));
    check(late == 0, $sformatf("sync_reset held %0d resets over 3.5 cycles after the pin rose", late));

    // every bit changes, and each arrives 2 to 3 cycles later
    for (int change = 0; change < PULSES; change++) begin
      random_phase();
      d = ~d;
      #(2.0 * CLK_PERIOD);
      if (q !== ~d) begin
        early++;
      end
      #(1.0 * CLK_PERIOD);
      if (q !== d) begin
        stuck++;
      end
    end
    check(early == 0, $sformatf("sync_bit passed %0d changes in under 2 cycles", early));
    check(stuck == 0, $sformatf("sync_bit lost or delayed %0d changes", stuck));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
