module pulse_count_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime SCLK_PERIOD = 10000.0;
  localparam int WAIT_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_SHIFT = 4096;
  localparam int REPORTED_MISSES = 5;
  localparam real WIDTH_TOLERANCE = 0.8;
  localparam int LCLK = 0;
  localparam int FCLK = 1;
  localparam int PCLK = 2;

  // test_mode rises this long after both functional clocks rose at the pins, so that the last
  // functional pulse has reached every flop before the first window opens, and this long before
  // either falls
  localparam realtime ENTRY_DELAY = 350.0;
  localparam realtime ENTRY_GUARD = 30.0;
  localparam realtime ENTRY_TIMEOUT = 20000.0;

  logic        lclk = 1'b0;
  logic        fclk = 1'b0;
  logic        pclk = 1'b0;
  logic        sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        capture_lclk = 1'b0;
  logic        capture_fclk = 1'b0;
  logic        capture_double = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         s_axis_tready;
  wire  [7:0]  tx0_data;
  wire         tx0_valid;
  wire         tx0_sof;
  wire  [7:0]  tx1_data;
  wire         tx1_valid;
  wire         tx1_sof;
  wire  [1:0]  bwm_open;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  always #(LCLK_PERIOD / 2) lclk = !lclk;
  always #(FCLK_PERIOD / 2) fclk = !fclk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  weft_tc dut (
    .lclk                (lclk),
    .fclk                (fclk),
    .pclk                (pclk),
    .sclk                (sclk),
    .lrst_n              (rst_n),
    .frst_n              (rst_n),
    .prst_n              (rst_n),
    .s_axis_tvalid       (1'b0),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (64'd0),
    .s_axis_tkeep        (8'd0),
    .s_axis_tlast        (1'b0),
    .s_axis_tdest        (1'b0),
    .s_axis_tuser        (25'd0),
    .tx0_data            (tx0_data),
    .tx0_valid           (tx0_valid),
    .tx0_sof             (tx0_sof),
    .tx1_data            (tx1_data),
    .tx1_valid           (tx1_valid),
    .tx1_sof             (tx1_sof),
    .bwm_valid           (1'b0),
    .bwm_port            (1'b0),
    .bwm_addr            (7'd0),
    .bwm_data            (64'd0),
    .bwm_commit          (1'b0),
    .bwm_count           (8'd0),
    .bwm_open            (bwm_open),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_pstrb           (4'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .test_capture_lclk   (capture_lclk),
    .test_capture_fclk   (capture_fclk),
    .test_capture_double (capture_double),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // edges on every clock net
  string   names [$];
  int      rises [$];
  int      unknowns [$];
  logic    levels [$];
  realtime rise_times [$];
  realtime min_widths [$];
  bit      counting = 1'b0;
  realtime window_start = 0.0;

  function automatic int register(string name);
    names.push_back(name);
    rises.push_back(0);
    unknowns.push_back(0);
    levels.push_back(1'bx);
    rise_times.push_back(0.0);
    min_widths.push_back(0.0);
    return names.size() - 1;
  endfunction

  // a rising edge is a clean step from 0 to 1, and any step to or from x or z is unknown
  function automatic void sample(int sink, logic value);
    if (sink >= names.size()) begin
      return;
    end
    if (counting) begin
      if (value === 1'b1 && levels[sink] === 1'b0) begin
        rises[sink]++;
      end else if (value === 1'b0 && levels[sink] === 1'b1) begin
        if (rise_times[sink] >= window_start && $realtime - rise_times[sink] < min_widths[sink]) begin
          min_widths[sink] = $realtime - rise_times[sink];
        end
      end else if (value !== levels[sink]) begin
        unknowns[sink]++;
      end
    end
    if (value === 1'b1 && levels[sink] !== 1'b1) begin
      rise_times[sink] = $realtime;
    end
    levels[sink] = value;
  endfunction

  `include "probes.svh"

  // the three clock controllers' outputs follow the probed nets
  localparam int ROOTS = 3;

  always @(dut.\u_lclk_ctrl.u_clock_or.u_cell .Y) sample(PROBES, dut.\u_lclk_ctrl.u_clock_or.u_cell .Y);
  always @(dut.\u_fclk_ctrl.u_clock_or.u_cell .Y) sample(PROBES + 1, dut.\u_fclk_ctrl.u_clock_or.u_cell .Y);
  always @(dut.\u_pclk_mux.u_clock_or.u_cell .Y) sample(PROBES + 2, dut.\u_pclk_mux.u_clock_or.u_cell .Y);

  // domain and clock pin count of each probed net, in the order of the probes
  int net_domain [PROBES + ROOTS];
  int net_pins [PROBES + ROOTS];

  function automatic bit read_table(input string table_path);
    int file;
    string domain_name;
    string net_name;
    int pins;
    int codes [string] = '{"lclk": LCLK, "fclk": FCLK, "pclk": PCLK};
    string root_names [ROOTS] = '{"lclk controller output", "fclk controller output", "pclk controller output"};

    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("FAIL cannot read the clock net table %s", table_path);
      return 1'b0;
    end
    while ($fscanf(file, "%s %s %d", domain_name, net_name, pins) == 3) begin
      if (!codes.exists(domain_name) || names.size() >= PROBES || pins < 1) begin
        $display("FAIL bad line %0d of %s", names.size() + 1, table_path);
        $fclose(file);
        return 1'b0;
      end
      net_domain[names.size()] = codes[domain_name];
      net_pins[names.size()] = pins;
      void'(register(net_name));
    end
    $fclose(file);
    if (names.size() != PROBES) begin
      $display("FAIL %s lists %0d nets for %0d probes", table_path, names.size(), PROBES);
      return 1'b0;
    end
    foreach (root_names[domain]) begin
      net_domain[names.size()] = domain;
      net_pins[names.size()] = 0;
      void'(register(root_names[domain]));
    end
    return 1'b1;
  endfunction

  int passed = 0;
  int failed = 0;

  function automatic void open_window();
    foreach (rises[sink]) begin
      rises[sink] = 0;
      unknowns[sink] = 0;
      min_widths[sink] = SCLK_PERIOD;
    end
    window_start = $realtime;
    counting = 1'b1;
  endfunction

  // every pin must have had the expected rising edges, full-width high phases, no unknown
  // level and end low
  function automatic void close_window(input string label, input int expected [3], input realtime width [3]);
    string domain_names [3] = '{"lclk", "fclk", "pclk"};
    int nets [3] = '{0, 0, 0};
    int pins [3] = '{0, 0, 0};
    int wrong [3] = '{0, 0, 0};
    int fewest [3] = '{MAX_SHIFT, MAX_SHIFT, MAX_SHIFT};
    int most [3] = '{-1, -1, -1};
    realtime narrowest [3] = '{SCLK_PERIOD, SCLK_PERIOD, SCLK_PERIOD};
    int reported = 0;
    string summary = "";

    counting = 1'b0;
    foreach (rises[sink]) begin
      int domain = net_domain[sink];
      bit good;
      good = rises[sink] == expected[domain] && unknowns[sink] == 0 && levels[sink] === 1'b0
             && (rises[sink] == 0 || min_widths[sink] >= WIDTH_TOLERANCE * width[domain]);
      nets[domain]++;
      pins[domain] += net_pins[sink];
      fewest[domain] = rises[sink] < fewest[domain] ? rises[sink] : fewest[domain];
      most[domain] = rises[sink] > most[domain] ? rises[sink] : most[domain];
      narrowest[domain] = min_widths[sink] < narrowest[domain] ? min_widths[sink] : narrowest[domain];
      if (!good) begin
        wrong[domain] += net_pins[sink];
        if (reported < REPORTED_MISSES) begin
          $display("MISS %s: %s net %0d (%s, %0d pins) had %0d rising edges, %0d expected, %0d unknown, narrowest %0.1f ps, ends at %b",
                   label, domain_names[domain], sink, names[sink], net_pins[sink], rises[sink], expected[domain], unknowns[sink],
                   min_widths[sink], levels[sink]);
          reported++;
        end
      end
    end

    for (int domain = 0; domain < 3; domain++) begin
      summary = {summary, $sformatf("; %s %0d pins on %0d nets, %0d to %0d edges (%0d expected), narrowest %0.1f ps, %0d pins wrong",
                                    domain_names[domain], pins[domain], nets[domain], fewest[domain], most[domain], expected[domain],
                                    narrowest[domain], wrong[domain])};
    end
    if (wrong[LCLK] + wrong[FCLK] + wrong[PCLK] == 0 && nets[LCLK] > 0 && nets[FCLK] > 0 && nets[PCLK] > 0) begin
      $display("PASS %s%s", label, summary);
      passed++;
    end else begin
      $display("FAIL %s%s", label, summary);
      failed++;
    end
  endfunction

  task automatic sclk_pulses(input int count);
    repeat (count) begin
      scan_in = $urandom;
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
  endtask

  // shift with sclk left low for half a period at the end
  task automatic shift(input string label, input int count);
    capture_lclk = 1'b0;
    capture_fclk = 1'b0;
    capture_double = 1'b0;
    sclk_pulses(count);
    #(SCLK_PERIOD / 2);
    close_window(label, '{count, count, count}, '{SCLK_PERIOD / 2, SCLK_PERIOD / 2, SCLK_PERIOD / 2});
  endtask

  task automatic capture(input bit select_lclk, input bit select_fclk, input bit double_pulse);
    int pulses = double_pulse ? 2 : 1;
    realtime chosen_period = select_lclk ? LCLK_PERIOD : FCLK_PERIOD;
    string label = $sformatf("capture lclk=%0b fclk=%0b double=%0b", select_lclk, select_fclk, double_pulse);

    open_window();
    capture_lclk = select_lclk;
    capture_fclk = select_fclk;
    capture_double = double_pulse;
    #(FCLK_PERIOD);
    scan_en = 1'b0;
    #(WAIT_CYCLES * chosen_period);
    sclk_pulses(1);
    #(SCLK_PERIOD / 2);
    scan_en = 1'b1;
    #(FCLK_PERIOD);
    close_window(label, '{select_lclk ? pulses : 0, select_fclk ? pulses : 0, 1},
                 '{LCLK_PERIOD / 2, FCLK_PERIOD / 2, SCLK_PERIOD / 2});
    open_window();
  endtask

  realtime lclk_rise = 0.0;
  realtime fclk_rise = 0.0;

  always @(posedge lclk) lclk_rise = $realtime;
  always @(posedge fclk) fclk_rise = $realtime;

  function automatic bit entry_allowed();
    realtime now = $realtime;
    return lclk && fclk && !pclk && !sclk
           && now - lclk_rise >= ENTRY_DELAY && now - fclk_rise >= ENTRY_DELAY
           && lclk_rise + LCLK_PERIOD / 2 - now >= ENTRY_GUARD
           && fclk_rise + FCLK_PERIOD / 2 - now >= ENTRY_GUARD;
  endfunction

  int shift_length;
  string net_table;
  realtime search_start;

  initial begin
    if (!$value$plusargs("shift=%d", shift_length) || shift_length < 1 || shift_length > MAX_SHIFT) begin
      $display("FAIL no usable +shift given");
      $display("0 passed, 1 failed");
      $error("pulse count: missing or bad +shift");
      $finish;
    end
    if (!$value$plusargs("nets=%s", net_table) || !read_table(net_table)) begin
      $display("0 passed, 1 failed");
      $error("pulse count: the probes do not match the clock net table");
      $finish;
    end

    // reset in func
    #(RESET_CYCLES * PCLK_PERIOD);
    rst_n = 1'b1;
    #(RESET_CYCLES * PCLK_PERIOD);

    // test entry inside a high phase of both functional clocks
    search_start = $realtime;
    while (!entry_allowed()) begin
      #5.0;
      if ($realtime - search_start > ENTRY_TIMEOUT) begin
        $display("FAIL no entry point within %0.0f ps", ENTRY_TIMEOUT);
        $display("0 passed, 1 failed");
        $error("pulse count: no entry point");
        $finish;
      end
    end
    $display("test mode entered at %0.3f ps", $realtime);
    open_window();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(WAIT_CYCLES * FCLK_PERIOD);
    shift("load", shift_length);

    for (int select = 0; select < 3; select++) begin
      for (int double_pulse = 0; double_pulse < 2; double_pulse++) begin
        if (select == 2 && double_pulse == 1) begin
          continue;
        end
        capture(select == 0, select == 1, double_pulse[0]);
        shift("unload", shift_length);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("pulse count: %0d windows failed", failed);
    end
    $finish;
  end

endmodule
