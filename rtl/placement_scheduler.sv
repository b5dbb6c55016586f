module placement_scheduler
  import weft_pkg::*;
#(
  parameter int ROUND_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         lane_enable,

  // ingress head descriptor
  input  logic         desc_valid,
  input  logic [12:0]  desc_len,
  input  logic [15:0]  desc_port_id,
  input  logic [6:0]   desc_onu,
  input  logic [1:0]   desc_key,
  output logic         desc_take,
  output logic         desc_drop,
  output logic         nokey_drop,
  output logic         key3_drop,

  // key store
  output logic         key_rd_en,
  output logic [7:0]   key_rd_addr,
  input  logic [127:0] key_rd_data,
  input  logic [255:0] key_loaded,

  // keystream engine
  input  logic         slot_soon,
  output logic         req_valid,
  output logic [127:0] req_block,
  output logic [127:0] req_key,
  output logic [3:0]   req_tag,

  // packer front
  input  logic         front_run,
  input  logic         front_start,
  input  logic [17:0]  front_start_offset,
  input  logic [12:0]  front_start_lead,
  input  logic         front_advance,
  input  logic [6:0]   front_gap,
  input  logic [7:0]   front_codeword_left,
  input  logic [5:0]   front_cross,
  input  logic         front_wrap,
  input  logic [50:0]  front_sfc,
  input  logic         front_last,
  input  logic         next_ready,
  input  logic [10:0]  next_start,
  output logic         sdu_open,

  // placed frames towards the packer
  output logic         record_valid,
  output lane_record_t record,
  input  logic         record_pop
);

  localparam int PERIOD = slot_period(ROUND_UNITS);
  localparam int WINDOW = issue_window(ROUND_UNITS);

  if (ROUND_UNITS != 2 && ROUND_UNITS != 3) begin : g_bad_units
    $error("placement_scheduler: ROUND_UNITS must be 2 or 3");
  end

  // cycles until the front decides the byte that lies lead bytes ahead; at
  // most one codeword end fits below the saturation point
  function automatic logic [6:0] time_to(
    input logic [12:0] lead,
    input logic [6:0]  gap,
    input logic [7:0]  codeword_left,
    input logic [5:0]  crossing
  );
    logic [8:0] total;
    if (lead > 13'(TIME_LIMIT)) begin
      return 7'(TIME_LIMIT);
    end
    total = 9'(gap) + 9'(lead) + (lead[7:0] >= codeword_left ? 9'(crossing) : 9'd0);
    if (total > 9'(TIME_LIMIT)) begin
      return 7'(TIME_LIMIT);
    end
    return total[6:0];
  endfunction

  // pointer state
  logic [17:0] pointer;
  logic        pointer_next;
  logic [17:0] region_left;
  logic [12:0] lead;
  logic        filler;
  logic        hold;

  // rest of a fragmented sdu
  logic        rest_valid;
  logic [12:0] rest_left;
  logic [15:0] rest_port_id;
  logic [6:0]  rest_onu;
  logic [1:0]  rest_key;

  // keystream requests of the latest encrypted frame
  logic        gen_active;
  logic [13:0] gen_index;
  logic [13:0] gen_last;
  logic [3:0]  gen_low;
  logic [12:0] gen_lead;
  logic        gen_next;
  logic [7:0]  gen_key;

  // record queue
  lane_record_t [7:0] queue;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;

  // slot timing
  logic slot_next;
  logic slot_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_next <= 1'b0;
      slot_now <= 1'b0;
    end else begin
      slot_next <= slot_soon;
      slot_now <= slot_next;
    end
  end

  // candidate sdu
  logic        cand_valid;
  logic        cand_rest;
  logic [12:0] cand_len;
  logic [15:0] cand_port_id;
  logic [6:0]  cand_onu;
  logic [1:0]  cand_key;
  logic        cand_encrypt;
  logic [7:0]  cand_key_addr;
  logic        cand_drop;

  assign cand_rest = rest_valid;
  assign cand_valid = rest_valid || (desc_valid && lane_enable && !front_last);
  assign cand_len = rest_valid ? rest_left : desc_len;
  assign cand_port_id = rest_valid ? rest_port_id : desc_port_id;
  assign cand_onu = rest_valid ? rest_onu : desc_onu;
  assign cand_key = rest_valid ? rest_key : desc_key;
  assign cand_encrypt = cand_key == 2'd1 || cand_key == 2'd2;
  assign cand_key_addr = {cand_onu, cand_key == 2'd2};
  assign cand_drop = !rest_valid && (desc_key == 2'd3 || (cand_encrypt && !key_loaded[cand_key_addr]));

  // frame filling rules
  logic [13:0] rounded;
  logic [13:0] sdu_frame;
  logic        fits;
  logic        four_left;
  logic        pad;
  logic        fragment;
  logic [12:0] place_len;
  logic [12:0] place_pli;

  assign rounded = 14'(cand_len) + 14'd3;
  assign sdu_frame = 14'd8 + {rounded[13:2], 2'b00};
  assign fits = 18'(sdu_frame) == region_left || 18'(sdu_frame) + 18'd8 <= region_left;
  assign four_left = 18'(sdu_frame) + 18'd4 == region_left;
  assign pad = four_left || (!fits && region_left == 18'd8);
  assign fragment = !fits && !pad;
  assign place_len = fragment ? region_left[12:0] : sdu_frame[12:0];
  assign place_pli = fragment ? region_left[12:0] - 13'd8 : cand_len;

  // payload position and timing
  logic [17:0] payload_offset;
  logic [17:0] last_offset;
  logic [3:0]  payload_low;
  logic        second;
  logic [12:0] lead_payload;
  logic [12:0] lead_second;
  logic [6:0]  time_pointer;
  logic [6:0]  time_payload;
  logic [6:0]  time_second;
  logic [6:0]  time_head;
  logic        no_gap;
  logic        latency_ok;

  assign payload_offset = pointer + 18'd8;
  assign last_offset = pointer + 18'd7 + 18'(place_pli);
  assign payload_low = payload_offset[3:0];
  assign second = 14'(place_pli) > 14'd16 - 14'(payload_low);
  assign lead_payload = lead + 13'd8;
  assign lead_second = lead_payload + 13'd16 - 13'(payload_low);
  assign time_pointer = time_to(lead, front_gap, front_codeword_left, front_cross);
  assign time_payload = time_to(lead_payload, front_gap, front_codeword_left, front_cross);
  assign time_second = time_to(lead_second, front_gap, front_codeword_left, front_cross);
  assign time_head = time_to(gen_lead, front_gap, front_codeword_left, front_cross);

  // nothing but idle frames lies between the front and the payload, seen
  // from the next cycle: the 27-cycle bound applies
  assign no_gap = front_gap <= 7'd1 && lead_payload < 13'(front_codeword_left);
  assign latency_ok = !filler || !no_gap || time_payload <= 7'(PAYLOAD_LEAD_MAX + 1);

  // evaluation stage, one cycle ahead of the decision
  logic        e_region_full;
  logic        e_filler_due;
  logic [12:0] e_idle_len;
  logic        e_room;
  logic        e_queue_room;
  logic        e_drop;
  logic        e_pad;
  logic        e_sdu_clear;
  logic        e_sdu_crypt;
  logic        e_first_issue;
  logic        e_head_issue;
  logic        e_watch;
  logic        e_rest;
  logic        e_fragment;
  logic [12:0] e_len;
  logic [12:0] e_pli;
  logic [12:0] e_rest_left;
  logic        e_encrypt;
  logic [1:0]  e_key;
  logic [6:0]  e_onu;
  logic [7:0]  e_key_addr;
  logic [15:0] e_port_id;
  logic [13:0] e_payload_index;
  logic [3:0]  e_payload_low;
  logic [13:0] e_last_index;
  logic [12:0] e_payload_lead;
  logic [12:0] e_second_lead;

  always_ff @(posedge clk) begin
    e_region_full <= region_left == 18'd0;
    e_filler_due <= time_pointer <= 7'(IDLE_LEAD);
    e_idle_len <= region_left == 18'd12 ? 13'd12 : 13'd8;
    e_room <= lead < 13'(LEAD_CAP) && count < 4'd8;
    e_queue_room <= count < 4'd8;
    e_drop <= cand_valid && cand_drop;
    e_pad <= cand_valid && !cand_drop && pad;
    e_sdu_clear <= cand_valid && !cand_drop && !cand_encrypt && !pad && latency_ok;
    e_sdu_crypt <= cand_valid && !cand_drop && cand_encrypt && !pad && latency_ok
                   && slot_soon && !gen_active
                   && time_payload >= 7'(KEYSTREAM_LEAD + 2)
                   && (!second || time_second >= 7'(KEYSTREAM_LEAD + 2 + PERIOD));
    e_first_issue <= time_payload <= 7'(WINDOW + 2);
    e_head_issue <= gen_active && slot_soon && time_head <= 7'(WINDOW + 2);
    e_watch <= filler && no_gap;
    e_rest <= cand_rest;
    e_fragment <= fragment;
    e_len <= place_len;
    e_pli <= place_pli;
    e_rest_left <= cand_len - place_pli;
    e_encrypt <= cand_encrypt;
    e_key <= cand_key;
    e_onu <= cand_onu;
    e_key_addr <= cand_key_addr;
    e_port_id <= cand_port_id;
    e_payload_index <= payload_offset[17:4];
    e_payload_low <= payload_low;
    e_last_index <= last_offset[17:4];
    e_payload_lead <= lead_payload - 13'(front_advance);
    e_second_lead <= lead_second - 13'(front_advance);
  end

  // decision
  logic act;
  logic d_jump;
  logic d_pad;
  logic d_sdu;
  logic d_filler;
  logic d_drop;
  logic d_place;
  logic [12:0] d_len;

  assign act = front_run && !front_start && !hold;

  always_comb begin
    d_jump = 1'b0;
    d_pad = 1'b0;
    d_sdu = 1'b0;
    d_filler = 1'b0;
    d_drop = 1'b0;
    if (act) begin
      if (e_region_full) begin
        d_jump = !pointer_next && next_ready;
        d_drop = !d_jump && e_drop;
      end else if (e_pad && e_room) begin
        d_pad = 1'b1;
      end else if ((e_sdu_clear || (e_sdu_crypt && slot_next)) && e_room) begin
        d_sdu = 1'b1;
      end else if (e_filler_due && e_queue_room) begin
        d_filler = 1'b1;
      end else if (e_drop) begin
        d_drop = 1'b1;
      end
    end
  end

  assign d_place = d_pad || d_sdu || d_filler;
  assign d_len = d_sdu ? e_len : (d_pad ? 13'd8 : e_idle_len);

  assign desc_take = (d_sdu && !e_rest) || d_drop;
  assign desc_drop = d_drop;

  // a dropped sdu with key index 3 is counted apart from one whose key is not loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nokey_drop <= 1'b0;
      key3_drop <= 1'b0;
    end else begin
      nokey_drop <= d_drop && e_key != 2'd3;
      key3_drop <= d_drop && e_key == 2'd3;
    end
  end

  // pointer update: the 18-bit add and the end-of-frame compare
  logic [12:0] lead_add;

  assign lead_add = d_jump ? 13'(next_start) : (d_place ? d_len : 13'd0);

  always_ff @(posedge clk) begin
    if (!front_run) begin
      pointer <= '0;
      region_left <= '0;
      lead <= '0;
    end else if (front_start) begin
      pointer <= front_start_offset;
      region_left <= 18'(XGTC_BYTES) - front_start_offset;
      lead <= front_start_lead;
    end else begin
      if (d_jump) begin
        pointer <= 18'(next_start);
        region_left <= 18'(XGTC_BYTES) - 18'(next_start);
      end else if (d_place) begin
        pointer <= pointer + 18'(d_len);
        region_left <= region_left - 18'(d_len);
      end
      lead <= lead + lead_add - 13'(front_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !front_run || front_start) begin
      pointer_next <= 1'b0;
      filler <= 1'b0;
      hold <= 1'b1;
    end else begin
      pointer_next <= (pointer_next || d_jump) && !front_wrap;
      if (d_sdu) begin
        filler <= 1'b0;
      end else if (d_filler) begin
        filler <= 1'b1;
      end
      hold <= d_jump || d_place || d_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !front_run) begin
      rest_valid <= 1'b0;
    end else if (d_sdu) begin
      rest_valid <= e_fragment;
    end
  end

  logic rest_clk;

  clock_gate u_rest_gate (
    .clk         (clk),
    .enable      (d_sdu),
    .test_enable (scan_en),
    .gated_clk   (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    rest_left <= e_rest_left;
    rest_port_id <= e_port_id;
    rest_onu <= e_onu;
    rest_key <= e_key;
  end

  assign sdu_open = rest_valid;

  // keystream requests
  logic issue_head;
  logic place_crypt;
  logic issue_first;

  assign issue_head = front_run && slot_next && e_head_issue;
  assign place_crypt = d_sdu && e_encrypt;
  assign issue_first = place_crypt && e_first_issue;

  always_ff @(posedge clk) begin
    if (!rst_n || !front_run) begin
      gen_active <= 1'b0;
    end else if (place_crypt) begin
      gen_active <= !(issue_first && e_payload_index == e_last_index);
    end else if (issue_head && gen_index == gen_last) begin
      gen_active <= 1'b0;
    end
  end

  logic gen_frame_clk;
  logic gen_block_load;
  logic gen_block_clk;

  assign gen_block_load = place_crypt || issue_head;

  clock_gate u_gen_frame_gate (
    .clk         (clk),
    .enable      (place_crypt),
    .test_enable (scan_en),
    .gated_clk   (gen_frame_clk)
  );

  clock_gate u_gen_block_gate (
    .clk         (clk),
    .enable      (gen_block_load),
    .test_enable (scan_en),
    .gated_clk   (gen_block_clk)
  );

  always_ff @(posedge gen_frame_clk) begin
    gen_last <= e_last_index;
    gen_key <= e_key_addr;
  end

  always_ff @(posedge gen_block_clk) begin
    if (place_crypt) begin
      if (issue_first) begin
        gen_index <= e_payload_index + 14'd1;
        gen_low <= 4'd0;
      end else begin
        gen_index <= e_payload_index;
        gen_low <= e_payload_low;
      end
    end else begin
      gen_index <= gen_index + 14'd1;
      gen_low <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (place_crypt) begin
      if (issue_first) begin
        gen_lead <= e_second_lead - 13'(front_advance);
      end else begin
        gen_lead <= e_payload_lead - 13'(front_advance);
      end
    end else if (issue_head) begin
      gen_lead <= gen_lead + 13'd16 - 13'(gen_low) - 13'(front_advance);
    end else begin
      gen_lead <= gen_lead - 13'(front_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !front_run) begin
      gen_next <= 1'b0;
    end else if (place_crypt) begin
      gen_next <= pointer_next && !front_wrap;
    end else if (front_wrap) begin
      gen_next <= 1'b0;
    end
  end

  logic [50:0] sfc_plus_one;
  logic [50:0] req_sfc;
  logic [13:0] req_index;

  always_ff @(posedge clk) begin
    sfc_plus_one <= front_sfc + 51'd1;
  end

  logic [3:0] issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      issue_count <= 4'd0;
    end else begin
      req_valid <= issue_head || issue_first;
      if (issue_head || issue_first) begin
        issue_count <= issue_count + 4'd1;
      end
    end
  end

  logic request_load;
  logic request_clk;

  assign request_load = issue_head || issue_first;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_tag <= issue_count;
    if (issue_first) begin
      req_index <= e_payload_index;
      req_sfc <= pointer_next ? sfc_plus_one : front_sfc;
    end else begin
      req_index <= gen_index;
      req_sfc <= gen_next ? sfc_plus_one : front_sfc;
    end
  end

  assign req_block = {13'd0, req_sfc, 50'd0, req_index};
  assign req_key = key_rd_data;

  // key read two cycles ahead of the slot
  assign key_rd_en = front_run && slot_soon && (gen_active || (cand_valid && cand_encrypt));
  assign key_rd_addr = gen_active ? gen_key : cand_key_addr;

  // record queue
  logic [7:0] stamp_clock;
  lane_record_t placed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_clock <= 8'd0;
    end else begin
      stamp_clock <= stamp_clock + 8'd1;
    end
  end

  always_comb begin
    placed.idle = !d_sdu;
    placed.pli = d_sdu ? 14'(e_pli) : 14'(d_len) - 14'd8;
    placed.key = d_sdu ? e_key : 2'd0;
    placed.port_id = d_sdu ? e_port_id : IDLE_PORT_ID;
    placed.last = d_sdu ? !e_fragment : 1'b1;
    placed.watch = d_sdu && e_watch;
    placed.stamp = stamp_clock;
  end

  logic push;
  logic pop;

  assign push = d_place;
  assign pop = record_pop && count != 4'd0;

  // one gate for each entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && write_index == 3'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= placed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !front_run) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign record_valid = count != 4'd0;
  assign record = queue[read_index];

`ifndef SYNTHESIS
  // the checks stay off from test_mode until the next reset, since test mode leaves no functional state
  logic since_test;
  logic checks_off;

  always_ff @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      since_test <= 1'b1;
    end else if (!rst_n) begin
      since_test <= 1'b0;
    end
  end

  assign checks_off = rst_n !== 1'b1 || test_mode !== 1'b0 || since_test !== 1'b0;

  own_slot: assert property (@(posedge clk) disable iff (checks_off) req_valid |-> slot_now)
    else $error("placement_scheduler: keystream request outside the port's slot");

  queue_overflow: assert property (@(posedge clk) disable iff (checks_off) push |-> count < 4'd8 || pop)
    else $error("placement_scheduler: record queue overflow");

  last_frame: assert property (@(posedge clk) disable iff (checks_off) front_last |-> !d_sdu && !rest_valid)
    else $error("placement_scheduler: sdu placed or left open in a frame that no frame follows");

  pointer_ahead: assert property (@(posedge clk) disable iff (checks_off || !front_run || front_start)
    lead != 13'd0 || !front_advance)
    else $error("placement_scheduler: the front reached the pointer");
`endif

endmodule
