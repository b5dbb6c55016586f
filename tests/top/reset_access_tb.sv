module reset_access_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;
  localparam logic [11:0] FRAME_PHASE1 = 12'h108;
  localparam logic [11:0] MAX_SDU = 12'h400;
  localparam int OFFSETS = 45;
  localparam realtime FIRST_OFFSET = 3000.0;
  localparam realtime OFFSET_STEP = 2500.0;

  // a reset that begins this close to the completion cannot yet be known
  // there: it passes the target's reset synchronizer, a flop, and the two
  // pclk stages of the initiator, so its error is optional
  localparam realtime SYNC_GUARD = 2 * PCLK_PERIOD + 4 * FCLK_PERIOD;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = !lclk;
  always #(FCLK_PERIOD / 2) fclk = !fclk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  logic        s_axis_tready;
  logic [7:0]  tx0_data;
  logic        tx0_valid;
  logic        tx0_sof;
  logic [7:0]  tx1_data;
  logic        tx1_valid;
  logic        tx1_sof;
  logic [1:0]  bwm_open;
  logic [15:0] scan_out;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  weft_tc dut (
    .lclk                (lclk),
    .fclk                (fclk),
    .pclk                (pclk),
    .sclk                (sclk),
    .lrst_n              (lrst_n),
    .frst_n              (frst_n),
    .prst_n              (prst_n),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (64'h0),
    .s_axis_tkeep        (8'h00),
    .s_axis_tlast        (1'b0),
    .s_axis_tdest        (1'b0),
    .s_axis_tuser        (25'h0),
    .tx0_data            (tx0_data),
    .tx0_valid           (tx0_valid),
    .tx0_sof             (tx0_sof),
    .tx1_data            (tx1_data),
    .tx1_valid           (tx1_valid),
    .tx1_sof             (tx1_sof),
    .bwm_valid           (1'b0),
    .bwm_port            (1'b0),
    .bwm_addr            (7'h00),
    .bwm_data            (64'h0),
    .bwm_commit          (1'b0),
    .bwm_count           (8'h00),
    .bwm_open            (bwm_open),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .test_capture_lclk   (1'b0),
    .test_capture_fclk   (1'b0),
    .test_capture_double (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

`include "apb_master.svh"

  // completion of the last access at the pins
  realtime ready_time;

  always @(posedge apb_pready) begin
    ready_time = $realtime;
  end

  // a reset of the given length in the target's own cycles, from any phase
  task automatic pulse_reset(input bit fast_domain, input int cycles);
    if (fast_domain) begin
      frst_n = 1'b0;
      #(cycles * FCLK_PERIOD);
      frst_n = 1'b1;
    end else begin
      lrst_n = 1'b0;
      #(cycles * LCLK_PERIOD);
      lrst_n = 1'b1;
    end
  endtask

  function automatic logic [11:0] register_of(input bit fast_domain);
    return fast_domain ? MAX_SDU : FRAME_PHASE1;
  endfunction

  function automatic logic [31:0] reset_value_of(input bit fast_domain);
    return fast_domain ? 32'd4096 : 32'd0;
  endfunction

  // strings, since a choice between two literals pads the shorter one
  function automatic string name_of(input bit fast_domain);
    if (fast_domain) begin
      return "MAX_SDU with frst_n";
    end
    return "FRAME_PHASE1 with lrst_n";
  endfunction

  function automatic string kind_of(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // one access with a reset that begins the given time after the setup phase
  // began at the pins; the register is read once the domain is out of reset
  task automatic access_with_reset(input bit fast_domain, input bit write, input int cycles, input realtime offset,
                                   inout int required, inout int optional, inout int late);
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] final_data;
    bit error;
    bit final_error;
    bit timed_out;
    bit final_timed_out;
    realtime reset_time;
    realtime completion;
    string what;

    address = register_of(fast_domain);
    reset_value = reset_value_of(fast_domain);
    old_value = fast_domain ? 32'($urandom_range(1, 1999)) : 32'($urandom_range(1, 299));
    value = fast_domain ? 32'($urandom_range(2000, 4095)) : 32'($urandom_range(300, 626));
    what = $sformatf("%s of %s, %0d-cycle reset %0.1f ns after the setup phase", kind_of(write),
                     name_of(fast_domain), cycles, offset / 1000.0);

    write_reg(address, old_value, 1'b0, {what, ", preset"});
    fork
      apb(write, address, value, 4'hf, read_data, error, timed_out);
      begin
        @(posedge apb_psel);
        #(offset);
        reset_time = $realtime;
        pulse_reset(fast_domain, cycles);
      end
    join
    completion = ready_time;
    wait_status(32'h3);
    apb(1'b0, address, '0, 4'd0, final_data, final_error, final_timed_out);

    check(!timed_out && !final_timed_out, {what, ": an access timed out"});
    if (reset_time < completion - SYNC_GUARD) begin
      required++;
      check(error, $sformatf("%s: pslverr 0, the reset began %0.1f ns before the completion", what,
                             (completion - reset_time) / 1000.0));
    end else if (reset_time < completion) begin
      optional++;
    end else begin
      late++;
      check(!error, {what, ": pslverr 1, the reset began after the completion"});
    end
    if (!write && !error) begin
      check(read_data == old_value, $sformatf("%s: read 0x%0h without an error, expected 0x%0h", what, read_data,
                                           old_value));
    end
    check(!final_error && final_data == reset_value,
          $sformatf("%s: reads 0x%0h (pslverr %0b) after the reset, expected 0x%0h", what, final_data, final_error,
                    reset_value));
  endtask

  // the reset's start swept over the access and past its completion
  task automatic test_sweep(input bit fast_domain, input bit write);
    int lengths [3] = '{4, 5, 40};
    int required = 0;
    int optional = 0;
    int late = 0;
    foreach (lengths[i]) begin
      for (int step = 0; step < OFFSETS; step++) begin
        access_with_reset(fast_domain, write, lengths[i], FIRST_OFFSET + step * OFFSET_STEP, required, optional,
                          late);
      end
    end
    $display("sweep of %ss of %s: %0d resets needing an error, %0d close to the completion, %0d after it",
             kind_of(write), name_of(fast_domain), required, optional, late);
    check(required >= OFFSETS, $sformatf("only %0d resets met the access", required));
    check(late >= 3, $sformatf("only %0d resets came after the completion", late));
  endtask

  // an access whose setup phase the master drives at the first falling edge
  // of pclk after the reset ends, the given lead before it
  task automatic access_after_reset(input bit fast_domain, input bit write, input int cycles, input realtime lead);
    logic [11:0] address;
    logic [31:0] value;
    realtime period;
    string what;

    address = register_of(fast_domain);
    value = fast_domain ? 32'($urandom_range(1, 4095)) : 32'($urandom_range(1, 626));
    period = fast_domain ? FCLK_PERIOD : LCLK_PERIOD;
    what = $sformatf("%s of %s in the first cycle after a %0d-cycle reset, %0.1f ns after it",
                     kind_of(write), name_of(fast_domain), cycles, lead / 1000.0);

    if (!write) begin
      write_reg(address, value, 1'b0, {what, ", preset"});
    end
    @(negedge pclk);
    #(5 * PCLK_PERIOD - lead - cycles * period);
    pulse_reset(fast_domain, cycles);
    if (write) begin
      write_reg(address, value, 1'b0, what);
      read_reg(address, value, 1'b0, {what, ", read back"});
    end else begin
      read_reg(address, reset_value_of(fast_domain), 1'b0, what);
    end
  endtask

  initial begin
    int lengths [3] = '{4, 5, 40};
    realtime leads [4] = '{100.0, 2500.0, 5000.0, 9900.0};

    // the units' assertions hold only once every domain has seen its reset
    $assertoff;
    repeat (8) @(negedge pclk);
    $asserton;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_status(32'h3);

    for (int domain = 0; domain < 2; domain++) begin
      test_sweep(1'(domain), 1'b1);
      test_sweep(1'(domain), 1'b0);
    end

    for (int domain = 0; domain < 2; domain++) begin
      foreach (lengths[i]) begin
        foreach (leads[j]) begin
          access_after_reset(1'(domain), 1'b1, lengths[i], leads[j]);
          access_after_reset(1'(domain), 1'b0, lengths[i], leads[j]);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
