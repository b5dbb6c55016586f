module key_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam int RESET_CYCLES = 4;
  localparam int KEYS = 8;

  logic lclk = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = !lclk;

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

  logic         rst_n = 1'b0;
  logic         load_valid = 1'b0;
  logic [7:0]   load_addr = '0;
  logic [127:0] load_key = '0;
  logic         load_done;
  logic         rd_en = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic [127:0] rd_data;
  logic [255:0] loaded;

  key_store dut (
    .clk        (lclk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_valid (load_valid),
    .load_addr  (load_addr),
    .load_key   (load_key),
    .load_done  (load_done),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .loaded     (loaded)
  );

  // inputs change on falling edges, outputs are sampled just before the next rising edge
  task automatic next_cycle();
    @(negedge lclk);
  endtask

  function automatic logic [127:0] key_value(input int index);
    return {4{32'h9e37_79b9 * (index + 1)}} ^ {index[7:0], 120'h5a_0f1e_2d3c_4b5a_6978_8796_a5b4_c3d2};
  endfunction

  function automatic logic [7:0] key_address(input int index);
    return 8'(37 * index + 11);
  endfunction

  // the load is written in its own cycle, so load_done follows one edge later
  task automatic load(input logic [7:0] address, input logic [127:0] key, input string what);
    load_valid = 1'b1;
    load_addr = address;
    load_key = key;
    next_cycle();
    load_valid = 1'b0;
    check(load_done === 1'b1, $sformatf("%s: load_done one cycle after the load of key %0d", what, address));
    check(loaded[address] === 1'b1, $sformatf("%s: key %0d marked loaded", what, address));
    next_cycle();
    check(load_done === 1'b0, $sformatf("%s: load_done for one cycle", what));
  endtask

  // rd_en for a single cycle, the key at rd_data two edges later and held while idle
  task automatic single_read(input logic [7:0] address, input logic [127:0] key, input string what);
    rd_en = 1'b1;
    rd_addr = address;
    next_cycle();
    rd_en = 1'b0;
    rd_addr = ~address;
    next_cycle();
    check(rd_data === key, $sformatf("%s: one-cycle read of key %0d gave 0x%032h, expected 0x%032h",
                                     what, address, rd_data, key));
    next_cycle();
    check(rd_data === key, $sformatf("%s: key %0d held after the read", what, address));
  endtask

  initial begin
    repeat (RESET_CYCLES) next_cycle();

    // a load in the very first cycle after the reset
    rst_n = 1'b1;
    load(key_address(0), key_value(0), "first cycle after reset");
    check($countones(loaded) == 1, "one key loaded after the first load");
    single_read(key_address(0), key_value(0), "first cycle after reset");

    for (int index = 1; index < KEYS; index++) begin
      load(key_address(index), key_value(index), "load");
      repeat (index % 3) next_cycle();
    end
    check($countones(loaded) == KEYS, $sformatf("%0d keys loaded, expected %0d", $countones(loaded), KEYS));

    // each read apart, in an order that never repeats the previous address
    for (int step = 0; step < KEYS; step++) begin
      int index = (5 * step + 3) % KEYS;
      single_read(key_address(index), key_value(index), "apart");
      repeat (step % 2) next_cycle();
    end

    // reads on consecutive cycles, one cycle each
    for (int index = 0; index < KEYS; index++) begin
      rd_en = 1'b1;
      rd_addr = key_address(index);
      next_cycle();
      if (index >= 1) begin
        check(rd_data === key_value(index - 1), $sformatf("back to back: key %0d", key_address(index - 1)));
      end
    end
    rd_en = 1'b0;
    next_cycle();
    check(rd_data === key_value(KEYS - 1), "back to back: last key");

    // a load that meets a read waits for the next cycle without one
    load_valid = 1'b1;
    load_addr = key_address(KEYS);
    load_key = key_value(KEYS);
    rd_en = 1'b1;
    rd_addr = key_address(1);
    next_cycle();
    load_valid = 1'b0;
    rd_en = 1'b0;
    check(load_done === 1'b0, "deferred load: no load_done while the read has the memory");
    next_cycle();
    check(load_done === 1'b1, "deferred load: load_done in the cycle after");
    check(rd_data === key_value(1), "deferred load: the read beside it");
    check(loaded[key_address(KEYS)] === 1'b1, "deferred load: key marked loaded");
    next_cycle();
    single_read(key_address(KEYS), key_value(KEYS), "deferred load");

    // the reset clears the loaded marks with no load under way, and the memory keeps its keys
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    check(loaded === '0, $sformatf("%0d keys still marked loaded after the reset", $countones(loaded)));
    rst_n = 1'b1;
    next_cycle();
    single_read(key_address(3), key_value(3), "after the second reset");

    // a load in the very first cycle after a reset that came mid-operation
    rst_n = 1'b0;
    next_cycle();
    rst_n = 1'b1;
    load(key_address(2), key_value(KEYS + 1), "first cycle after a one-cycle reset");
    check($countones(loaded) == 1, "one key loaded after the one-cycle reset");
    single_read(key_address(2), key_value(KEYS + 1), "first cycle after a one-cycle reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2000 * LCLK_PERIOD);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
