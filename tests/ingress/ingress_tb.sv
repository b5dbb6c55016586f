module ingress_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime LCLK_PERIOD = 803.75;
  localparam int SDUS = 8192;
  localparam int RING_WORDS = 512;
  localparam int SLOTS = 8;

  // fate of an SDU
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int LOST = 2;
  localparam int DROPPED = 3;

  // error kinds, each reported once per scenario
  localparam int DESCRIPTORS = 0;
  localparam int BYTES = 1;
  localparam int COMPLETION = 2;
  localparam int DESCRIPTOR_LATENCY = 3;
  localparam int BYTE_LATENCY = 4;
  localparam int LENGTH_DROPS = 5;
  localparam int TREADY = 6;
  localparam int RESET_OUTPUTS = 7;
  localparam int KINDS = 8;

  // an lclk reset reaches tready through a synchronizer and the link state
  localparam realtime LCLK_RESET_REACH = 8 * FCLK_PERIOD;

  // committed before a reset for certain, or after a relink for certain
  localparam realtime FCLK_RESET_WINDOW = 8 * FCLK_PERIOD;
  localparam realtime LCLK_RESET_BEFORE = 10 * FCLK_PERIOD;
  localparam realtime LCLK_RESET_AFTER = 12 * FCLK_PERIOD;

  logic             fclk = 1'b0;
  logic             lclk = 1'b0;
  logic             frst_n = 1'b0;
  logic             lrst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic [63:0]      s_axis_tdata = '0;
  logic [7:0]       s_axis_tkeep = '0;
  logic             s_axis_tlast = 1'b0;
  logic             s_axis_tdest = 1'b0;
  logic [24:0]      s_axis_tuser = '0;
  logic [12:0]      max_sdu = 13'd4096;
  logic [1:0]       length_drop;
  logic [1:0]       desc_valid;
  logic [1:0][12:0] desc_len;
  logic [1:0][15:0] desc_port_id;
  logic [1:0][6:0]  desc_onu;
  logic [1:0][1:0]  desc_key;
  logic [1:0]       desc_take = 2'b00;
  logic [1:0]       desc_drop = 2'b00;
  logic [1:0]       byte_valid;
  logic [1:0][7:0]  byte_data;
  logic [1:0]       byte_pop = 2'b00;
  logic             fclk_side_ready;
  logic             lclk_side_ready;

  ingress_buffer u_dut (
    .fclk            (fclk),
    .frst_n          (frst_n),
    .lclk            (lclk),
    .lrst_n          (lrst_n),
    .scan_en         (scan_en),
    .test_mode       (1'b0),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tuser    (s_axis_tuser),
    .max_sdu         (max_sdu),
    .length_drop     (length_drop),
    .desc_valid      (desc_valid),
    .desc_len        (desc_len),
    .desc_port_id    (desc_port_id),
    .desc_onu        (desc_onu),
    .desc_key        (desc_key),
    .desc_take       (desc_take),
    .desc_drop       (desc_drop),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_pop        (byte_pop),
    .fclk_side_ready (fclk_side_ready),
    .lclk_side_ready (lclk_side_ready)
  );

  always #(FCLK_PERIOD / 2) fclk = !fclk;

  initial begin
    #(137.0);
    forever #(LCLK_PERIOD / 2) lclk = !lclk;
  end

  // results
  int    passed = 0;
  int    failed = 0;
  string scenario = "start";
  string kind_name [KINDS] = '{"descriptors", "bytes", "completion", "descriptor latency",
                               "byte latency", "length drops", "tready", "outputs in reset"};
  int    errors [KINDS];
  int    errors_before [KINDS];

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS: %s: %s", scenario, what);
    end else begin
      failed++;
      $display("FAIL: %s: %s", scenario, what);
    end
  endfunction

  function automatic void error(input int kind, input string what);
    errors[kind]++;
    if (errors[kind] - errors_before[kind] <= 4) begin
      $display("  %s at %0t ps: %s", kind_name[kind], $realtime, what);
    end
  endfunction

  // SDUs, identified by their XGEM port-ID
  int          sdu_count = 0;
  int          sdu_port [SDUS];
  int          sdu_length [SDUS];
  bit          sdu_tail [SDUS];
  logic [24:0] sdu_user [SDUS];
  int          sdu_limit [SDUS];
  realtime     sdu_first [SDUS];
  realtime     sdu_last [SDUS];
  int          sdu_fate [SDUS];
  bit          sdu_timed [SDUS];
  bit          sdu_held [SDUS];
  bit          sdu_seen [SDUS];
  realtime     sdu_taken [SDUS];

  function automatic logic [7:0] payload(input int id, input int index);
    logic [31:0] mix;
    mix = 32'(id) * 32'h9e3779b1 ^ 32'(index) * 32'h85ebca77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c61;
    mix = mix ^ (mix >> 13);
    return mix[7:0];
  endfunction

  function automatic int beats_of(input int id);
    if (sdu_length[id] == 0) begin
      return 1;
    end
    return (sdu_length[id] + 7) / 8 + int'(sdu_tail[id]);
  endfunction

  function automatic int words_of(input int id);
    return (sdu_length[id] + 7) / 8;
  endfunction

  function automatic int effective_limit();
    if (max_sdu == 13'd0 || max_sdu > 13'd4096) begin
      return 4096;
    end
    return int'(max_sdu);
  endfunction

  // words and slots that the ring may hold, counted from the first beat
  // until the SDU is delivered or discarded, so never less than the truth
  int      words_held [2];
  int      slots_held [2];
  bit      risky [2];
  realtime risk_time [2];

  function automatic bit crowded(input int port);
    return words_held[port] > RING_WORDS - 16 || slots_held[port] > SLOTS - 1;
  endfunction

  // the stream may have been held by a crowded port since this time, so an
  // SDU may still wait in the skid buffer and meet a reset there
  function automatic bit held_since(input realtime since);
    return risky[0] || risky[1] || risk_time[0] >= since || risk_time[1] >= since;
  endfunction

  function automatic void hold(input int id);
    sdu_held[id] = 1'b1;
    words_held[sdu_port[id]] += words_of(id);
    slots_held[sdu_port[id]] += 1;
  endfunction

  // the fclk side learns of freed words through a synchronizer, so a
  // release counts only some cycles later
  int      releasing [$];
  realtime releasing_time [$];

  function automatic void release_sdu(input int id);
    if (sdu_held[id]) begin
      sdu_held[id] = 1'b0;
      releasing.push_back(id);
      releasing_time.push_back($realtime);
    end
  endfunction

  function automatic void settle_releases();
    while (releasing.size() > 0 && releasing_time[0] < $realtime - 16 * FCLK_PERIOD) begin
      words_held[sdu_port[releasing[0]]] -= words_of(releasing[0]);
      slots_held[sdu_port[releasing[0]]] -= 1;
      void'(releasing.pop_front());
      void'(releasing_time.pop_front());
    end
  endfunction

  // resets
  realtime reset_time [$];
  int      reset_kind [$];
  int      freset_cycles = 0;
  int      lreset_cycles = 0;
  realtime lreset_start = -1.0e9;
  logic    frst_sampled = 1'b0;
  logic    lrst_sampled = 1'b0;

  always @(posedge fclk) begin
    frst_sampled <= frst_n;
  end

  always @(posedge lclk) begin
    lrst_sampled <= lrst_n;
  end

  // expectations
  int      expected [2][$];
  int      streaming [2][$];
  realtime byte_due [2][$];
  int      byte_index [2];
  int      drops_expected [2];
  int      drops_seen [2];
  int      drops_expected_before [2];
  int      drops_seen_before [2];

  function automatic void classify(input int id);
    int port = sdu_port[id];
    int fate = sdu_fate[id];
    for (int i = 0; i < reset_time.size(); i++) begin
      if (reset_time[i] <= sdu_last[id]) begin
        if (reset_kind[i][0] && sdu_first[id] <= reset_time[i]) begin
          fate = LOST;
        end
        if (reset_kind[i][1] && fate != LOST) begin
          if (sdu_first[id] < reset_time[i] - LCLK_RESET_BEFORE && !held_since(sdu_first[id] - 10 * FCLK_PERIOD)) begin
            fate = LOST;
          end else if (sdu_first[id] <= reset_time[i] + LCLK_RESET_AFTER) begin
            fate = OPTIONAL;
          end
        end
      end else begin
        // a reset already on record whose edge follows the last beat
        if (reset_kind[i][1] && sdu_last[id] < reset_time[i] - LCLK_RESET_BEFORE && !held_since(sdu_first[id] - 10 * FCLK_PERIOD)) begin
          fate = LOST;
        end else if (fate != LOST) begin
          fate = OPTIONAL;
        end
      end
    end
    if (fate != LOST && (sdu_length[id] == 0 || sdu_length[id] > sdu_limit[id])) begin
      if (fate == REQUIRED) begin
        drops_expected[port]++;
      end
      fate = DROPPED;
    end
    sdu_fate[id] = fate;
    if (fate == REQUIRED || fate == OPTIONAL) begin
      expected[port].push_back(id);
    end else begin
      release_sdu(id);
    end
  endfunction

  function automatic void fclk_reset_event(input realtime edge_time);
    reset_time.push_back(edge_time);
    reset_kind.push_back(1);
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < expected[port].size(); i++) begin
        if (sdu_last[expected[port][i]] >= edge_time - FCLK_RESET_WINDOW || held_since(sdu_first[expected[port][i]] - 10 * FCLK_PERIOD)) begin
          sdu_fate[expected[port][i]] = OPTIONAL;
        end
      end
    end
  endfunction

  function automatic void lclk_reset_event(input realtime edge_time);
    int kept [$];
    reset_time.push_back(edge_time);
    reset_kind.push_back(2);
    for (int port = 0; port < 2; port++) begin
      kept.delete();
      for (int i = 0; i < expected[port].size(); i++) begin
        if (sdu_last[expected[port][i]] < edge_time - LCLK_RESET_BEFORE && !held_since(sdu_first[expected[port][i]] - 10 * FCLK_PERIOD)) begin
          sdu_fate[expected[port][i]] = LOST;
          release_sdu(expected[port][i]);
        end else begin
          sdu_fate[expected[port][i]] = OPTIONAL;
          kept.push_back(expected[port][i]);
        end
      end
      expected[port] = kept;
      for (int i = 0; i < streaming[port].size(); i++) begin
        release_sdu(streaming[port][i] < 0 ? -1 - streaming[port][i] : streaming[port][i]);
      end
      streaming[port].delete();
      byte_due[port].delete();
      byte_index[port] = 0;
    end
  endfunction

  // source
  int  plan [$];
  int  source_id = -1;
  int  source_beat = 0;
  int  gap_percent = 0;
  bit  source_abandon = 1'b0;
  bit  ready_seen = 1'b0;
  int  beats_accepted = 0;
  int  tready_low_cycles = 0;

  function automatic int new_sdu(input int port, input int length, input bit tail);
    int id = sdu_count;
    sdu_count++;
    sdu_port[id] = port;
    sdu_length[id] = length;
    sdu_tail[id] = tail && length > 0 && length % 8 == 0;
    sdu_user[id] = {2'($urandom), 7'($urandom), 16'(id)};
    sdu_fate[id] = REQUIRED;
    sdu_held[id] = 1'b0;
    sdu_timed[id] = 1'b0;
    sdu_seen[id] = 1'b0;
    sdu_taken[id] = -1.0;
    return id;
  endfunction

  function automatic void send(input int port, input int length, input bit tail);
    plan.push_back(new_sdu(port, length, tail));
  endfunction

  function automatic void drive_beat(input int id, input int beat);
    int base = 8 * beat;
    int bytes;
    for (int i = 0; i < 8; i++) begin
      if (base + i < sdu_length[id]) begin
        s_axis_tdata[8*i +: 8] = payload(id, base + i);
      end else begin
        s_axis_tdata[8*i +: 8] = 8'($urandom);
      end
    end
    s_axis_tlast = beat == beats_of(id) - 1;
    if (s_axis_tlast) begin
      bytes = sdu_length[id] - base;
      s_axis_tkeep = 8'((1 << bytes) - 1);
    end else begin
      s_axis_tkeep = 8'($urandom);
    end
    s_axis_tdest = beat == 0 ? 1'(sdu_port[id]) : 1'($urandom);
    s_axis_tuser = beat == 0 ? sdu_user[id] : 25'($urandom);
  endfunction

  function automatic void beat_accepted();
    realtime edge_time = $realtime - FCLK_PERIOD / 2;
    int id = source_id;
    int port = sdu_port[id];
    beats_accepted++;
    if (source_beat == 0) begin
      sdu_first[id] = edge_time;
      sdu_limit[id] = effective_limit();
      hold(id);
    end
    if (crowded(port)) begin
      risky[port] = 1'b1;
    end
    if (source_beat == beats_of(id) - 1) begin
      sdu_last[id] = edge_time;
      sdu_timed[id] = risk_time[0] < sdu_first[id] - 10 * FCLK_PERIOD && risk_time[1] < sdu_first[id] - 10 * FCLK_PERIOD;
      classify(id);
      source_id = -1;
    end else begin
      source_beat++;
    end
  endfunction

  always @(negedge fclk) begin
    // resets asked for by the scenario
    if (freset_cycles > 0) begin
      if (frst_n) begin
        fclk_reset_event($realtime + FCLK_PERIOD / 2);
      end
      frst_n = 1'b0;
      freset_cycles--;
    end else begin
      frst_n = 1'b1;
    end

    // a beat taken while its port was crowded may wait until it is not
    settle_releases();
    for (int port = 0; port < 2; port++) begin
      if (risky[port]) begin
        risk_time[port] = $realtime;
        risky[port] = crowded(port);
      end
    end

    // handshake at the last rising edge
    if (s_axis_tvalid && ready_seen) begin
      beat_accepted();
    end

    if (source_abandon) begin
      source_abandon = 1'b0;
      s_axis_tvalid = 1'b0;
      if (source_id >= 0) begin
        sdu_fate[source_id] = LOST;
        release_sdu(source_id);
        source_id = -1;
      end
    end else if (!s_axis_tvalid || ready_seen) begin
      s_axis_tvalid = 1'b0;
      if (source_id < 0 && plan.size() > 0) begin
        source_id = plan.pop_front();
        source_beat = 0;
      end
      if (source_id >= 0 && $urandom_range(99) >= gap_percent) begin
        drive_beat(source_id, source_beat);
        s_axis_tvalid = 1'b1;
      end
    end
    ready_seen = s_axis_tready;
    tready_low_cycles = s_axis_tready ? 0 : tready_low_cycles + 1;

    for (int port = 0; port < 2; port++) begin
      if (length_drop[port] !== 1'b0) begin
        drops_seen[port]++;
      end
    end

    // tready only while both sides agree
    if ($isunknown({s_axis_tready, fclk_side_ready, lclk_side_ready})) begin
      error(TREADY, "tready or a side ready unknown");
    end
    if (!frst_sampled && (s_axis_tready !== 1'b0 || fclk_side_ready !== 1'b0)) begin
      error(TREADY, "tready or fclk_side_ready during the fclk reset");
    end
    if (s_axis_tready === 1'b1 && fclk_side_ready !== 1'b1) begin
      error(TREADY, "tready while the fclk side is not ready");
    end
    if (s_axis_tready === 1'b1 && lclk_side_ready !== 1'b1 && $realtime - lreset_start > LCLK_RESET_REACH) begin
      error(TREADY, "tready while the lclk side is not ready");
    end
  end

  // consumers
  int take_percent [2];
  int drop_percent [2];
  int pop_percent [2];
  bit take_hold [2];
  int taken_count = 0;
  int dropped_count = 0;
  realtime worst_descriptor = 0.0;
  realtime worst_byte = 0.0;

  // the head of the expected queue, passing over optional SDUs that the
  // design did not keep
  function automatic int match(input int port);
    int id;
    while (expected[port].size() > 0) begin
      id = expected[port][0];
      if (16'(id) === desc_port_id[port] || sdu_fate[id] != OPTIONAL) begin
        break;
      end
      void'(expected[port].pop_front());
      release_sdu(id);
    end
    if (expected[port].size() == 0) begin
      error(DESCRIPTORS, $sformatf("port %0d: descriptor for port-ID %0d not expected", port, desc_port_id[port]));
      return -1;
    end
    id = expected[port].pop_front();
    if (16'(id) !== desc_port_id[port] || 13'(sdu_length[id]) !== desc_len[port]
        || sdu_user[id][22:16] !== desc_onu[port] || sdu_user[id][24:23] !== desc_key[port]) begin
      error(DESCRIPTORS, $sformatf("port %0d: expected SDU %0d of %0d bytes, got port-ID %0d of %0d bytes",
                                   port, id, sdu_length[id], desc_port_id[port], desc_len[port]));
      release_sdu(id);
      return -1;
    end
    return id;
  endfunction

  bit          held_valid [2];
  logic [37:0] held_fields [2];
  bit          shown_valid [2];
  logic [7:0]  shown_byte [2];
  int          timed_checked = 0;

  function automatic void consume(input int port);
    int id;
    realtime now = $realtime;
    realtime edge_time = now - LCLK_PERIOD / 2;
    desc_take[port] = 1'b0;
    desc_drop[port] = 1'b0;
    byte_pop[port] = 1'b0;

    if (!lrst_sampled && (desc_valid[port] !== 1'b0 || byte_valid[port] !== 1'b0)) begin
      error(RESET_OUTPUTS, $sformatf("port %0d: desc_valid or byte_valid during the lclk reset", port));
    end
    if (lrst_sampled && $isunknown({desc_valid[port], byte_valid[port]})) begin
      error(RESET_OUTPUTS, $sformatf("port %0d: desc_valid or byte_valid unknown", port));
    end
    if (!lrst_n) begin
      held_valid[port] = 1'b0;
      shown_valid[port] = 1'b0;
      return;
    end

    // what was shown and not taken is still shown
    if (held_valid[port] && (desc_valid[port] !== 1'b1 || {desc_len[port], desc_port_id[port], desc_onu[port], desc_key[port]} !== held_fields[port])) begin
      error(DESCRIPTORS, $sformatf("port %0d: descriptor of port-ID %0d changed before its take", port, held_fields[port][24:9]));
    end
    if (shown_valid[port] && (byte_valid[port] !== 1'b1 || byte_data[port] !== shown_byte[port])) begin
      error(BYTES, $sformatf("port %0d: byte 0x%02x changed before its pop", port, shown_byte[port]));
    end

    // descriptors
    if (desc_valid[port]) begin
      if (expected[port].size() > 0 && 16'(expected[port][0]) === desc_port_id[port] && sdu_timed[expected[port][0]]) begin
        id = expected[port][0];
        if (!sdu_seen[id]) begin
          timed_checked++;
          if (edge_time - sdu_last[id] > worst_descriptor) begin
            worst_descriptor = edge_time - sdu_last[id];
          end
        end
        sdu_seen[id] = 1'b1;
      end
      if (!take_hold[port] && $urandom_range(99) < take_percent[port]) begin
        id = match(port);
        desc_take[port] = 1'b1;
        taken_count++;
        if ($urandom_range(99) < drop_percent[port]) begin
          desc_drop[port] = 1'b1;
          dropped_count++;
          if (id >= 0) begin
            // its words and slot are freed once the reads before it are done
            streaming[port].push_back(-1 - id);
            byte_due[port].push_back(now);
          end
        end else if (id >= 0) begin
          if (streaming[port].size() == 0 && !byte_valid[port]) begin
            sdu_taken[id] = now;
          end
          streaming[port].push_back(id);
          byte_due[port].push_back(now + 12 * LCLK_PERIOD);
        end
      end
    end else if (expected[port].size() > 0) begin
      id = expected[port][0];
      if (sdu_fate[id] == REQUIRED && sdu_timed[id] && edge_time > sdu_last[id] + 11 * LCLK_PERIOD) begin
        error(DESCRIPTOR_LATENCY, $sformatf("port %0d: SDU %0d not available %0.0f ps after its last beat",
                                            port, id, edge_time - sdu_last[id]));
      end
    end

    held_valid[port] = desc_valid[port] && !desc_take[port];
    held_fields[port] = {desc_len[port], desc_port_id[port], desc_onu[port], desc_key[port]};

    // bytes
    while (streaming[port].size() > 0 && streaming[port][0] < 0) begin
      release_sdu(-1 - streaming[port][0]);
      void'(streaming[port].pop_front());
      void'(byte_due[port].pop_front());
    end
    if (byte_valid[port] && streaming[port].size() > 0 && byte_index[port] == 0 && sdu_taken[streaming[port][0]] >= 0.0) begin
      if (now - sdu_taken[streaming[port][0]] > worst_byte) begin
        worst_byte = now - sdu_taken[streaming[port][0]];
      end
      sdu_taken[streaming[port][0]] = -1.0;
    end
    if (byte_valid[port]) begin
      if (streaming[port].size() == 0) begin
        error(BYTES, $sformatf("port %0d: byte 0x%02x not expected", port, byte_data[port]));
        byte_pop[port] = 1'b1;
      end else if ($urandom_range(99) < pop_percent[port]) begin
        id = streaming[port][0];
        if (byte_data[port] !== payload(id, byte_index[port])) begin
          error(BYTES, $sformatf("port %0d: SDU %0d byte %0d is 0x%02x, expected 0x%02x",
                                 port, id, byte_index[port], byte_data[port], payload(id, byte_index[port])));
        end
        byte_pop[port] = 1'b1;
        byte_index[port]++;
        if (byte_index[port] == sdu_length[id]) begin
          void'(streaming[port].pop_front());
          void'(byte_due[port].pop_front());
          byte_index[port] = 0;
          release_sdu(id);
        end
      end
    end else if (streaming[port].size() > 0 && now >= byte_due[port][0]) begin
      error(BYTE_LATENCY, $sformatf("port %0d: SDU %0d byte %0d not valid %0.0f ps after its take",
                                    port, streaming[port][0], byte_index[port], now - byte_due[port][0] + 12 * LCLK_PERIOD));
    end
    shown_valid[port] = byte_valid[port] && !byte_pop[port];
    shown_byte[port] = byte_data[port];
  endfunction

  bit misuse_take;
  bit misuse_pop;
  bit misuse_now = 1'b0;

  always @(negedge lclk) begin
    if (lreset_cycles > 0) begin
      if (lrst_n) begin
        lreset_start = $realtime + LCLK_PERIOD / 2;
        lclk_reset_event($realtime + LCLK_PERIOD / 2);
      end
      lrst_n = 1'b0;
      lreset_cycles--;
    end else begin
      lrst_n = 1'b1;
    end
    for (int port = 0; port < 2; port++) begin
      consume(port);
    end
    if (misuse_now && misuse_take && !desc_valid[0]) begin
      desc_take[0] = 1'b1;
    end
    if (misuse_now && misuse_pop && !byte_valid[0]) begin
      byte_pop[0] = 1'b1;
    end
  end

  // scenario helpers
  function automatic void consumers(input int take, input int drop, input int pop);
    for (int port = 0; port < 2; port++) begin
      take_percent[port] = take;
      drop_percent[port] = drop;
      pop_percent[port] = pop;
      take_hold[port] = 1'b0;
    end
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(99);
    if (pick < 40) begin
      return $urandom_range(64, 1);
    end else if (pick < 70) begin
      return $urandom_range(512, 65);
    end else if (pick < 90) begin
      return $urandom_range(2048, 513);
    end
    return $urandom_range(4096, 2049);
  endfunction

  function automatic void begin_scenario(input string name);
    scenario = name;
    errors_before = errors;
    drops_expected_before = drops_expected;
    drops_seen_before = drops_seen;
    taken_count = 0;
    dropped_count = 0;
    timed_checked = 0;
    worst_descriptor = 0.0;
    worst_byte = 0.0;
  endfunction

  task automatic fclk_cycles(input int count);
    repeat (count) @(negedge fclk);
  endtask

  task automatic lclk_cycles(input int count);
    repeat (count) @(negedge lclk);
  endtask

  task automatic wait_source(input int limit);
    int cycles = 0;
    while (sending() && cycles < limit) begin
      @(negedge fclk);
      cycles++;
    end
    if (cycles >= limit) begin
      error(COMPLETION, $sformatf("source still holds %0d SDUs", plan.size() + int'(source_id >= 0)));
    end
  endtask

  function automatic bit sending();
    return plan.size() > 0 || source_id >= 0;
  endfunction

  // the SDU being sent has had this many beats accepted
  task automatic wait_beats(input int beats, input int limit);
    int cycles = 0;
    while (!(source_id >= 0 && source_beat >= beats) && cycles < limit) begin
      @(negedge fclk);
      cycles++;
    end
    if (cycles >= limit) begin
      error(COMPLETION, $sformatf("the source did not reach beat %0d", beats));
    end
  endtask

  // tready low cycles while the source sends what it holds
  task automatic send_all(input int limit, output int low);
    int cycles = 0;
    low = 0;
    while (sending() && cycles < limit) begin
      @(negedge fclk);
      cycles++;
      low += int'(!s_axis_tready);
    end
    if (cycles >= limit) begin
      low += limit;
    end
  endtask

  function automatic bit owed();
    for (int port = 0; port < 2; port++) begin
      if (streaming[port].size() > 0) begin
        return 1'b1;
      end
      for (int i = 0; i < expected[port].size(); i++) begin
        if (sdu_fate[expected[port][i]] == REQUIRED) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // every required SDU delivered, nothing else left in the buffer
  task automatic drain(input int limit);
    int cycles = 0;
    int quiet = 0;
    wait_source(limit);
    while (quiet < 64 && cycles < limit) begin
      @(negedge lclk);
      cycles++;
      quiet = owed() || desc_valid != 2'b00 || byte_valid != 2'b00 ? 0 : quiet + 1;
    end
    if (cycles >= limit) begin
      for (int port = 0; port < 2; port++) begin
        error(COMPLETION, $sformatf("port %0d: %0d SDUs not taken, %0d not streamed, desc_valid %0d, byte_valid %0d",
                                    port, expected[port].size(), streaming[port].size(), desc_valid[port], byte_valid[port]));
      end
    end
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < expected[port].size(); i++) begin
        release_sdu(expected[port][i]);
      end
      expected[port].delete();
    end
  endtask

  function automatic void end_scenario();
    $display("  %0d SDUs checked against the availability bound", timed_checked);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind == LENGTH_DROPS) begin
        for (int port = 0; port < 2; port++) begin
          if (drops_seen[port] - drops_seen_before[port] != drops_expected[port] - drops_expected_before[port]) begin
            error(LENGTH_DROPS, $sformatf("port %0d: %0d length drops, expected %0d", port,
                                          drops_seen[port] - drops_seen_before[port],
                                          drops_expected[port] - drops_expected_before[port]));
          end
        end
      end
      check(errors[kind] == errors_before[kind], kind_name[kind]);
    end
  endfunction

  int relink_worst = 0;

  bit offered;

  task automatic wait_ready(input int limit, output bit ok);
    int cycles = 0;
    offered = 1'b0;
    while (!(s_axis_tready && fclk_side_ready && lclk_side_ready) && cycles < limit) begin
      @(negedge fclk);
      cycles++;
      offered = s_axis_tvalid;
    end
    ok = cycles < limit;
    if (cycles > relink_worst) begin
      relink_worst = cycles;
    end
  endtask

  // exactly the whole ring of port 0, in eight SDUs of 64 words
  task automatic fill_port0();
    take_hold[0] = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      send(0, 8 * RING_WORDS / SLOTS, 1'b0);
    end
    wait_source(100000);
    fclk_cycles(20);
  endtask

  task automatic random_traffic(input int count, input int phase_cycles);
    for (int i = 0; i < count; i++) begin
      send($urandom_range(1), random_length(), $urandom_range(3) == 0);
    end
    for (int phase = 0; phase < 400 && sending(); phase++) begin
      for (int port = 0; port < 2; port++) begin
        case ($urandom_range(5))
          0: pop_percent[port] = 100;
          1: pop_percent[port] = 95;
          2: pop_percent[port] = 60;
          3: pop_percent[port] = 20;
          4: pop_percent[port] = 2;
          default: pop_percent[port] = 0;
        endcase
        take_percent[port] = $urandom_range(100, 5);
      end
      gap_percent = $urandom_range(60);
      lclk_cycles(phase_cycles);
    end
    consumers(100, 20, 100);
    gap_percent = 0;
  endtask

  logic [12:0] max_sdu_values [5] = '{13'd100, 13'd0, 13'd5000, 13'd4096, 13'd65};

  bit ready;
  int returned;
  int storm_first;
  int kind;
  int kinds [5] = '{0, 0, 0, 0, 0};
  int fates [4] = '{0, 0, 0, 0};

  initial begin
    misuse_take = $test$plusargs("misuse_take");
    misuse_pop = $test$plusargs("misuse_pop");
    consumers(100, 0, 100);
    risk_time = '{-1.0e9, -1.0e9};

    // both domains in reset at start
    freset_cycles = 10;
    lreset_cycles = 12;
    fclk_cycles(12);

    begin_scenario("start-up");
    wait_ready(200, ready);
    check(ready, "tready rises after both resets");
    end_scenario();

    if (misuse_take || misuse_pop) begin
      send(0, 40, 1'b0);
      drain(20000);
      misuse_now = 1'b1;
      lclk_cycles(20);
      $display("misuse not caught");
      $finish;
    end

    begin_scenario("latency");
    consumers(100, 10, 100);
    for (int i = 0; i < 300; i++) begin
      send($urandom_range(1), $urandom_range(200, 1), $urandom_range(3) == 0);
    end
    // slower than the lanes drain, so that no SDU waits for room
    gap_percent = 85;
    drain(400000);
    gap_percent = 0;
    $display("  worst descriptor %0.0f ps after the last beat, worst first byte %0.0f ps after the take", worst_descriptor, worst_byte);
    check(worst_descriptor > 0.0 && worst_descriptor <= 12 * LCLK_PERIOD, $sformatf("every SDU available within 12 lclk cycles (%0.0f ps)", worst_descriptor));
    end_scenario();

    begin_scenario("full rate");
    consumers(100, 0, 100);
    for (int i = 0; i < 2 * SLOTS; i++) begin
      send(i % 2, 256, 1'b0);
    end
    begin
      int low;
      realtime start;
      start = $realtime;
      send_all(10000, low);
      check(low == 0 && $realtime - start <= (2 * SLOTS * 32 + 4) * FCLK_PERIOD,
            $sformatf("%0d beats in %0.0f cycles, tready low %0d cycles", 2 * SLOTS * 32, ($realtime - start) / FCLK_PERIOD, low));
    end
    drain(100000);
    end_scenario();

    begin_scenario("random traffic");
    consumers(60, 20, 60);
    random_traffic(400, 3000);
    drain(400000);
    $display("  %0d taken, %0d of them dropped", taken_count, dropped_count);
    end_scenario();

    begin_scenario("back to back");
    consumers(100, 30, 100);
    for (int i = 0; i < 400; i++) begin
      send($urandom_range(1), $urandom_range(3) == 0 ? $urandom_range(24, 1) : $urandom_range(8, 1), 1'b0);
    end
    for (int phase = 0; phase < 400 && sending(); phase++) begin
      pop_percent = '{0, 0};
      lclk_cycles(200);
      pop_percent = '{100, 100};
      lclk_cycles(200);
    end
    drain(200000);
    end_scenario();

    begin_scenario("full ring");
    consumers(100, 0, 100);
    take_hold[0] = 1'b1;
    for (int i = 0; i < 10; i++) begin
      send(0, 512, 1'b0);
    end
    send(1, 100, 1'b0);
    fclk_cycles(1500);
    check(!s_axis_tready && tready_low_cycles > 500,
          $sformatf("a full port 0 stalls the stream (tready low for %0d cycles)", tready_low_cycles));
    check(words_held[0] <= RING_WORDS + 64 + 4 && expected[1].size() == 0,
          "beats behind the full port wait at the source");
    take_hold[0] = 1'b0;
    drain(200000);
    fill_port0();
    begin
      int low;
      for (int i = 0; i < 5; i++) begin
        send(1, $urandom_range(300, 1), 1'b0);
      end
      send_all(10000, low);
      lclk_cycles(2000);
      check(low == 0 && streaming[1].size() == 0 && expected[1].size() == 0 && expected[0].size() == SLOTS,
            $sformatf("port 1 passes a full port 0 (tready low %0d cycles, %0d and %0d SDUs left)",
                      low, expected[0].size(), expected[1].size() + streaming[1].size()));
    end
    take_hold[0] = 1'b0;
    drain(200000);
    take_hold[0] = 1'b1;
    for (int i = 0; i < SLOTS + 8; i++) begin
      send(0, 8, 1'b0);
    end
    fclk_cycles(200);
    check(!s_axis_tready && tready_low_cycles > 150 && plan.size() + int'(source_id >= 0) > 1,
          $sformatf("a ninth SDU waits for a free descriptor (tready low %0d cycles, %0d SDUs not sent)",
                    tready_low_cycles, plan.size() + int'(source_id >= 0)));
    take_hold[0] = 1'b0;
    drain(200000);
    end_scenario();

    begin_scenario("lengths");
    consumers(100, 0, 100);
    fill_port0();
    max_sdu = 13'd7;
    fclk_cycles(4);
    begin
      int low;
      send(0, 0, 1'b0);
      send(0, 20, 1'b0);
      send(0, 8, 1'b0);
      send(0, 9, 1'b0);
      send(1, 5, 1'b0);
      send(1, 7, 1'b0);
      send(1, 8, 1'b0);
      send_all(10000, low);
      lclk_cycles(100);
      check(low == 0 && expected[1].size() == 0,
            $sformatf("discarded SDUs pass a full port (tready low %0d cycles)", low));
    end
    take_hold[0] = 1'b0;
    drain(200000);
    foreach (max_sdu_values[i]) begin
      max_sdu = max_sdu_values[i];
      fclk_cycles(4);
      for (int port = 0; port < 2; port++) begin
        send(port, 1, 1'b0);
        send(port, 0, 1'b0);
        send(port, effective_limit() - 1, 1'b0);
        send(port, effective_limit(), 1'b0);
        send(port, effective_limit() + 1, 1'b0);
        send(port, 8 * (effective_limit() / 8), 1'b1);
        send(port, 8 * (effective_limit() / 8 + 1), 1'b1);
        send(port, effective_limit() + 9, 1'b0);
        send(port, 4200, 1'b0);
      end
      drain(200000);
    end
    max_sdu = 13'd4096;
    fclk_cycles(4);
    end_scenario();

    begin_scenario("fclk reset within an SDU");
    consumers(100, 0, 100);
    take_hold[0] = 1'b1;
    send(0, 300, 1'b0);
    send(1, 50, 1'b0);
    wait_source(10000);
    fclk_cycles(30);
    send(0, 2000, 1'b0);
    send(1, 100, 1'b0);
    send(0, 64, 1'b1);
    wait_beats(40, 10000);
    @(negedge fclk);
    freset_cycles = 6;
    fclk_cycles(8);
    wait_ready(100, ready);
    check(ready && offered, "tready returns after the fclk reset, with a beat waiting");
    take_hold[0] = 1'b0;
    drain(100000);
    end_scenario();

    begin_scenario("fclk reset between SDUs");
    consumers(100, 0, 100);
    take_hold[0] = 1'b1;
    send(0, 300, 1'b0);
    wait_source(10000);
    fclk_cycles(30);
    freset_cycles = 6;
    fclk_cycles(1);
    send(0, 100, 1'b0);
    send(1, 30, 1'b1);
    fclk_cycles(8);
    wait_ready(100, ready);
    check(ready && offered, "tready returns after the fclk reset, with a beat waiting");
    take_hold[0] = 1'b0;
    drain(100000);
    end_scenario();

    begin_scenario("lclk reset within an SDU");
    consumers(100, 0, 100);
    take_hold[0] = 1'b1;
    pop_percent[1] = 1;
    send(0, 300, 1'b0);
    send(1, 2000, 1'b0);
    wait_source(10000);
    fclk_cycles(30);
    send(0, 3000, 1'b0);
    send(1, 100, 1'b0);
    send(0, 64, 1'b1);
    wait_beats(40, 10000);
    @(negedge lclk);
    lreset_cycles = 6;
    lclk_cycles(8);
    wait_ready(100, ready);
    check(ready && offered, "tready returns after the lclk reset, with a beat waiting");
    consumers(100, 0, 100);
    drain(100000);
    end_scenario();

    begin_scenario("lclk reset between SDUs");
    consumers(100, 0, 100);
    take_hold[0] = 1'b1;
    send(0, 300, 1'b0);
    wait_source(10000);
    fclk_cycles(30);
    @(negedge lclk);
    lreset_cycles = 6;
    fclk_cycles(1);
    send(0, 100, 1'b0);
    send(1, 30, 1'b1);
    lclk_cycles(8);
    wait_ready(100, ready);
    check(ready && offered, "tready returns after the lclk reset, with a beat waiting");
    take_hold[0] = 1'b0;
    drain(100000);
    end_scenario();

    begin_scenario("both resets within an SDU");
    consumers(100, 0, 100);
    send(0, 2000, 1'b0);
    wait_beats(40, 10000);
    @(negedge fclk);
    source_abandon = 1'b1;
    freset_cycles = 10;
    lreset_cycles = 12;
    fclk_cycles(1);
    send(0, 100, 1'b0);
    send(1, 100, 1'b0);
    fclk_cycles(12);
    wait_ready(100, ready);
    check(ready, "tready returns after both resets");
    drain(100000);
    end_scenario();

    begin_scenario("lclk reset while the fclk side relinks");
    consumers(100, 0, 100);
    returned = 0;
    // the lclk reset steps one lclk cycle at a time through the relink that
    // follows the fclk reset, with a committed SDU that it must remove, and
    // each step is tried with four lengths of the fclk reset
    for (int offset = 0; offset < 96; offset++) begin
      take_hold[0] = 1'b1;
      send(0, 100, 1'b0);
      wait_source(10000);
      fclk_cycles(20);
      freset_cycles = 4 + offset / 24;
      lclk_cycles(10 + offset % 24);
      lreset_cycles = 4;
      fclk_cycles(10);
      wait_ready(200, ready);
      returned += int'(ready);
      take_hold[0] = 1'b0;
      send(offset % 2, 50, 1'b0);
      drain(20000);
    end
    check(returned == 96, $sformatf("tready returns after each of 96 reset pairs (%0d)", returned));
    end_scenario();

    begin_scenario("reset storm");
    consumers(100, 20, 100);
    returned = 0;
    storm_first = sdu_count;
    for (int round = 0; round < 24; round++) begin
      kind = $urandom_range(4);
      kinds[kind]++;
      for (int i = 0; i < 6; i++) begin
        send($urandom_range(1), $urandom_range(400, 1), $urandom_range(3) == 0);
      end
      gap_percent = $urandom_range(40);
      fclk_cycles($urandom_range(400, 20));
      if (kind == 0) begin
        freset_cycles = $urandom_range(12, 4);
      end else if (kind == 1) begin
        @(negedge lclk);
        lreset_cycles = $urandom_range(12, 4);
      end else if (kind == 2) begin
        @(negedge fclk);
        source_abandon = 1'b1;
        freset_cycles = 12;
        lreset_cycles = 14;
      end else if (kind == 3) begin
        // the second reset falls into the relink after the first, apart in time
        freset_cycles = $urandom_range(8, 4);
        fclk_cycles($urandom_range(30, 14));
        @(negedge lclk);
        lreset_cycles = $urandom_range(8, 4);
      end else begin
        @(negedge lclk);
        lreset_cycles = $urandom_range(8, 4);
        fclk_cycles($urandom_range(30, 14));
        freset_cycles = $urandom_range(8, 4);
      end
      fclk_cycles(20);
      wait_ready(200, ready);
      returned += int'(ready);
    end
    gap_percent = 0;
    check(returned == 24, $sformatf("tready returns after each of 24 resets (%0d)", returned));
    for (int id = storm_first; id < sdu_count; id++) begin
      fates[sdu_fate[id]]++;
    end
    $display("  %0d fclk, %0d lclk, %0d joint, %0d fclk then lclk and %0d lclk then fclk resets",
             kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]);
    $display("  %0d SDUs required, %0d optional, %0d lost, %0d dropped for length", fates[REQUIRED], fates[OPTIONAL], fates[LOST], fates[DROPPED]);
    drain(200000);
    end_scenario();

    $display("%0d SDUs, %0d beats, relink within %0d fclk cycles", sdu_count, beats_accepted, relink_worst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
