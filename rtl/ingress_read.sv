module ingress_read (
  input  logic             lclk,
  input  logic             lrst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             linked,

  input  logic [3:0]       commit_gray,
  input  logic [7:0][47:0] slot,

  output logic             desc_valid,
  output logic [12:0]      desc_len,
  output logic [15:0]      desc_port_id,
  output logic [6:0]       desc_onu,
  output logic [1:0]       desc_key,
  input  logic             desc_take,
  input  logic             desc_drop,

  output logic             byte_valid,
  output logic [7:0]       byte_data,
  input  logic             byte_pop,

  output logic [3:0]       ring_ren,
  output logic [6:0]       ring_raddr,
  input  logic [3:0][63:0] ring_rdata,

  output logic [9:0]       free_gray,
  output logic [3:0]       release_gray,
  output logic [9:0]       known_last,
  output logic [3:0]       known_count,
  output logic             caught_up
);

  localparam int QUEUE_WORDS = 4;

  function automatic logic [3:0] count_from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // committed count, followed only while linked
  logic [3:0] commit_gray_seen;
  logic [3:0] committed;

  sync_bit #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sync_commit (
    .clk (lclk),
    .d   (commit_gray),
    .q   (commit_gray_seen)
  );

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      committed <= '0;
    end else if (linked) begin
      committed <= count_from_gray(commit_gray_seen);
    end
  end

  // last word held, echoed to the fclk side for its restart
  // an empty ring ends on the word before word 0, hence the reset to all ones
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      known_count <= '0;
      known_last <= '1;
    end else if (known_count != committed) begin
      known_count <= known_count + 4'd1;
      known_last <= slot[known_count[2:0]][47:38];
    end
  end

  assign caught_up = known_count == committed;

  // head descriptor, chosen late between the present one and the next
  // because desc_take arrives late in the cycle
  logic       take;
  logic [3:0] take_pointer;
  logic [3:0] take_following;
  logic       head_known;
  logic       following_known;
  logic [7:0] dropped;

  assign take = desc_take && desc_valid;
  assign take_following = take_pointer + 4'd1;
  assign head_known = take_pointer != known_count;
  assign following_known = take_following != known_count;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      take_pointer <= '0;
      desc_valid <= 1'b0;
    end else begin
      take_pointer <= take ? take_following : take_pointer;
      desc_valid <= take ? following_known : head_known;
    end
  end

  always_ff @(posedge lclk) begin
    if (take ? following_known : head_known) begin
      {desc_key, desc_onu, desc_port_id, desc_len} <= take ? slot[take_following[2:0]][37:0]
                                                           : slot[take_pointer[2:0]][37:0];
    end
    if (take) begin
      dropped[take_pointer[2:0]] <= desc_drop;
    end
  end

  // ring reads, one SDU after the other in the order taken
  logic [3:0] read_pointer;
  logic [3:0] read_following;
  logic [9:0] read_address;
  logic [9:0] job_last;
  logic [3:0] job_last_bytes;
  logic [2:0] credit;
  logic       job;
  logic       skip;
  logic       issue;
  logic       last_word;
  logic       advance;
  logic       refill;

  assign read_following = read_pointer + 4'd1;
  assign job = read_pointer != take_pointer;
  assign skip = job && dropped[read_pointer[2:0]];
  assign issue = job && !dropped[read_pointer[2:0]] && credit != 3'(QUEUE_WORDS);
  assign last_word = read_address == job_last;
  assign advance = skip || issue && last_word;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      read_pointer <= '0;
      read_address <= '0;
      credit <= '0;
    end else begin
      read_pointer <= advance ? read_following : read_pointer;
      if (skip) begin
        read_address <= job_last + 10'd1;
      end else if (issue) begin
        read_address <= read_address + 10'd1;
      end
      credit <= credit + 3'(issue) - 3'(refill);
    end
  end

  // the next job, chosen late between the present SDU and the following one
  logic [12:0] job_entry;

  assign job_entry = advance ? {slot[read_following[2:0]][47:38], slot[read_following[2:0]][2:0]}
                             : {slot[read_pointer[2:0]][47:38], slot[read_pointer[2:0]][2:0]};

  always_ff @(posedge lclk) begin
    if (advance ? read_following != known_count : read_pointer != known_count) begin
      job_last <= job_entry[12:3];
      job_last_bytes <= {job_entry[2:0] == 3'd0, job_entry[2:0]};
    end
  end

  // ring read pipeline: address, macro, output register
  logic [2:0]      stage_valid;
  logic [2:0][1:0] stage_bank;
  logic [2:0][3:0] stage_bytes;
  logic [3:0][63:0] ring_word;

  always_ff @(posedge lclk) begin
    ring_raddr <= read_address[6:0];
    for (int bank = 0; bank < 4; bank++) begin
      if (!lrst_n) begin
        ring_ren[bank] <= 1'b0;
      end else begin
        ring_ren[bank] <= issue && read_address[8:7] == 2'(bank);
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
    stage_bank <= {stage_bank[1:0], read_address[8:7]};
    stage_bytes <= {stage_bytes[1:0], last_word ? job_last_bytes : 4'd8};
  end

  // The macro output changes only at an edge that reads it, so ring_word is
  // clocked in the cycle after each read, and in reset so that it starts equal.
  logic ring_moved;
  logic word_clk;

  always_ff @(posedge lclk) begin
    ring_moved <= |ring_ren;
  end

  clock_gate u_word_gate (
    .clk         (lclk),
    .enable      (ring_moved || !lrst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ring_word <= ring_rdata;
  end

  logic        arrive;
  logic [63:0] arrive_word;
  logic [3:0]  arrive_bytes;

  assign arrive = stage_valid[2];
  assign arrive_word = ring_word[stage_bank[2]];
  assign arrive_bytes = stage_bytes[2];

  // words waiting for the byte register
  logic [QUEUE_WORDS-1:0][63:0] queue_word;
  logic [QUEUE_WORDS-1:0][3:0]  queue_bytes;
  logic [1:0]                   queue_in;
  logic [1:0]                   queue_out;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         from_queue;
  logic                         from_arrival;

  // byte register, with the next byte always in the low byte of current_word
  logic [63:0] current_word;
  logic [3:0]  current_bytes;
  logic        pop;
  logic        idle_done;
  logic        pop_done;
  logic        current_done;
  logic        refill_ready;
  logic [63:0] refill_word;
  logic [3:0]  refill_bytes;

  assign pop = byte_pop && byte_valid;
  assign idle_done = current_bytes == 4'd0;
  assign pop_done = current_bytes == 4'd1;
  assign current_done = idle_done || pop && pop_done;
  assign refill_ready = queue_count != 3'd0 || arrive;
  assign refill_word = queue_count != 3'd0 ? queue_word[queue_out] : arrive_word;
  assign refill_bytes = queue_count != 3'd0 ? queue_bytes[queue_out] : arrive_bytes;
  assign from_queue = current_done && queue_count != 3'd0;
  assign from_arrival = current_done && queue_count == 3'd0 && arrive;
  assign refill = from_queue || from_arrival;
  assign queue_push = arrive && !from_arrival;

  // the credit leaves a free entry for every word that arrives, so the
  // entry is written even when the word goes straight to current_word
  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] word;
    logic [3:0]  bytes;

    clock_gate u_entry_gate (
      .clk         (lclk),
      .enable      (arrive && queue_in == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrive_word;
      bytes <= arrive_bytes;
    end

    assign queue_word[entry] = word;
    assign queue_bytes[entry] = bytes;
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      queue_in <= '0;
      queue_out <= '0;
      queue_count <= '0;
    end else begin
      queue_in <= queue_in + 2'(queue_push);
      queue_out <= queue_out + 2'(from_queue);
      queue_count <= queue_count + 3'(queue_push) - 3'(from_queue);
    end
  end

  // outcomes with and without a pop, so that byte_pop only picks one
  logic [63:0] held_word;
  logic [63:0] popped_word;
  logic [3:0]  held_bytes;
  logic [3:0]  popped_bytes;

  assign held_word = idle_done ? refill_word : current_word;
  assign popped_word = pop_done ? refill_word : current_word >> 8;
  assign held_bytes = idle_done ? (refill_ready ? refill_bytes : 4'd0) : current_bytes;
  assign popped_bytes = pop_done ? (refill_ready ? refill_bytes : 4'd0) : current_bytes - 4'd1;

  always_ff @(posedge lclk) begin
    current_word <= pop ? popped_word : held_word;
  end

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      current_bytes <= '0;
      byte_valid <= 1'b0;
    end else begin
      current_bytes <= pop ? popped_bytes : held_bytes;
      byte_valid <= pop ? !pop_done || refill_ready : !idle_done || refill_ready;
    end
  end

  assign byte_data = current_word[7:0];

  // words are free once read or skipped. They are handed over one per cycle,
  // which keeps the gray code to single steps and still outruns the writes.
  logic [9:0] free_pointer;

  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      free_pointer <= '0;
      free_gray <= '0;
      release_gray <= '0;
    end else begin
      if (free_pointer != read_address) begin
        free_pointer <= free_pointer + 10'd1;
      end
      free_gray <= free_pointer ^ (free_pointer >> 1);
      release_gray <= read_pointer ^ (read_pointer >> 1);
    end
  end

`ifndef SYNTHESIS
  // the checks stay off from test_mode until the next reset, since test mode leaves no functional state
  logic since_test;
  logic checks_off;

  always_ff @(posedge lclk or posedge test_mode) begin
    if (test_mode) begin
      since_test <= 1'b1;
    end else if (!lrst_n) begin
      since_test <= 1'b0;
    end
  end

  assign checks_off = lrst_n !== 1'b1 || test_mode !== 1'b0 || since_test !== 1'b0;

  take_check: assert property (@(posedge lclk) disable iff (checks_off) desc_take |-> desc_valid)
    else $error("%m: desc_take while desc_valid is 0");

  pop_check: assert property (@(posedge lclk) disable iff (checks_off) byte_pop |-> byte_valid)
    else $error("%m: byte_pop while byte_valid is 0");

  ring_overflow: assert property (@(posedge lclk) disable iff (checks_off) 10'(known_last + 10'd1 - free_pointer) <= 10'd512)
    else $error("%m: ring overflow, %0d words held", 10'(known_last + 10'd1 - free_pointer));
`endif

endmodule
