module ingress_write (
  input  logic                  fclk,
  input  logic                  frst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [63:0]           s_axis_tdata,
  input  logic [7:0]            s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tdest,
  input  logic [24:0]           s_axis_tuser,
  input  logic [12:0]           max_sdu,
  output logic [1:0]            length_drop,

  output logic [1:0][3:0]       ring_wen,
  output logic [6:0]            ring_waddr,
  output logic [63:0]           ring_wdata,

  output logic [1:0][7:0][47:0] slot,
  output logic [1:0][3:0]       commit_gray,
  output logic                  fclk_link,
  output logic                  fclk_side_ready,

  input  logic [1:0][9:0]       free_gray,
  input  logic [1:0][3:0]       release_gray,
  input  logic [1:0][9:0]       known_last,
  input  logic [1:0][3:0]       known_count,
  input  logic [1:0]            lclk_state,
  input  logic                  lclk_up
);

  localparam int SKID_DEPTH = 4;
  localparam logic [12:0] LARGEST_SDU = 13'd4096;

  localparam logic [1:0] LCLK_DOWN = 2'b00;
  localparam logic [1:0] LCLK_ARMED = 2'b01;
  localparam logic [1:0] LCLK_LINKED = 2'b11;

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_SETTLE,
    LINK_RAISED,
    LINK_READY
  } link_state_t;

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_COPY,
    WRITER_SKIP
  } writer_state_t;

  function automatic logic [9:0] pointer_from_gray(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] count_from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // pin registers
  logic        pin_valid;
  logic        pin_ready;
  logic [63:0] pin_data;
  logic [7:0]  pin_keep;
  logic        pin_last;
  logic        pin_dest;
  logic [24:0] pin_user;

  always_ff @(posedge fclk) begin
    pin_valid <= s_axis_tvalid;
    pin_ready <= s_axis_tready;
    pin_data <= s_axis_tdata;
    pin_keep <= s_axis_tkeep;
    pin_last <= s_axis_tlast;
    pin_dest <= s_axis_tdest;
    pin_user <= s_axis_tuser;
  end

  // lclk side
  logic            lclk_up_seen;
  logic [1:0]      lclk_state_seen;
  logic [1:0][9:0] free_gray_seen;
  logic [1:0][3:0] release_gray_seen;
  logic [1:0][9:0] known_last_seen;
  logic [1:0][3:0] known_count_seen;

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_lclk_up (
    .clk (fclk),
    .d   (lclk_up),
    .q   (lclk_up_seen)
  );

  sync_bit #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync_lclk_state (
    .clk (fclk),
    .d   (lclk_state),
    .q   (lclk_state_seen)
  );

  sync_bit #(
    .WIDTH  (20),
    .STAGES (2)
  ) u_sync_free (
    .clk (fclk),
    .d   (free_gray),
    .q   (free_gray_seen)
  );

  sync_bit #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_sync_release (
    .clk (fclk),
    .d   (release_gray),
    .q   (release_gray_seen)
  );

  sync_bit #(
    .WIDTH  (20),
    .STAGES (2)
  ) u_sync_known_last (
    .clk (fclk),
    .d   (known_last),
    .q   (known_last_seen)
  );

  sync_bit #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_sync_known_count (
    .clk (fclk),
    .d   (known_count),
    .q   (known_count_seen)
  );

  logic [1:0][9:0] free_pointer;
  logic [1:0][3:0] release_count;

  always_ff @(posedge fclk) begin
    for (int port = 0; port < 2; port++) begin
      free_pointer[port] <= pointer_from_gray(free_gray_seen[port]);
      release_count[port] <= count_from_gray(release_gray_seen[port]);
    end
  end

  // link with the lclk side
  link_state_t link_state;
  link_state_t link_next;
  logic [2:0]  settle;
  logic        link_ready;
  logic        load_pointers;

  always_comb begin
    link_next = link_state;
    case (link_state)
      LINK_DOWN: begin
        if (lclk_state_seen == LCLK_ARMED) begin
          link_next = LINK_SETTLE;
        end
      end
      LINK_SETTLE: begin
        if (lclk_state_seen != LCLK_ARMED) begin
          link_next = LINK_DOWN;
        end else if (settle == 3'd7) begin
          link_next = LINK_RAISED;
        end
      end
      LINK_RAISED: begin
        if (lclk_state_seen == LCLK_LINKED) begin
          link_next = LINK_READY;
        end else if (lclk_state_seen == LCLK_DOWN) begin
          link_next = LINK_DOWN;
        end
      end
      default: begin
        if (lclk_state_seen != LCLK_LINKED) begin
          link_next = LINK_DOWN;
        end
      end
    endcase
  end

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      link_state <= LINK_DOWN;
      settle <= '0;
      fclk_link <= 1'b0;
    end else begin
      link_state <= link_next;
      settle <= link_state == LINK_SETTLE ? settle + 3'd1 : 3'd0;
      fclk_link <= link_next == LINK_RAISED || link_next == LINK_READY;
    end
  end

  // the echoed pointers have been still for four cycles by now, and the
  // reloaded commit count moves at least two cycles before fclk_link rises
  assign load_pointers = link_state == LINK_SETTLE && settle == 3'd3
                         && lclk_state_seen == LCLK_ARMED;
  assign link_ready = link_state == LINK_READY;
  assign fclk_side_ready = link_ready;

  // packet boundaries as the source sees them
  // in_packet is cleared only when both domains are in reset, so that a reset
  // of one side alone neither cuts an SDU nor starts one in its middle
  logic       accepted;
  logic       in_packet;
  logic       both_reset;
  logic [2:0] reset_tail;
  logic [3:0] pin_bytes;

  assign accepted = pin_valid && pin_ready;

  // the LCLK reset arrives here up to 5 cycles later than this domain's own,
  // so the own one counts for 6 cycles more, and an overlap at the pins is
  // never missed; no beat is taken that soon, since the relink takes longer
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      reset_tail <= '0;
    end else if (reset_tail != 3'd6) begin
      reset_tail <= reset_tail + 3'd1;
    end
  end

  assign both_reset = (!frst_n || reset_tail != 3'd6) && !lclk_up_seen;

  always_ff @(posedge fclk) begin
    if (both_reset) begin
      in_packet <= 1'b0;
    end else if (accepted) begin
      in_packet <= !pin_last;
    end
  end

  always_comb begin
    pin_bytes = 4'd8;
    if (pin_last) begin
      pin_bytes = 4'd0;
      for (int i = 0; i < 8; i++) begin
        pin_bytes = pin_bytes + 4'(pin_keep[i]);
      end
    end
  end

  // skid buffer
  logic [SKID_DEPTH-1:0][63:0] skid_data;
  logic [SKID_DEPTH-1:0][3:0]  skid_bytes;
  logic [SKID_DEPTH-1:0]       skid_last;
  logic [SKID_DEPTH-1:0]       skid_first;
  logic [SKID_DEPTH-1:0]       skid_dest;
  logic [SKID_DEPTH-1:0][24:0] skid_user;
  logic [1:0]                  skid_in;
  logic [1:0]                  skid_out;
  logic [2:0]                  skid_count;
  logic                        skid_push;
  logic                        skid_pop;

  assign skid_push = accepted && frst_n;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic        entry_clk;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        last;
    logic        first;
    logic        dest;
    logic [24:0] user;

    clock_gate u_entry_gate (
      .clk         (fclk),
      .enable      (skid_push && skid_in == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pin_data;
      bytes <= pin_bytes;
      last <= pin_last;
      first <= !in_packet;
      dest <= pin_dest;
      user <= pin_user;
    end

    assign skid_data[entry] = data;
    assign skid_bytes[entry] = bytes;
    assign skid_last[entry] = last;
    assign skid_first[entry] = first;
    assign skid_dest[entry] = dest;
    assign skid_user[entry] = user;
  end

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      skid_in <= '0;
      skid_out <= '0;
      skid_count <= '0;
    end else begin
      skid_in <= skid_in + 2'(skid_push);
      skid_out <= skid_out + 2'(skid_pop);
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // a beat can still arrive in each of the next two cycles, so tready
  // leaves room for both above what the skid buffer already holds
  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= link_next == LINK_READY && skid_count + 3'(accepted) + 3'(s_axis_tready) < 3'(SKID_DEPTH);
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic        head_last;
  logic        head_first;
  logic        head_dest;
  logic [24:0] head_user;

  assign head_valid = skid_count != 3'd0;
  assign head_data = skid_data[skid_out];
  assign head_bytes = skid_bytes[skid_out];
  assign head_last = skid_last[skid_out];
  assign head_first = skid_first[skid_out];
  assign head_dest = skid_dest[skid_out];
  assign head_user = skid_user[skid_out];

  // longest SDU
  logic [12:0] limit;

  always_ff @(posedge fclk) begin
    if (max_sdu == 13'd0 || max_sdu > LARGEST_SDU) begin
      limit <= LARGEST_SDU;
    end else begin
      limit <= max_sdu;
    end
  end

  // ring state per port
  logic [1:0][9:0] commit_pointer;
  logic [1:0][3:0] commit_count;
  logic [1:0]      word_free;
  logic [1:0]      slot_free;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      word_free[port] = commit_pointer[port][8:0] != free_pointer[port][8:0]
                        || commit_pointer[port][9] == free_pointer[port][9];
      slot_free[port] = commit_count[port][2:0] != release_count[port][2:0]
                        || commit_count[port][3] == release_count[port][3];
    end
  end

  // SDU being copied
  writer_state_t writer_state;
  writer_state_t writer_next;
  logic          copy_port;
  logic [24:0]   copy_user;
  logic [9:0]    copy_pointer;
  logic [9:0]    copy_last;
  logic [9:0]    copy_beats;
  logic [9:0]    copy_room;
  logic [2:0]    copy_rest;
  logic          copy_word_free;

  assign copy_word_free = copy_pointer[8:0] != free_pointer[copy_port][8:0]
                          || copy_pointer[9] == free_pointer[copy_port][9];

  // beat at the head, against the SDU it belongs to
  logic        copying;
  logic        beat_port;
  logic [24:0] beat_user;
  logic [9:0]  beat_pointer;
  logic [9:0]  beat_count;
  logic [9:0]  room_words;
  logic [2:0]  room_rest;
  logic        room;
  logic        fits;
  logic [12:0] sdu_length;
  logic [9:0]  sdu_end;
  logic [9:0]  sdu_last;

  assign copying = writer_state == WRITER_COPY;
  assign beat_port = copying ? copy_port : head_dest;
  assign beat_user = copying ? copy_user : head_user;
  assign beat_pointer = copying ? copy_pointer : commit_pointer[head_dest];
  assign beat_count = copying ? copy_beats : 10'd0;
  assign room_words = copying ? copy_room : limit[12:3];
  assign room_rest = copying ? copy_rest : limit[2:0];
  assign room = copying ? copy_word_free : word_free[head_dest];
  assign fits = room_words != 10'd0 || head_last && head_bytes <= {1'b0, room_rest};
  assign sdu_length = {beat_count, 3'b000} + 13'(head_bytes);

  logic write;
  logic commit;
  logic drop;

  always_comb begin
    writer_next = writer_state;
    skid_pop = 1'b0;
    write = 1'b0;
    commit = 1'b0;
    drop = 1'b0;
    if (frst_n) begin
      case (writer_state)
        WRITER_IDLE: begin
          if (head_valid) begin
            if (!head_first) begin
              // rest of an SDU cut by a reset of this domain
              skid_pop = 1'b1;
              writer_next = head_last ? WRITER_IDLE : WRITER_SKIP;
            end else if (!fits || head_last && head_bytes == 4'd0) begin
              skid_pop = 1'b1;
              drop = 1'b1;
              writer_next = head_last ? WRITER_IDLE : WRITER_SKIP;
            end else if (link_ready && room && slot_free[head_dest]) begin
              skid_pop = 1'b1;
              write = 1'b1;
              commit = head_last;
              writer_next = head_last ? WRITER_IDLE : WRITER_COPY;
            end
          end
        end
        WRITER_COPY: begin
          if (!link_ready) begin
            writer_next = WRITER_SKIP;
          end else if (head_valid) begin
            if (!fits) begin
              skid_pop = 1'b1;
              drop = 1'b1;
              writer_next = head_last ? WRITER_IDLE : WRITER_SKIP;
            end else if (head_last && head_bytes == 4'd0) begin
              skid_pop = 1'b1;
              commit = 1'b1;
              writer_next = WRITER_IDLE;
            end else if (room) begin
              skid_pop = 1'b1;
              write = 1'b1;
              commit = head_last;
              writer_next = head_last ? WRITER_IDLE : WRITER_COPY;
            end
          end
        end
        default: begin
          if (head_valid) begin
            skid_pop = 1'b1;
            writer_next = head_last ? WRITER_IDLE : WRITER_SKIP;
          end
        end
      endcase
    end
  end

  assign sdu_end = beat_pointer + 10'(write);
  assign sdu_last = write ? beat_pointer : copy_last;

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      writer_state <= WRITER_IDLE;
    end else begin
      writer_state <= writer_next;
    end
  end

  always_ff @(posedge fclk) begin
    if (writer_state == WRITER_IDLE) begin
      copy_port <= head_dest;
      copy_user <= head_user;
      copy_rest <= limit[2:0];
    end
    if (write) begin
      copy_pointer <= beat_pointer + 10'd1;
      copy_last <= beat_pointer;
      copy_beats <= beat_count + 10'd1;
      copy_room <= room_words - 10'd1;
    end
  end

  // ring write
  always_ff @(posedge fclk) begin
    ring_waddr <= beat_pointer[6:0];
    ring_wdata <= head_data;
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!frst_n) begin
          ring_wen[port][bank] <= 1'b0;
        end else begin
          ring_wen[port][bank] <= write && beat_port == 1'(port) && beat_pointer[8:7] == 2'(bank);
        end
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (!frst_n) begin
      length_drop <= 2'b00;
    end else begin
      length_drop[0] <= drop && !beat_port;
      length_drop[1] <= drop && beat_port;
    end
  end

  // commit
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (fclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot[beat_port][commit_count[beat_port][2:0]] <= {sdu_last, beat_user, sdu_length};
  end

  // kept through a reset of this domain alone and then reloaded from the
  // lclk side, so that the lclk side never sees the counts jump
  always_ff @(posedge fclk) begin
    for (int port = 0; port < 2; port++) begin
      if (load_pointers) begin
        commit_pointer[port] <= known_last_seen[port] + 10'd1;
        commit_count[port] <= known_count_seen[port];
      end else if (commit && beat_port == 1'(port)) begin
        commit_pointer[port] <= sdu_end;
        commit_count[port] <= commit_count[port] + 4'd1;
      end
      commit_gray[port] <= commit_count[port] ^ (commit_count[port] >> 1);
    end
  end

`ifndef SYNTHESIS
  // the checks stay off from test_mode until the next reset, since test mode leaves no functional state
  logic since_test;
  logic checks_off;

  always_ff @(posedge fclk or posedge test_mode) begin
    if (test_mode) begin
      since_test <= 1'b1;
    end else if (!frst_n) begin
      since_test <= 1'b0;
    end
  end

  assign checks_off = frst_n !== 1'b1 || test_mode !== 1'b0 || since_test !== 1'b0;

  ring_overflow: assert property (@(posedge fclk) disable iff (checks_off)
      write |-> 10'(beat_pointer - free_pointer[beat_port]) < 10'd512)
    else $error("%m: ring overflow on port %0d", beat_port);

  slot_overflow: assert property (@(posedge fclk) disable iff (checks_off)
      commit |-> 4'(commit_count[beat_port] - release_count[beat_port]) < 4'd8)
    else $error("%m: descriptor overflow on port %0d", beat_port);
`endif

endmodule
