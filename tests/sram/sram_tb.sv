module sram_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime FCLK_OFFSET = 100.3125;
  localparam realtime SETTLE = 0.1;
  localparam int CYCLES = 4000;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  bit running = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = !lclk;

  // clock edges never meet, so the order of write and read is defined
  initial begin
    #(FCLK_OFFSET);
    forever #(FCLK_PERIOD / 2) fclk = !fclk;
  end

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

  // single-port memories, key memory as 0 and map memory as 1
  logic         ce [2];
  logic         we [2];
  logic         scan_en [2];
  logic [7:0]   addr [2];
  logic [127:0] wdata [2];
  logic [127:0] rdata [2];

  sram_256x128 u_key (
    .clk     (lclk),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wdata[0]),
    .rdata   (rdata[0]),
    .scan_en (scan_en[0])
  );

  sram_256x64 u_map (
    .clk     (lclk),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wdata[1][63:0]),
    .rdata   (rdata[1][63:0]),
    .scan_en (scan_en[1])
  );

  assign rdata[1][127:64] = '0;

  // register file through its wrapper, and the bare model with a write mask
  logic        ring_wen;
  logic        ring_ren;
  logic        ring_scan_en;
  logic [6:0]  ring_waddr;
  logic [6:0]  ring_raddr;
  logic [63:0] ring_wdata;
  logic [63:0] ring_rdata;
  logic        bare_wen;
  logic        bare_ren;
  logic [6:0]  bare_waddr;
  logic [6:0]  bare_raddr;
  logic [63:0] bare_wdata;
  logic [63:0] bare_wmask;
  logic [63:0] bare_rdata;

  sram_regfile_128x64 u_ring (
    .wclk    (fclk),
    .wen     (ring_wen),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren),
    .raddr   (ring_raddr),
    .rdata   (ring_rdata),
    .scan_en (ring_scan_en)
  );

  fakeregfile_128x64 u_bare (
    .wclk      (fclk),
    .wen_in    (bare_wen),
    .waddr_in  (bare_waddr),
    .wdata_in  (bare_wdata),
    .wmask_in  (bare_wmask),
    .rclk      (lclk),
    .ren_in    (bare_ren),
    .raddr_in  (bare_raddr),
    .rdata_out (bare_rdata)
  );

  // reference contents, with the bits written so far
  logic [127:0] single_word [2][256];
  logic [127:0] single_known [2][256];
  logic [63:0]  ring_word [128];
  logic [63:0]  ring_known [128];
  logic [63:0]  bare_word [128];
  logic [63:0]  bare_known [128];

  logic [127:0] single_last [2];
  logic [63:0]  ring_last;
  logic [63:0]  bare_last;

  int single_errors [2] = '{0, 0};
  int single_blocked [2] = '{0, 0};
  int single_overwrites [2] = '{0, 0};
  int single_reads [2] = '{0, 0};
  int ring_errors = 0;
  int ring_blocked = 0;
  int ring_reads = 0;
  int bare_errors = 0;
  int bare_reads = 0;
  int early_errors = 0;

  initial begin
    for (int memory = 0; memory < 2; memory++) begin
      for (int word = 0; word < 256; word++) begin
        single_known[memory][word] = '0;
      end
    end
    for (int word = 0; word < 128; word++) begin
      ring_known[word] = '0;
      bare_known[word] = '0;
    end
  end

  // a narrow address range most of the time, so that words are rewritten
  function automatic logic [7:0] random_address();
    return ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(0, 15));
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // inputs change on the falling edge
  always @(negedge lclk) begin
    if (running) begin
      for (int memory = 0; memory < 2; memory++) begin
        ce[memory] = $urandom_range(0, 3) != 0;
        we[memory] = $urandom_range(0, 1) == 0;
        scan_en[memory] = $urandom_range(0, 7) == 0;
        addr[memory] = random_address();
        wdata[memory] = random_word();
        if (memory == 1) begin
          wdata[memory][127:64] = '0;
        end
      end
      ring_ren = $urandom_range(0, 3) != 0;
      ring_raddr = 7'(random_address());
      ring_scan_en = $urandom_range(0, 7) == 0;
      bare_ren = $urandom_range(0, 3) != 0;
      bare_raddr = 7'(random_address());
    end
  end

  always @(negedge fclk) begin
    if (running) begin
      ring_wen = $urandom_range(0, 1) == 0;
      ring_waddr = 7'(random_address());
      ring_wdata = 64'(random_word());
      bare_wen = $urandom_range(0, 1) == 0;
      bare_waddr = 7'(random_address());
      bare_wdata = 64'(random_word());
      bare_wmask = ($urandom_range(0, 1) == 0) ? '1 : 64'(random_word());
    end
  end

  // read data changes only at the clock edge
  always @(negedge lclk) begin
    if (running) begin
      #(LCLK_PERIOD / 2 - SETTLE);
      for (int memory = 0; memory < 2; memory++) begin
        if (rdata[memory] !== single_last[memory]) begin
          early_errors++;
        end
      end
      if (ring_rdata !== ring_last || bare_rdata !== bare_last) begin
        early_errors++;
      end
    end
  end

  // read data of the address taken at this edge, old contents on a write;
  // output held where the read was off or blocked by scan_en
  always @(posedge lclk) begin
    if (running) begin
      #(SETTLE);
      for (int memory = 0; memory < 2; memory++) begin
        if (ce[memory] && !scan_en[memory]) begin
          single_reads[memory]++;
          if ((rdata[memory] & single_known[memory][addr[memory]]) !== (single_word[memory][addr[memory]] & single_known[memory][addr[memory]])) begin
            single_errors[memory]++;
          end
          if (we[memory]) begin
            if (single_known[memory][addr[memory]] != '0 && (single_word[memory][addr[memory]] & ~wdata[memory]) != '0) begin
              single_overwrites[memory]++;
            end
            single_word[memory][addr[memory]] = wdata[memory];
            single_known[memory][addr[memory]] = '1;
          end
        end else begin
          if (ce[memory]) begin
            single_blocked[memory]++;
          end
          if (rdata[memory] !== single_last[memory]) begin
            single_errors[memory]++;
          end
        end
        single_last[memory] = rdata[memory];
      end

      if (ring_ren && !ring_scan_en) begin
        ring_reads++;
        if ((ring_rdata & ring_known[ring_raddr]) !== (ring_word[ring_raddr] & ring_known[ring_raddr])) begin
          ring_errors++;
        end
      end else if (ring_rdata !== ring_last) begin
        ring_errors++;
      end
      ring_last = ring_rdata;

      if (bare_ren) begin
        bare_reads++;
        if ((bare_rdata & bare_known[bare_raddr]) !== (bare_word[bare_raddr] & bare_known[bare_raddr])) begin
          bare_errors++;
        end
      end else if (bare_rdata !== bare_last) begin
        bare_errors++;
      end
      bare_last = bare_rdata;
    end
  end

  always @(posedge fclk) begin
    if (running) begin
      #(SETTLE);
      if (ring_wen && !ring_scan_en) begin
        ring_word[ring_waddr] = ring_wdata;
        ring_known[ring_waddr] = '1;
      end else if (ring_wen) begin
        ring_blocked++;
      end
      if (bare_wen) begin
        bare_word[bare_waddr] = (bare_word[bare_waddr] & ~bare_wmask) | (bare_wdata & bare_wmask);
        bare_known[bare_waddr] |= bare_wmask;
      end
    end
  end

  initial begin
    for (int memory = 0; memory < 2; memory++) begin
      ce[memory] = 1'b0;
      we[memory] = 1'b0;
      scan_en[memory] = 1'b0;
    end
    ring_wen = 1'b0;
    ring_ren = 1'b0;
    ring_scan_en = 1'b0;
    bare_wen = 1'b0;
    bare_ren = 1'b0;

    @(posedge lclk);
    #(SETTLE);
    for (int memory = 0; memory < 2; memory++) begin
      single_last[memory] = rdata[memory];
    end
    ring_last = ring_rdata;
    bare_last = bare_rdata;
    running = 1'b1;
    repeat (CYCLES) @(posedge lclk);
    running = 1'b0;
    #(LCLK_PERIOD);

    check(single_errors[0] == 0 && single_reads[0] > CYCLES / 2,
          $sformatf("sram_256x128: %0d wrong of %0d reads", single_errors[0], single_reads[0]));
    check(single_errors[1] == 0 && single_reads[1] > CYCLES / 2,
          $sformatf("sram_256x64: %0d wrong of %0d reads", single_errors[1], single_reads[1]));
    check(single_overwrites[0] > 100 && single_overwrites[1] > 100 && single_blocked[0] > 100 && single_blocked[1] > 100,
          $sformatf("single-port coverage: %0d and %0d overwrites, %0d and %0d blocked accesses",
                    single_overwrites[0], single_overwrites[1], single_blocked[0], single_blocked[1]));
    check(ring_errors == 0 && ring_reads > CYCLES / 2 && ring_blocked > 100,
          $sformatf("sram_regfile_128x64: %0d wrong of %0d reads, %0d blocked writes", ring_errors, ring_reads, ring_blocked));
    check(bare_errors == 0 && bare_reads > CYCLES / 2,
          $sformatf("fakeregfile_128x64 with write mask: %0d wrong of %0d reads", bare_errors, bare_reads));
    check(early_errors == 0, $sformatf("read data changed between clock edges %0d times", early_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
