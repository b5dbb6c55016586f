module lane_tb;

  import weft_pkg::lane_record_t;
  import lane_reference_pkg::*;

  parameter int ROUND_UNITS = 3;

  // clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic joint_rst_n = 1'b0;
  longint unsigned cycle = 0;

  always #1 clk = ~clk;

  // stimulus, one set per port
  logic              lane_enable [2];
  logic [9:0]        frame_phase [2];
  logic [50:0]       pon_id [2];
  logic              map_write [2];
  logic [6:0]        map_addr [2];
  logic [63:0]       map_data [2];
  logic              map_commit [2];
  logic [7:0]        map_count [2];
  logic [1:0][383:0] ploam_msg [2];
  logic [1:0]        ploam_commit_toggle [2];
  logic              desc_valid [2];
  logic [12:0]       desc_len [2];
  logic [15:0]       desc_port_id [2];
  logic [6:0]        desc_onu [2];
  logic [1:0]        desc_key [2];
  logic              byte_valid [2];
  logic [7:0]        byte_data [2];
  logic              load_valid [2];
  logic [7:0]        load_addr [2];
  logic [127:0]      load_key [2];

  // observed
  logic              map_open [2];
  logic              map_ignored [2];
  logic [1:0]        ploam_release_toggle [2];
  logic              sdu_sent [2];
  logic              nokey_drop [2];
  logic              key3_drop [2];
  logic              desc_take [2];
  logic              desc_drop [2];
  logic              byte_pop [2];
  logic              load_done [2];
  logic [7:0]        tx_data [2];
  logic              tx_valid [2];
  logic              tx_sof [2];

  // keystream engine shared by both lanes
  logic [1:0]   slot_soon;
  logic [1:0]   req_valid;
  logic [127:0] req_block [2];
  logic [127:0] req_key [2];
  logic [3:0]   req_tag [2];
  logic [1:0]   ks_valid;
  logic [127:0] ks_block [2];
  logic [3:0]   ks_tag [2];

  keystream_engine #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .slot_soon (slot_soon),
    .req_valid (req_valid),
    .req_block (req_block),
    .req_key   (req_key),
    .req_tag   (req_tag),
    .ks_valid  (ks_valid),
    .ks_block  (ks_block),
    .ks_tag    (ks_tag)
  );

  for (genvar p = 0; p < 2; p++) begin : g_lane
    logic               key_rd_en;
    logic [7:0]         key_rd_addr;
    logic [127:0]       key_rd_data;
    logic [255:0]       key_loaded;
    logic               record_valid;
    lane_record_t       record;
    logic               record_pop;
    logic               sdu_open;
    logic               front_run;
    logic               front_start;
    logic [17:0]        front_start_offset;
    logic [12:0]        front_start_lead;
    logic               front_advance;
    logic [6:0]         front_gap;
    logic [7:0]         front_codeword_left;
    logic [5:0]         front_cross;
    logic               front_wrap;
    logic [50:0]        front_sfc;
    logic               front_last;
    logic               next_ready;
    logic [10:0]        next_start;
    logic               lane_valid;
    logic               lane_sof;
    logic [7:0]         lane_data;
    logic               lane_encrypt;
    logic [3:0]         lane_key_index;
    logic               lane_block_end;
    logic               lane_watch;
    logic [7:0]         lane_stamp;
    logic [1:0][383:0]  ploam_port;

    assign ploam_port = ploam_msg[p];

    key_store u_key (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .load_valid (load_valid[p]),
      .load_addr  (load_addr[p]),
      .load_key   (load_key[p]),
      .load_done  (load_done[p]),
      .rd_en      (key_rd_en),
      .rd_addr    (key_rd_addr),
      .rd_data    (key_rd_data),
      .loaded     (key_loaded)
    );

    placement_scheduler #(
      .ROUND_UNITS (ROUND_UNITS)
    ) u_scheduler (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (1'b0),
      .lane_enable         (lane_enable[p]),
      .desc_valid          (desc_valid[p]),
      .desc_len            (desc_len[p]),
      .desc_port_id        (desc_port_id[p]),
      .desc_onu            (desc_onu[p]),
      .desc_key            (desc_key[p]),
      .desc_take           (desc_take[p]),
      .desc_drop           (desc_drop[p]),
      .nokey_drop          (nokey_drop[p]),
      .key3_drop           (key3_drop[p]),
      .key_rd_en           (key_rd_en),
      .key_rd_addr         (key_rd_addr),
      .key_rd_data         (key_rd_data),
      .key_loaded          (key_loaded),
      .slot_soon           (slot_soon[p]),
      .req_valid           (req_valid[p]),
      .req_block           (req_block[p]),
      .req_key             (req_key[p]),
      .req_tag             (req_tag[p]),
      .front_run           (front_run),
      .front_start         (front_start),
      .front_start_offset  (front_start_offset),
      .front_start_lead    (front_start_lead),
      .front_advance       (front_advance),
      .front_gap           (front_gap),
      .front_codeword_left (front_codeword_left),
      .front_cross         (front_cross),
      .front_wrap          (front_wrap),
      .front_sfc           (front_sfc),
      .front_last          (front_last),
      .next_ready          (next_ready),
      .next_start          (next_start),
      .sdu_open            (sdu_open),
      .record_valid        (record_valid),
      .record              (record),
      .record_pop          (record_pop)
    );

    frame_packer u_packer (
      .clk                  (clk),
      .rst_n                (rst_n),
      .joint_rst_n          (joint_rst_n),
      .scan_en              (1'b0),
      .test_mode            (1'b0),
      .lane_enable          (lane_enable[p]),
      .frame_phase          (frame_phase[p]),
      .pon_id               (pon_id[p]),
      .map_write            (map_write[p]),
      .map_addr             (map_addr[p]),
      .map_data             (map_data[p]),
      .map_commit           (map_commit[p]),
      .map_count            (map_count[p]),
      .map_open             (map_open[p]),
      .map_ignored          (map_ignored[p]),
      .ploam_msg            (ploam_port),
      .ploam_commit_toggle  (ploam_commit_toggle[p]),
      .ploam_release_toggle (ploam_release_toggle[p]),
      .sdu_sent             (sdu_sent[p]),
      .byte_valid           (byte_valid[p]),
      .byte_data            (byte_data[p]),
      .byte_pop             (byte_pop[p]),
      .record_valid         (record_valid),
      .record               (record),
      .record_pop           (record_pop),
      .sdu_open             (sdu_open),
      .front_run            (front_run),
      .front_start          (front_start),
      .front_start_offset   (front_start_offset),
      .front_start_lead     (front_start_lead),
      .front_advance        (front_advance),
      .front_gap            (front_gap),
      .front_codeword_left  (front_codeword_left),
      .front_cross          (front_cross),
      .front_wrap           (front_wrap),
      .front_sfc            (front_sfc),
      .front_last           (front_last),
      .next_ready           (next_ready),
      .next_start           (next_start),
      .lane_valid           (lane_valid),
      .lane_sof             (lane_sof),
      .lane_data            (lane_data),
      .lane_encrypt         (lane_encrypt),
      .lane_key_index       (lane_key_index),
      .lane_block_end       (lane_block_end),
      .lane_watch           (lane_watch),
      .lane_stamp           (lane_stamp)
    );

    keystream_aligner u_aligner (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (1'b0),
      .lane_valid     (lane_valid),
      .lane_sof       (lane_sof),
      .lane_data      (lane_data),
      .lane_encrypt   (lane_encrypt),
      .lane_key_index (lane_key_index),
      .lane_block_end (lane_block_end),
      .lane_watch     (lane_watch),
      .lane_stamp     (lane_stamp),
      .ks_valid       (ks_valid[p]),
      .ks_block       (ks_block[p]),
      .ks_tag         (ks_tag[p]),
      .tx_data        (tx_data[p]),
      .tx_valid       (tx_valid[p]),
      .tx_sof         (tx_sof[p])
    );
  end

  // results
  int passed = 0;
  int failed = 0;
  typedef enum int {
    CHECK_XGEM_HEADER_HEC,
    CHECK_XGEM_OPTIONS_ZERO,
    CHECK_XGEM_FRAME_INSIDE_THE_REGION,
    CHECK_IDLE_FRAME_FORM,
    CHECK_SDU_FRAME_EXPECTED,
    CHECK_XGEM_PORT_ID_AND_KEY_INDEX,
    CHECK_SDU_FRAME_LENGTH,
    CHECK_XGTC_OFFSETS_IN_ORDER,
    CHECK_HLEND_HEC,
    CHECK_HLEND_COUNTS_IN_RANGE,
    CHECK_IDLE_PAYLOAD_ZERO,
    CHECK_PAYLOAD_BYTES,
    CHECK_PADDING_ZERO,
    CHECK_XGEM_REGION_FILLED_EXACTLY,
    CHECK_STOPPED_LANE_SENDS_ZEROS,
    CHECK_LANE_STOPS_AT_A_FRAME_END,
    CHECK_SOF_WITH_THE_FIRST_PSYNC_BYTE,
    CHECK_PSYNC,
    CHECK_SUPERFRAME_COUNTER_STRUCTURE,
    CHECK_PON_ID_STRUCTURE,
    CHECK_PARITY_POSITIONS_ZERO,
    CHECK_DROP_DECISION,
    CHECK_OUTPUTS_KNOWN,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{
    "xgem header hec",
    "xgem options zero",
    "xgem frame inside the region",
    "idle frame form",
    "sdu frame expected",
    "xgem port-id and key index",
    "sdu frame length",
    "xgtc offsets in order",
    "hlend hec",
    "hlend counts in range",
    "idle payload zero",
    "payload bytes",
    "padding zero",
    "xgem region filled exactly",
    "stopped lane sends zeros",
    "lane stops at a frame end",
    "sof with the first psync byte",
    "psync",
    "superframe counter structure",
    "pon-id structure",
    "parity positions zero",
    "drop decision",
    "lane outputs and handshakes known"
  };

  int errors [CHECKS];
  int seen [CHECKS];

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS: %s", what);
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // the message is formatted only for a wrong byte
`define NOTE(category, condition, message) \
  begin \
    seen[category]++; \
    if (!(condition)) begin \
      errors[category]++; \
      if (errors[category] <= 5) begin \
        $display("- %0d: %s: %s", cycle, check_name[category], message); \
      end \
    end \
  end

  function automatic void check_category(input check_t category);
    check(seen[category] > 0 && errors[category] == 0,
          $sformatf("%s (%0d checked, %0d wrong)", check_name[category], seen[category], errors[category]));
  endfunction

  // sdus, from the ingress side to the lane
  class sdu_item;
    int len;
    int port_id;
    int onu;
    int key;
    longint unsigned ready;
    bit drop;
    byte unsigned data [];
  endclass

  sdu_item pending [2][$];
  sdu_item expected [2][$];
  byte unsigned stream [2][$];
  longint unsigned stream_ready [2][$];

  logic [127:0] key_table [2][256];
  bit key_valid [2][256];

  int taken [2];
  int dropped [2];
  int sent_pulses [2];
  int drop_pulses [2];
  int key3_pulses [2];
  int double_pulses [2];
  int ignored_pulses [2];
  int received [2];

  function automatic sdu_item make_sdu(input int p, input int len, input int key, input int onu);
    sdu_item item = new();
    item.len = len;
    item.port_id = $urandom_range(0, 16'hFFFE);
    item.onu = onu;
    item.key = key;
    item.ready = cycle;
    item.drop = key == 3 || (key != 0 && !key_valid[p][onu * 2 + key - 1]);
    item.data = new[len];
    for (int i = 0; i < len; i++) begin
      item.data[i] = byte'($urandom);
    end
    return item;
  endfunction

  function automatic void queue_sdu(input int p, input int len, input int key, input int onu);
    pending[p].push_back(make_sdu(p, len, key, onu));
  endfunction

  // frame log, filled by the lane monitor
  class frame_log;
    longint unsigned start_cycle;
    longint unsigned superframe;
    bit full;
    int entries;
    int slots;
    logic [63:0] map [$];
    logic [383:0] ploam [$];
    int xgem_offset [$];
    int xgem_length [$];
    int xgem_pli [$];
    bit xgem_last [$];
    bit xgem_idle [$];
  endclass

  frame_log frames [2][$];

  // lane monitor state
  bit              monitor_active [2];
  int              start_codeword [2];
  int              lane_cycle [2];
  longint unsigned superframe [2];
  int              starts [2];
  int              stops [2];
  logic [63:0]     sync_word [2];
  logic [50:0]     pon_expected [2];
  int              next_offset [2];
  int              parse_phase [2];
  int              parse_count [2];
  logic [63:0]     parse_word [2];
  logic [383:0]    parse_message [2];
  int              parse_entries [2];
  int              parse_slots [2];
  int              parse_done_entries [2];
  int              parse_done_slots [2];
  int              xgem_pli [2];
  int              xgem_key [2];
  bit              xgem_last [2];
  bit              xgem_idle [2];
  int              xgem_pad [2];
  sdu_item         current [2];
  int              current_position [2];
  bit              load_window [2];
  int              load_idles [2];
  int              idle_frames [2];
  int              sdu_frames [2];
  int              fragments [2];

  localparam int PHASE_HLEND = 0;
  localparam int PHASE_MAP = 1;
  localparam int PHASE_PLOAM = 2;
  localparam int PHASE_HEADER = 3;
  localparam int PHASE_PAYLOAD = 4;
  localparam int PHASE_PAD = 5;

  // keystream byte for the payload byte at an offset, cached per block
  logic [127:0] cache_block [2];
  longint unsigned cache_superframe [2];
  int cache_index [2];
  logic [127:0] cache_key [2];

  function automatic byte unsigned keystream(input int p, input int offset, input logic [127:0] key);
    if (cache_superframe[p] != superframe[p] || cache_index[p] != offset / 16 || cache_key[p] != key) begin
      cache_block[p] = aes_encrypt(key, counter_block(superframe[p], offset));
      cache_superframe[p] = superframe[p];
      cache_index[p] = offset / 16;
      cache_key[p] = key;
    end
    return cache_block[p][127 - 8 * (offset % 16) -: 8];
  endfunction

  function automatic void frame_start(input int p, input bit full);
    frame_log log = new();
    log.start_cycle = cycle;
    log.superframe = superframe[p];
    log.full = full;
    frames[p].push_back(log);
    if (full) begin
      parse_phase[p] = PHASE_HLEND;
      next_offset[p] = 0;
    end else begin
      parse_phase[p] = PHASE_HEADER;
      next_offset[p] = start_codeword[p] * CODEWORD_DATA;
    end
    parse_count[p] = 0;
  endfunction

  function automatic void after_header(input int p);
    if (parse_done_entries[p] < parse_entries[p]) begin
      parse_phase[p] = PHASE_MAP;
    end else if (parse_done_slots[p] < parse_slots[p]) begin
      parse_phase[p] = PHASE_PLOAM;
    end else begin
      parse_phase[p] = PHASE_HEADER;
    end
    parse_count[p] = 0;
  endfunction

  function automatic void xgem_header(input int p, input logic [63:0] word, input int offset);
    frame_log log = frames[p][$];
    int length;
    xgem_pli[p] = int'(word[63:50]);
    xgem_key[p] = int'(word[49:48]);
    xgem_last[p] = word[13];
    xgem_idle[p] = word[47:32] == 16'hFFFF;
    length = 8 + 4 * ((xgem_pli[p] + 3) / 4);
    xgem_pad[p] = length - 8 - xgem_pli[p];
    `NOTE(CHECK_XGEM_HEADER_HEC, word[12:0] == hec(64'(word[63:13]), 51),
         $sformatf("port %0d offset %0d header %h", p, offset, word));
    `NOTE(CHECK_XGEM_OPTIONS_ZERO, word[31:14] == 18'd0, $sformatf("port %0d header %h", p, word));
    `NOTE(CHECK_XGEM_FRAME_INSIDE_THE_REGION, offset + length <= XGTC_BYTES,
         $sformatf("port %0d frame at %0d of %0d bytes", p, offset, length));
    log.xgem_offset.push_back(offset);
    log.xgem_length.push_back(length);
    log.xgem_pli.push_back(xgem_pli[p]);
    log.xgem_last.push_back(xgem_last[p]);
    log.xgem_idle.push_back(xgem_idle[p]);
    if (xgem_idle[p]) begin
      idle_frames[p]++;
      `NOTE(CHECK_IDLE_FRAME_FORM, xgem_key[p] == 0 && xgem_last[p],
           $sformatf("port %0d header %h", p, word));
      if (load_window[p] && offset + 4112 < XGTC_BYTES) begin
        load_idles[p]++;
      end
    end else begin
      sdu_frames[p]++;
      if (!xgem_last[p]) begin
        fragments[p]++;
      end
      if (current[p] == null) begin
        `NOTE(CHECK_SDU_FRAME_EXPECTED, expected[p].size() != 0, $sformatf("port %0d offset %0d", p, offset));
        if (expected[p].size() != 0) begin
          current[p] = expected[p].pop_front();
          current_position[p] = 0;
        end
      end
      if (current[p] != null) begin
        `NOTE(CHECK_XGEM_PORT_ID_AND_KEY_INDEX, int'(word[47:32]) == current[p].port_id && xgem_key[p] == current[p].key,
             $sformatf("port %0d header %h, sdu port-id %h key %0d", p, word, current[p].port_id, current[p].key));
        `NOTE(CHECK_SDU_FRAME_LENGTH, xgem_last[p] ? current_position[p] + xgem_pli[p] == current[p].len
                                              : current_position[p] + xgem_pli[p] < current[p].len,
             $sformatf("port %0d pli %0d at %0d of %0d, last %0d", p, xgem_pli[p], current_position[p],
                       current[p].len, xgem_last[p]));
      end
    end
    if (xgem_pli[p] != 0) begin
      parse_phase[p] = PHASE_PAYLOAD;
      parse_count[p] = xgem_pli[p];
    end else begin
      parse_phase[p] = xgem_pad[p] != 0 ? PHASE_PAD : PHASE_HEADER;
      parse_count[p] = xgem_pad[p];
      if (!xgem_idle[p]) begin
        current[p] = null;
      end
    end
  endfunction

  function automatic void xgtc_byte(input int p, input int offset, input byte unsigned data);
    frame_log log = frames[p][$];
    `NOTE(CHECK_XGTC_OFFSETS_IN_ORDER, offset == next_offset[p],
         $sformatf("port %0d offset %0d, expected %0d", p, offset, next_offset[p]));
    next_offset[p] = offset + 1;
    case (parse_phase[p])
      PHASE_HLEND: begin
        parse_word[p] = {parse_word[p][55:0], data};
        parse_count[p]++;
        if (parse_count[p] == 4) begin
          parse_entries[p] = int'(parse_word[p][31:21]);
          parse_slots[p] = int'(parse_word[p][20:13]);
          parse_done_entries[p] = 0;
          parse_done_slots[p] = 0;
          log.entries = parse_entries[p];
          log.slots = parse_slots[p];
          `NOTE(CHECK_HLEND_HEC, parse_word[p][12:0] == hec(64'(parse_word[p][31:13]), 19),
               $sformatf("port %0d hlend %h", p, parse_word[p][31:0]));
          `NOTE(CHECK_HLEND_COUNTS_IN_RANGE, parse_entries[p] <= 128 && parse_slots[p] <= 2,
               $sformatf("port %0d hlend %h", p, parse_word[p][31:0]));
          after_header(p);
        end
      end
      PHASE_MAP: begin
        parse_word[p] = {parse_word[p][55:0], data};
        parse_count[p]++;
        if (parse_count[p] == 8) begin
          log.map.push_back(parse_word[p]);
          parse_done_entries[p]++;
          after_header(p);
        end
      end
      PHASE_PLOAM: begin
        parse_message[p] = {parse_message[p][375:0], data};
        parse_count[p]++;
        if (parse_count[p] == PLOAM_BYTES) begin
          log.ploam.push_back(parse_message[p]);
          parse_done_slots[p]++;
          after_header(p);
        end
      end
      PHASE_HEADER: begin
        parse_word[p] = {parse_word[p][55:0], data};
        parse_count[p]++;
        if (parse_count[p] == 8) begin
          xgem_header(p, parse_word[p], offset - 7);
        end
      end
      PHASE_PAYLOAD: begin
        if (xgem_idle[p]) begin
          `NOTE(CHECK_IDLE_PAYLOAD_ZERO, data == 0, $sformatf("port %0d offset %0d", p, offset));
        end else if (current[p] != null) begin
          byte unsigned plain = data;
          if (xgem_key[p] != 0) begin
            plain = data ^ keystream(p, offset, key_table[p][current[p].onu * 2 + xgem_key[p] - 1]);
          end
          `NOTE(CHECK_PAYLOAD_BYTES, plain == current[p].data[current_position[p]],
               $sformatf("port %0d offset %0d byte %0d of %0d: %h, expected %h (key %0d)", p, offset,
                         current_position[p], current[p].len, plain, current[p].data[current_position[p]],
                         xgem_key[p]));
          current_position[p]++;
        end
        parse_count[p]--;
        if (parse_count[p] == 0) begin
          if (!xgem_idle[p] && xgem_last[p] && current[p] != null) begin
            received[p]++;
            current[p] = null;
          end
          parse_phase[p] = xgem_pad[p] != 0 ? PHASE_PAD : PHASE_HEADER;
          parse_count[p] = xgem_pad[p];
        end
      end
      default: begin
        `NOTE(CHECK_PADDING_ZERO, data == 0, $sformatf("port %0d offset %0d", p, offset));
        parse_count[p]--;
        if (parse_count[p] == 0) begin
          parse_phase[p] = PHASE_HEADER;
        end
      end
    endcase
    if (offset == XGTC_BYTES - 1) begin
      `NOTE(CHECK_XGEM_REGION_FILLED_EXACTLY, parse_phase[p] == PHASE_HEADER && parse_count[p] == 0,
           $sformatf("port %0d ends in phase %0d with %0d bytes to go", p, parse_phase[p], parse_count[p]));
    end
  endfunction

  function automatic void monitor(input int p, input bit valid, input bit sof, input byte unsigned data);
    int codeword;
    int position;
    if (!valid) begin
      `NOTE(CHECK_STOPPED_LANE_SENDS_ZEROS, !sof && data == 0, $sformatf("port %0d data %h sof %0d", p, data, sof));
      if (monitor_active[p]) begin
        `NOTE(CHECK_LANE_STOPS_AT_A_FRAME_END, lane_cycle[p] == 0, $sformatf("port %0d at lane cycle %0d", p, lane_cycle[p]));
        monitor_active[p] = 1'b0;
        stops[p]++;
      end
      return;
    end
    if (!monitor_active[p]) begin
      monitor_active[p] = 1'b1;
      starts[p]++;
      superframe[p] = 0;
      current[p] = null;
      if (start_codeword[p] == 0) begin
        lane_cycle[p] = 0;
      end else begin
        lane_cycle[p] = SYNC_BYTES + start_codeword[p] * CODEWORD_CYCLES;
        frame_start(p, 1'b0);
      end
    end else if (lane_cycle[p] == 0) begin
      superframe[p]++;
    end
    `NOTE(CHECK_SOF_WITH_THE_FIRST_PSYNC_BYTE, sof == (lane_cycle[p] == 0),
         $sformatf("port %0d sof %0d at lane cycle %0d", p, sof, lane_cycle[p]));
    if (lane_cycle[p] == 0) begin
      frame_start(p, 1'b1);
    end
    if (lane_cycle[p] < SYNC_BYTES) begin
      sync_word[p] = {sync_word[p][55:0], data};
      if (lane_cycle[p] == 7) begin
        `NOTE(CHECK_PSYNC, sync_word[p] == PSYNC, $sformatf("port %0d psync %h", p, sync_word[p]));
      end else if (lane_cycle[p] == 15) begin
        `NOTE(CHECK_SUPERFRAME_COUNTER_STRUCTURE,
             sync_word[p] == {51'(superframe[p]), hec(64'(superframe[p]), 51)},
             $sformatf("port %0d structure %h for frame %0d", p, sync_word[p], superframe[p]));
      end else if (lane_cycle[p] == 23) begin
        `NOTE(CHECK_PON_ID_STRUCTURE, sync_word[p] == {pon_expected[p], hec(64'(pon_expected[p]), 51)},
             $sformatf("port %0d structure %h", p, sync_word[p]));
      end
    end else begin
      codeword = (lane_cycle[p] - SYNC_BYTES) / CODEWORD_CYCLES;
      position = (lane_cycle[p] - SYNC_BYTES) % CODEWORD_CYCLES;
      if (position < CODEWORD_DATA) begin
        xgtc_byte(p, codeword * CODEWORD_DATA + position, data);
      end else begin
        `NOTE(CHECK_PARITY_POSITIONS_ZERO, data == 0, $sformatf("port %0d codeword %0d", p, codeword));
      end
    end
    lane_cycle[p]++;
    if (lane_cycle[p] == FRAME_CYCLES) begin
      lane_cycle[p] = 0;
    end
  endfunction

  // continuous and sporadic sdu sources
  int feed_mode [2];
  int feed_left [2];
  int feed_period [2];
  int feed_onus [2];

  localparam int FEED_OFF = 0;
  localparam int FEED_CLEAR = 1;
  localparam int FEED_MIXED = 2;
  localparam int FEED_SHORT_CRYPT = 3;
  localparam int FEED_SPORADIC = 4;

  function automatic int pick_length(input int mode);
    int choice = $urandom_range(0, 99);
    if (mode == FEED_SHORT_CRYPT) begin
      return $urandom_range(1, 12);
    end
    if (choice < 50) begin
      return $urandom_range(1, 40);
    end else if (choice < 85) begin
      return $urandom_range(41, 600);
    end else if (choice < 95) begin
      return $urandom_range(601, 1600);
    end
    return $urandom_range(1601, MAX_SDU_BYTES);
  endfunction

  function automatic void feed(input int p);
    int key;
    int onu;
    if (feed_mode[p] == FEED_OFF || feed_left[p] == 0) begin
      return;
    end
    if (feed_mode[p] == FEED_SPORADIC) begin
      if ($urandom_range(1, feed_period[p]) != 1 || pending[p].size() != 0) begin
        return;
      end
    end else if (pending[p].size() >= 3) begin
      return;
    end
    onu = $urandom_range(0, feed_onus[p] - 1);
    key = feed_mode[p] == FEED_CLEAR ? 0 : (feed_mode[p] == FEED_SHORT_CRYPT ? $urandom_range(1, 2) : $urandom_range(0, 2));
    queue_sdu(p, pick_length(feed_mode[p]), key, onu);
    feed_left[p]--;
  endfunction

  // sample at the rising edge, drive after the falling edge
  always @(posedge clk) begin
    sdu_item item;
    longint unsigned ready;
    cycle <= cycle + 1;
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        monitor_active[p] = 1'b0;
      end else begin
        `NOTE(CHECK_OUTPUTS_KNOWN, !$isunknown({tx_valid[p], tx_sof[p], tx_data[p], desc_take[p], desc_drop[p],
                                               byte_pop[p], map_open[p], map_ignored[p], sdu_sent[p],
                                               nokey_drop[p], key3_drop[p], ploam_release_toggle[p]}),
              $sformatf("port %0d tx %b %b %h", p, tx_valid[p], tx_sof[p], tx_data[p]));
        monitor(p, tx_valid[p], tx_sof[p], tx_data[p]);
      end
      if (rst_n) begin
        if (desc_take[p]) begin
          item = pending[p].pop_front();
          `NOTE(CHECK_DROP_DECISION, desc_drop[p] == item.drop,
               $sformatf("port %0d key %0d onu %0d dropped %0d", p, item.key, item.onu, desc_drop[p]));
          if (desc_drop[p]) begin
            dropped[p]++;
          end else begin
            ready = cycle + longint'($urandom_range(1, 12));
            taken[p]++;
            expected[p].push_back(item);
            foreach (item.data[i]) begin
              stream[p].push_back(item.data[i]);
              stream_ready[p].push_back(ready);
            end
          end
        end
        if (byte_pop[p]) begin
          if (stream[p].size() != 0) begin
            void'(stream[p].pop_front());
            void'(stream_ready[p].pop_front());
          end
        end
        sent_pulses[p] += int'(sdu_sent[p]);
        drop_pulses[p] += int'(nokey_drop[p]);
        key3_pulses[p] += int'(key3_drop[p]);
        double_pulses[p] += int'(nokey_drop[p] && key3_drop[p]);
        ignored_pulses[p] += int'(map_ignored[p]);
        feed(p);
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      desc_valid[p] <= pending[p].size() != 0 && pending[p][0].ready <= cycle;
      if (pending[p].size() != 0) begin
        desc_len[p] <= 13'(pending[p][0].len);
        desc_port_id[p] <= 16'(pending[p][0].port_id);
        desc_onu[p] <= 7'(pending[p][0].onu);
        desc_key[p] <= 2'(pending[p][0].key);
      end
      byte_valid[p] <= stream[p].size() != 0 && stream_ready[p][0] <= cycle;
      byte_data[p] <= stream[p].size() != 0 ? stream[p][0] : 8'hxx;
    end
  end

  // stimulus helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_lanes(input bit joint);
    @(negedge clk);
    rst_n <= 1'b0;
    if (joint) begin
      joint_rst_n <= 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      lane_enable[p] <= 1'b0;
      pending[p].delete();
      expected[p].delete();
      stream[p].delete();
      stream_ready[p].delete();
      for (int i = 0; i < 256; i++) begin
        key_valid[p][i] = 1'b0;
      end
      feed_mode[p] = FEED_OFF;
      current[p] = null;
      monitor_active[p] = 1'b0;
    end
    wait_cycles(8);
    rst_n <= 1'b1;
    joint_rst_n <= 1'b1;
    wait_cycles(2);
  endtask

  int frame_phase_override = -1;

  task automatic start_lane(input int p, input int codeword);
    if (frame_phase_override >= 0) begin
      codeword = frame_phase_override;
      frame_phase_override = -1;
    end
    start_codeword[p] = codeword > LAST_CODEWORD ? LAST_CODEWORD : codeword;
    frame_phase[p] <= 10'(codeword);
    lane_enable[p] <= 1'b1;
    @(negedge clk);
  endtask

  task automatic stop_lane(input int p);
    lane_enable[p] <= 1'b0;
    @(negedge clk);
  endtask

  task automatic load_key_entry(input int p, input int onu, input int index, input logic [127:0] key);
    load_valid[p] <= 1'b1;
    load_addr[p] <= 8'(onu * 2 + index - 1);
    load_key[p] <= key;
    @(negedge clk);
    load_valid[p] <= 1'b0;
    while (!load_done[p]) begin
      @(negedge clk);
    end
    key_table[p][onu * 2 + index - 1] = key;
    key_valid[p][onu * 2 + index - 1] = 1'b1;
    @(negedge clk);
  endtask

  task automatic load_keys(input int p, input int onus);
    for (int onu = 0; onu < onus; onu++) begin
      for (int index = 1; index <= 2; index++) begin
        load_key_entry(p, onu, index, {$urandom, $urandom, $urandom, $urandom});
      end
    end
  endtask

  task automatic write_map(input int p, input int entry, input logic [63:0] value);
    map_write[p] <= 1'b1;
    map_addr[p] <= 7'(entry);
    map_data[p] <= value;
    @(negedge clk);
    map_write[p] <= 1'b0;
    @(negedge clk);
  endtask

  task automatic commit_map(input int p, input int count);
    map_commit[p] <= 1'b1;
    map_count[p] <= 8'(count);
    @(negedge clk);
    map_commit[p] <= 1'b0;
  endtask

  task automatic wait_map_open(input int p);
    while (!map_open[p]) begin
      @(negedge clk);
    end
  endtask

  function automatic bit slot_owned(input int p, input int slot);
    return ploam_commit_toggle[p][slot] != ploam_release_toggle[p][slot];
  endfunction

  task automatic commit_ploam(input int p, input int slot, input logic [383:0] message);
    while (slot_owned(p, slot)) begin
      @(negedge clk);
    end
    ploam_msg[p][slot] <= message;
    @(negedge clk);
    ploam_commit_toggle[p][slot] <= !ploam_commit_toggle[p][slot];
    @(negedge clk);
  endtask

  // cycle of the next sof of a running lane, from the monitor
  function automatic longint unsigned next_sof(input int p);
    return cycle + longint'(FRAME_CYCLES - lane_cycle[p]);
  endfunction

  task automatic wait_until(input longint unsigned target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frames(input int p, input int count);
    int target = frames[p].size() + count;
    while (frames[p].size() < target) begin
      @(negedge clk);
    end
  endtask

  // the largest header has arrived at the pins
  task automatic wait_header();
    wait_cycles(SYNC_BYTES + 1200);
  endtask

  task automatic lclk_reset(input int p);
    @(negedge clk);
    rst_n <= 1'b0;
    lane_enable[p] <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    wait_cycles(2);
  endtask

  task automatic wait_stopped(input int p, input int limit);
    int waited = 0;
    while (monitor_active[p] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic void finish_sdus(input int p, input string name);
    check(current[p] == null && expected[p].size() == 0,
          $sformatf("%s: every sdu taken on port %0d arrived whole (%0d taken, %0d received, %0d outstanding)",
                    name, p, taken[p], received[p], expected[p].size() + (current[p] != null)));
    check(sent_pulses[p] == received[p],
          $sformatf("%s: sdu_sent pulses on port %0d match the sdus received (%0d, %0d)",
                    name, p, sent_pulses[p], received[p]));
  endfunction

  function automatic void report_aligner();
    $display("- aligner peak occupancy: port 0 %0d, port 1 %0d blocks",
             g_lane[0].u_aligner.peak, g_lane[1].u_aligner.peak);
    $display("- placement to first payload byte, watched frames: port 0 %0d, port 1 %0d cycles at most",
             g_lane[0].u_aligner.latency_peak, g_lane[1].u_aligner.latency_peak);
  endfunction

  // tests
  task automatic test_layout();
    pon_id[0] <= 51'h1_2345_6789_ABCD;
    pon_id[1] <= 51'h7_0F0F_0F0F_0F0F;
    pon_expected[0] = 51'h1_2345_6789_ABCD;
    pon_expected[1] = 51'h7_0F0F_0F0F_0F0F;
    wait_cycles(2);
    start_lane(0, 0);
    wait_cycles(37);
    start_lane(1, 0);
    wait_frames(0, 2);

    // a new pon-id is taken at the next frame start
    wait_cycles(1000);
    pon_id[0] <= 51'h5_5555_0000_AAAA;
    wait_frames(0, 1);
    pon_expected[0] = 51'h5_5555_0000_AAAA;
    wait_cycles(300);
    check(frames[0].size() >= 3 && frames[1].size() >= 3, "layout: three frames on each port");
    for (int p = 0; p < 2; p++) begin
      bit counts_ok = 1'b1;
      bit spacing_ok = 1'b1;
      for (int f = 0; f < frames[p].size(); f++) begin
        counts_ok &= frames[p][f].entries == 0 && frames[p][f].slots == 0 && frames[p][f].full
                     && frames[p][f].superframe == longint'(f);
        if (f > 0) begin
          spacing_ok &= frames[p][f].start_cycle - frames[p][f - 1].start_cycle == FRAME_CYCLES;
        end
      end
      check(counts_ok, $sformatf("layout: port %0d frames carry an empty header and count from 0", p));
      check(spacing_ok, $sformatf("layout: port %0d sof every %0d cycles", p, FRAME_CYCLES));
      check(sdu_frames[p] == 0 && idle_frames[p] > 30000,
            $sformatf("layout: port %0d region filled with idle frames only (%0d)", p, idle_frames[p]));
    end
    for (int f = 0; f < frames[0].size(); f++) begin
      int last = frames[0][f].xgem_length.size() - 1;
      if (f < 2) begin
        check(frames[0][f].xgem_offset[0] == 4 && frames[0][f].xgem_offset[last] + frames[0][f].xgem_length[last] == XGTC_BYTES
              && frames[0][f].xgem_length[last] == 12,
              $sformatf("layout: frame %0d region from offset 4 to the end, closed by a 12-byte idle frame", f));
      end
    end
    check_category(CHECK_PSYNC);
    check_category(CHECK_SUPERFRAME_COUNTER_STRUCTURE);
    check_category(CHECK_PON_ID_STRUCTURE);
    check_category(CHECK_SOF_WITH_THE_FIRST_PSYNC_BYTE);
    check_category(CHECK_PARITY_POSITIONS_ZERO);
    check_category(CHECK_HLEND_HEC);
    check_category(CHECK_XGEM_HEADER_HEC);
    check_category(CHECK_IDLE_FRAME_FORM);
    check_category(CHECK_IDLE_PAYLOAD_ZERO);
    check_category(CHECK_XGEM_REGION_FILLED_EXACTLY);
    check_category(CHECK_STOPPED_LANE_SENDS_ZEROS);
  endtask

  task automatic run_traffic(input string name, input int mode, input int frame_count, input bit keys,
                             input bit long_sdus);
    pon_expected[0] = '0;
    pon_expected[1] = '0;
    for (int p = 0; p < 2; p++) begin
      feed_onus[p] = 16;
      if (keys) begin
        load_keys(p, 16);
      end
      feed_mode[p] = mode;
      feed_left[p] = 1_000_000;
    end
    wait_cycles(20);
    start_lane(0, 0);
    start_lane(1, 300);
    wait_frames(0, 1);
    load_window[0] = 1'b1;
    load_window[1] = 1'b1;
    wait_frames(0, frame_count);
    load_window[0] = 1'b0;
    load_window[1] = 1'b0;
    for (int p = 0; p < 2; p++) begin
      feed_mode[p] = FEED_OFF;
    end
    stop_lane(0);
    stop_lane(1);
    wait_stopped(0, 2 * FRAME_CYCLES);
    wait_stopped(1, 2 * FRAME_CYCLES);
    for (int p = 0; p < 2; p++) begin
      check(!monitor_active[p] && stops[p] == 1, $sformatf("%s: port %0d stopped at a frame end", name, p));
      finish_sdus(p, name);
      $display("- port %0d: %0d sdus, %0d sdu frames, %0d fragments, %0d idle frames, %0d idle frames under load",
               p, received[p], sdu_frames[p], fragments[p], idle_frames[p], load_idles[p]);
      if (long_sdus) begin
        check(fragments[p] > 0, $sformatf("%s: port %0d fragmented sdus at frame ends", name, p));
      end
    end
    check_category(CHECK_PAYLOAD_BYTES);
    check_category(CHECK_XGEM_HEADER_HEC);
    check_category(CHECK_XGEM_PORT_ID_AND_KEY_INDEX);
    check_category(CHECK_SDU_FRAME_LENGTH);
    check_category(CHECK_PADDING_ZERO);
    check_category(CHECK_XGEM_REGION_FILLED_EXACTLY);
    check_category(CHECK_XGTC_OFFSETS_IN_ORDER);
    check_category(CHECK_LANE_STOPS_AT_A_FRAME_END);
    report_aligner();
  endtask

  task automatic test_clear();
    run_traffic("clear", FEED_CLEAR, 2, 1'b0, 1'b1);
    for (int p = 0; p < 2; p++) begin
      check(load_idles[p] == 0, $sformatf("clear: port %0d placed no idle frame under load before the region end", p));
    end
  endtask

  task automatic test_crypt();
    run_traffic("crypt", FEED_MIXED, 2, 1'b1, 1'b1);
    for (int p = 0; p < 2; p++) begin
      check(load_idles[p] == 0, $sformatf("crypt: port %0d placed no idle frame under load before the region end", p));
    end

    // an idle port with sdus now and then, where the latency bound applies
    for (int p = 0; p < 2; p++) begin
      feed_mode[p] = FEED_SPORADIC;
      feed_period[p] = 150;
      feed_left[p] = 300;
    end
    start_lane(0, 0);
    start_lane(1, 7);
    while (feed_left[0] != 0 || feed_left[1] != 0) begin
      @(negedge clk);
    end
    wait_cycles(10000);
    report_aligner();
    for (int p = 0; p < 2; p++) begin
      check(expected[p].size() == 0 && current[p] == null,
            $sformatf("crypt: port %0d delivered the sporadic sdus", p));
    end
    check(g_lane[0].u_aligner.latency_peak != 0 && g_lane[1].u_aligner.latency_peak != 0,
          "crypt: the latency bound was checked on watched frames");
    check_category(CHECK_PAYLOAD_BYTES);
  endtask

  task automatic test_short();
    run_traffic("short", FEED_SHORT_CRYPT, 1, 1'b1, 1'b0);
    if (ROUND_UNITS == 2) begin
      check(load_idles[0] > 0, "short: with two round units idle frames are placed ahead of short encrypted sdus");
    end else begin
      check(load_idles[0] == 0 && load_idles[1] == 0, "short: with three round units no idle frame under load");
    end
  endtask

  // region end cases at codeword 626, 216 bytes from offset 135216; the
  // layout lists frame lengths, negative for idle frames
  task automatic run_end_case(input int p, input string name, input int lengths [4], input int keys [4],
                              input int layout [8], input int next_layout [4]);
    frame_log log;
    frame_log next;
    bit ok = 1'b1;
    int count = 0;
    for (int i = 0; i < 4; i++) begin
      if (lengths[i] != 0) begin
        queue_sdu(p, lengths[i], keys[i], 1);
      end
    end
    start_lane(p, LAST_CODEWORD);
    wait_frames(p, 2);
    wait_cycles(2000);
    log = frames[p][frames[p].size() - 2];
    next = frames[p][frames[p].size() - 1];
    for (int i = 0; i < 8; i++) begin
      if (layout[i] != 0) begin
        count++;
        if (i >= log.xgem_length.size()) begin
          ok = 1'b0;
        end else begin
          ok &= log.xgem_length[i] == (layout[i] < 0 ? -layout[i] : layout[i])
                && log.xgem_idle[i] == (layout[i] < 0);
        end
      end
    end
    ok &= count == log.xgem_length.size();
    for (int i = 0; i < 4; i++) begin
      if (next_layout[i] != 0) begin
        ok &= i < next.xgem_length.size() && next.xgem_length[i] == next_layout[i] && !next.xgem_idle[i];
      end
    end
    if (!ok) begin
      string text = "";
      foreach (log.xgem_length[i]) begin
        text = {text, $sformatf(" %0d%s/%0d", log.xgem_length[i], log.xgem_idle[i] ? "i" : "", log.xgem_pli[i])};
      end
      text = {text, " |"};
      for (int i = 0; i < next.xgem_length.size() && i < 4; i++) begin
        text = {text, $sformatf(" %0d%s/%0d", next.xgem_length[i], next.xgem_idle[i] ? "i" : "", next.xgem_pli[i])};
      end
      $display("- %s frames:%s", name, text);
    end
    check(ok, $sformatf("region end: %s", name));
  endtask

  task automatic test_region_end();
    // 108 + 100 leaves 8, the next sdu waits behind rule 3
    reset_lanes(1'b1);
    load_key_entry(0, 1, 1, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    run_end_case(0, "8 bytes left: idle, sdu in the next frame", '{100, 92, 50, 0}, '{0, 0, 0, 0},
                 '{108, 100, -8, 0, 0, 0, 0, 0}, '{60, 0, 0, 0});
    // 108 + 104 would leave 4: an 8-byte idle frame, then a fragment
    reset_lanes(1'b1);
    load_key_entry(0, 1, 1, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    run_end_case(0, "4 bytes left: idle, fragment, rest in the next frame", '{100, 96, 0, 0}, '{0, 1, 0, 0},
                 '{108, -8, 100, 0, 0, 0, 0, 0}, '{12, 0, 0, 0});
    // 12 left: a 12-byte fragment, the whole small sdu, or a 12-byte idle
    reset_lanes(1'b1);
    load_key_entry(0, 1, 1, 128'h2b7e151628aed2a6abf7158809cf4f3c);
    run_end_case(0, "12 bytes left, long sdu: 12-byte fragment", '{100, 88, 40, 0}, '{0, 0, 1, 0},
                 '{108, 96, 12, 0, 0, 0, 0, 0}, '{44, 0, 0, 0});
    reset_lanes(1'b1);
    frame_phase_override = 1000;
    run_end_case(0, "12 bytes left, 3-byte sdu: whole, frame phase 1000 taken as 626", '{100, 88, 3, 0}, '{0, 0, 0, 0},
                 '{108, 96, 12, 0, 0, 0, 0, 0}, '{0, 0, 0, 0});
    reset_lanes(1'b1);
    run_end_case(0, "12 bytes left, no sdu: 12-byte idle", '{100, 88, 0, 0}, '{0, 0, 0, 0},
                 '{108, 96, -12, 0, 0, 0, 0, 0}, '{0, 0, 0, 0});
    // 16 left
    reset_lanes(1'b1);
    run_end_case(0, "16 bytes left, 3-byte sdu: two idle frames", '{100, 84, 3, 0}, '{0, 0, 0, 0},
                 '{108, 92, -8, -8, 0, 0, 0, 0}, '{12, 0, 0, 0});
    reset_lanes(1'b1);
    run_end_case(0, "16 bytes left, 8-byte sdu: whole", '{100, 84, 8, 0}, '{0, 0, 0, 0},
                 '{108, 92, 16, 0, 0, 0, 0, 0}, '{0, 0, 0, 0});
    reset_lanes(1'b1);
    load_key_entry(0, 1, 2, 128'h000102030405060708090a0b0c0d0e0f);
    run_end_case(0, "16 bytes left, 20-byte sdu: 16-byte fragment", '{100, 84, 20, 0}, '{0, 0, 2, 0},
                 '{108, 92, 16, 0, 0, 0, 0, 0}, '{20, 0, 0, 0});
    finish_sdus(0, "region end");
    check_category(CHECK_PAYLOAD_BYTES);
    check_category(CHECK_SDU_FRAME_LENGTH);
  endtask

  task automatic test_start_stop();
    pon_expected[0] = '0;
    pon_expected[1] = '0;
    feed_onus[0] = 4;
    feed_onus[1] = 4;

    // partial first frame from codeword 5, stopped within it
    feed_mode[0] = FEED_CLEAR;
    feed_left[0] = 1_000_000;
    start_lane(0, 5);
    wait_cycles(3000);
    stop_lane(0);
    feed_mode[0] = FEED_OFF;
    wait_stopped(0, 2 * FRAME_CYCLES);
    check(stops[0] == 1 && frames[0].size() == 1 && !frames[0][0].full,
          "start/stop: codeword 5 start ends with its partial frame");
    check(frames[0][0].xgem_offset[0] == 5 * CODEWORD_DATA,
          "start/stop: the partial frame's xgem frames start at offset 216 k");
    check(pending[0].size() != 0, "start/stop: sdus not yet taken stay in the buffer");
    check(expected[0].size() == 0 && current[0] == null, "start/stop: every sdu begun was completed");

    // restart at codeword 0: whole frame with sof and superframe 0
    start_lane(0, 0);
    wait_frames(0, 1);
    check(frames[0][frames[0].size() - 1].full && frames[0][frames[0].size() - 1].superframe == 0,
          "start/stop: restart at codeword 0 opens with sof and superframe 0");
    wait_cycles(6000);
    stop_lane(0);
    wait_stopped(0, 2 * FRAME_CYCLES);
    check(stops[0] == 2 && pending[0].size() == 0 && expected[0].size() == 0,
          "start/stop: the waiting sdus were sent after the restart");

    // start after the freeze point: the next header is frozen at the start,
    // so that frame is sent even when the lane is stopped right away
    start_lane(1, 625);
    wait_cycles(100);
    stop_lane(1);
    wait_stopped(1, 2 * FRAME_CYCLES);
    check(stops[1] == 1 && frames[1].size() == 2 && frames[1][1].full && frames[1][1].superframe == 1,
          "start/stop: codeword 625 start runs through the frame frozen at its start");

    // a stop before the freeze point while a fragment waits for the next
    // frame: that frame is frozen and sent, then the lane stops
    queue_sdu(1, 3000, 0, 0);
    queue_sdu(1, 4000, 0, 0);
    start_lane(1, 600);
    while (!g_lane[1].sdu_open) begin
      @(negedge clk);
    end
    check(g_lane[1].u_packer.codeword < FREEZE_CODEWORD, "start/stop: the fragment is placed before the freeze point");
    stop_lane(1);
    wait_stopped(1, 2 * FRAME_CYCLES);
    check(stops[1] == 2 && frames[1].size() == 4 && expected[1].size() == 0 && current[1] == null,
          "start/stop: a stop completes the fragmented sdu in the next frame, then stops");
    check_category(CHECK_LANE_STOPS_AT_A_FRAME_END);
    check_category(CHECK_STOPPED_LANE_SENDS_ZEROS);
    finish_sdus(0, "start/stop");
    finish_sdus(1, "start/stop");
  endtask

  // the lane cleared in the cycle of its freeze point, while the scheduler
  // places a fragment of a new sdu in that same cycle: the next frame is
  // frozen and carries the rest
  task automatic test_freeze_edge();
    int delay = 120;
    bit hit = 1'b0;
    int first_frame = 0;
    int first_stop = 0;

    pon_expected[0] = '0;
    pon_expected[1] = '0;
    for (int attempt = 0; attempt < 16 && !hit; attempt++) begin
      int placed = -1;
      int freeze_at = -1;

      reset_lanes(1'b0);
      first_frame = frames[0].size();
      first_stop = stops[0];
      start_lane(0, FREEZE_CODEWORD);
      for (int t = 0; freeze_at < 0; t++) begin
        if (t == delay) begin
          queue_sdu(0, 1000, 0, 0);
        end
        if (g_lane[0].u_scheduler.d_sdu && !g_lane[0].u_scheduler.e_rest) begin
          placed = t;
        end
        if (g_lane[0].u_packer.freeze_point) begin
          freeze_at = t;
          hit = placed == t && g_lane[0].u_scheduler.e_fragment;
          if (hit) begin
            lane_enable[0] <= 1'b0;
          end
        end
        @(negedge clk);
      end
      delay += placed >= 0 ? freeze_at - placed : -1;
    end
    check(hit, "freeze edge: a fragment of a new sdu is placed in the cycle of the freeze point");
    wait_stopped(0, 2 * FRAME_CYCLES);
    check(stops[0] - first_stop == 1 && frames[0].size() - first_frame == 2 && frames[0][first_frame + 1].full,
          $sformatf("freeze edge: the lane runs through the frame frozen for the rest, then stops (%0d frames)",
                    frames[0].size() - first_frame));
    check_category(CHECK_LANE_STOPS_AT_A_FRAME_END);
    finish_sdus(0, "freeze edge");
  endtask

  task automatic test_map();
    logic [63:0] page [2][128];
    longint unsigned sof;
    int frame_a;
    int ignored_expected = 0;
    bit entries_ok;

    pon_expected[0] = '0;
    wait_map_open(0);
    check(cycle > 256, $sformatf("map: the pages are cleared after reset before the map opens (cycle %0d)", cycle));
    start_lane(0, 0);
    wait_frames(0, 1);

    // write five entries, commit at least 600 cycles before the sof
    for (int i = 0; i < 5; i++) begin
      page[0][i] = {$urandom, $urandom};
      write_map(0, i, page[0][i]);
    end

    // a write in the cycle after another is ignored
    map_write[0] <= 1'b1;
    map_addr[0] <= 7'd5;
    map_data[0] <= 64'h1111;
    @(negedge clk);
    map_addr[0] <= 7'd6;
    map_data[0] <= 64'h2222;
    @(negedge clk);
    map_write[0] <= 1'b0;
    @(negedge clk);
    page[0][5] = 64'h1111;
    ignored_expected++;

    // the last write and the commit in one cycle: write first
    sof = next_sof(0);
    wait_until(sof - 700);
    page[0][5] = 64'h5555_AAAA_5555_AAAA;
    map_write[0] <= 1'b1;
    map_addr[0] <= 7'd5;
    map_data[0] <= page[0][5];
    map_commit[0] <= 1'b1;
    map_count[0] <= 8'd6;
    @(negedge clk);
    map_write[0] <= 1'b0;
    map_commit[0] <= 1'b0;
    @(negedge clk);
    check(!map_open[0], "map: a commit closes the page");

    // writes and commits while closed are ignored, two in one cycle count twice
    write_map(0, 9, 64'hDEAD);
    commit_map(0, 3);
    map_write[0] <= 1'b1;
    map_commit[0] <= 1'b1;
    @(negedge clk);
    map_write[0] <= 1'b0;
    map_commit[0] <= 1'b0;
    ignored_expected += 4;
    wait_frames(0, 1);
    wait_header();
    frame_a = frames[0].size() - 1;
    entries_ok = frames[0][frame_a].entries == 6;
    for (int i = 0; i < 6 && i < frames[0][frame_a].map.size(); i++) begin
      entries_ok &= frames[0][frame_a].map[i] == page[0][i];
    end
    check(entries_ok, $sformatf("map: a commit 700 cycles ahead is sent in that frame, with the write beside it (%0d entries)",
                                frames[0][frame_a].entries));
    check(map_open[0], "map: the other page opened at the freeze");

    // the next frame carries no map; page 1 opens with its cleared contents
    wait_frames(0, 1);
    wait_header();
    check(frames[0][frames[0].size() - 1].entries == 0, "map: a frame without a new commit has no map");

    // commit fewer than 400 cycles ahead: sent in the following frame, with
    // the old contents beyond the written entries, and writes during the header
    page[1][0] = 64'hA5A5_0000_0000_0001;
    write_map(0, 0, page[1][0]);
    sof = next_sof(0);
    wait_until(sof - 300);
    commit_map(0, 200);
    wait_frames(0, 1);
    wait_header();
    check(frames[0][frames[0].size() - 1].entries == 0, "map: a commit 300 cycles ahead misses that frame");
    for (int i = 0; i < 128; i++) begin
      page[0][i] = {$urandom, $urandom};
    end
    wait_map_open(0);
    for (int i = 0; i < 128; i++) begin
      write_map(0, i, page[0][i]);
    end
    wait_frames(0, 1);
    wait_header();
    entries_ok = frames[0][frames[0].size() - 1].entries == 128;
    entries_ok &= frames[0][frames[0].size() - 1].map[0] == page[1][0];
    for (int i = 1; i < 128 && i < frames[0][frames[0].size() - 1].map.size(); i++) begin
      entries_ok &= frames[0][frames[0].size() - 1].map[i] == 64'd0;
    end
    check(entries_ok, "map: count above 128 is taken as 128, unwritten entries are the cleared ones");

    // writes every second cycle while the header reads the active page
    sof = next_sof(0);
    wait_until(sof - 600);
    commit_map(0, 128);
    wait_until(sof + 10);
    wait_map_open(0);
    for (int i = 0; i < 128; i++) begin
      page[1][i] = {$urandom, $urandom};
      write_map(0, i, page[1][i]);
    end
    wait_frames(0, 1);
    entries_ok = 1'b1;
    for (int i = 0; i < 128; i++) begin
      entries_ok &= frames[0][frames[0].size() - 2].map[i] == page[0][i];
    end
    check(entries_ok && frames[0][frames[0].size() - 2].entries == 128,
          "map: 128 entries sent intact while the other page is written");
    check(ignored_pulses[0] == ignored_expected,
          $sformatf("map: map_ignored pulses %0d, expected %0d", ignored_pulses[0], ignored_expected));
    check_category(CHECK_HLEND_HEC);
  endtask

  task automatic test_ploam();
    logic [383:0] message [4];
    longint unsigned sof;
    int frame;
    logic [1:0] release_before;

    pon_expected[1] = '0;
    for (int i = 0; i < 4; i++) begin
      message[i] = {12{$urandom}};
    end
    start_lane(1, 0);
    wait_frames(1, 1);

    // one slot, committed 1,100 cycles ahead
    sof = next_sof(1);
    wait_until(sof - 1100);
    commit_ploam(1, 0, message[0]);
    wait_frames(1, 1);
    wait_header();
    frame = frames[1].size() - 1;
    check(frames[1][frame].slots == 1 && frames[1][frame].ploam[0] == message[0],
          "ploam: a slot committed 1,100 cycles ahead is sent in that frame");
    wait_cycles(500);
    check(!slot_owned(1, 0), "ploam: the slot is released after its message left");

    // both slots in one frame, slot 0 first
    commit_ploam(1, 1, message[1]);
    commit_ploam(1, 0, message[2]);
    wait_frames(1, 1);
    wait_header();
    frame = frames[1].size() - 1;
    check(frames[1][frame].slots == 2 && frames[1][frame].ploam[0] == message[2]
          && frames[1][frame].ploam[1] == message[1], "ploam: both slots in one frame, slot 0 first");
    wait_cycles(500);

    // committed 250 cycles ahead: the following frame
    sof = next_sof(1);
    wait_until(sof - 250);
    commit_ploam(1, 0, message[3]);
    wait_frames(1, 1);
    wait_header();
    check(frames[1][frames[1].size() - 1].slots == 0, "ploam: a slot committed 250 cycles ahead misses that frame");
    wait_frames(1, 1);
    wait_header();
    check(frames[1][frames[1].size() - 1].slots == 1 && frames[1][frames[1].size() - 1].ploam[0] == message[3],
          "ploam: and is sent in the frame after");
    wait_cycles(500);

    // an lclk reset while the message is on the lane: sent again whole; both
    // release toggles are 1 here, so a reset that cleared them would show
    commit_ploam(1, 1, message[0]);
    wait_frames(1, 1);
    wait_cycles(30);
    release_before = ploam_release_toggle[1];
    check(slot_owned(1, 1) && release_before == 2'b11, "ploam: the slot is still owned while its message is on the lane");
    lclk_reset(1);
    check(ploam_release_toggle[1] == release_before && slot_owned(1, 1) && !slot_owned(1, 0),
          "ploam: an lclk reset alone keeps the release toggles");
    start_lane(1, 0);
    wait_frames(1, 1);
    wait_header();
    frame = frames[1].size() - 1;
    check(frames[1][frame].slots == 1 && frames[1][frame].ploam[0] == message[0],
          "ploam: the cut message is sent again whole after the restart");
    wait_cycles(500);
    check(!slot_owned(1, 1), "ploam: and released once");

    // a joint reset clears the release toggles
    commit_ploam(1, 0, message[1]);
    reset_lanes(1'b1);
    ploam_commit_toggle[1] <= 2'b00;
    wait_cycles(4);
    check(ploam_release_toggle[1] == 2'b00, "ploam: the joint reset clears the release toggles");
  endtask

  task automatic test_keys();
    int expected_drops = 0;
    int expected_key3 = 0;
    pon_expected[0] = '0;
    load_key_entry(0, 3, 1, 128'h000102030405060708090a0b0c0d0e0f);
    start_lane(0, 0);
    wait_cycles(200);
    for (int i = 0; i < 60; i++) begin
      int choice = i % 6;
      case (choice)
        0: queue_sdu(0, $urandom_range(1, 300), 1, 3);
        1: queue_sdu(0, $urandom_range(1, 300), 3, 3);
        2: queue_sdu(0, $urandom_range(1, 300), 2, 3);
        3: queue_sdu(0, $urandom_range(1, 300), 0, 5);
        4: queue_sdu(0, $urandom_range(1, 300), 1, 9);
        default: queue_sdu(0, $urandom_range(1, 300), 2, 9);
      endcase
      if (pending[0][$].drop) begin
        expected_drops++;
        expected_key3 += int'(pending[0][$].key == 3);
      end
      if (i == 30) begin
        while (pending[0].size() != 0) begin
          @(negedge clk);
        end
        // loads while the lane reads keys
        load_key_entry(0, 9, 1, 128'h3243f6a8885a308d313198a2e0370734);
        load_key_entry(0, 9, 2, 128'hfedcba98765432100123456789abcdef);
        load_key_entry(0, 3, 2, 128'h0f0e0d0c0b0a09080706050403020100);
      end
    end
    while (pending[0].size() != 0) begin
      @(negedge clk);
    end
    wait_cycles(20000);
    check(expected_drops == 25 && expected_key3 == 10,
          $sformatf("keys: %0d drops planned, %0d of them with key index 3", expected_drops, expected_key3));
    check(dropped[0] == expected_drops, $sformatf("keys: %0d sdus dropped, %0d expected", dropped[0], expected_drops));
    check(drop_pulses[0] == expected_drops - expected_key3,
          $sformatf("keys: %0d nokey_drop pulses, %0d expected", drop_pulses[0], expected_drops - expected_key3));
    check(key3_pulses[0] == expected_key3,
          $sformatf("keys: %0d key3_drop pulses, %0d expected", key3_pulses[0], expected_key3));
    check(double_pulses[0] == 0 && drop_pulses[1] + key3_pulses[1] == 0,
          $sformatf("keys: %0d cycles with both pulses, %0d pulses on the idle port", double_pulses[0],
                    drop_pulses[1] + key3_pulses[1]));
    finish_sdus(0, "keys");
    check_category(CHECK_DROP_DECISION);
    check_category(CHECK_PAYLOAD_BYTES);
  endtask

  initial begin
    string test;
    build_sbox();
    check(aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
          == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, "reference aes-128 against FIPS-197 C.1");
    for (int p = 0; p < 2; p++) begin
      lane_enable[p] = 1'b0;
      frame_phase[p] = '0;
      pon_id[p] = '0;
      map_write[p] = 1'b0;
      map_addr[p] = '0;
      map_data[p] = '0;
      map_commit[p] = 1'b0;
      map_count[p] = '0;
      ploam_msg[p] = '0;
      ploam_commit_toggle[p] = '0;
      load_valid[p] = 1'b0;
      load_addr[p] = '0;
      load_key[p] = '0;
      cache_superframe[p] = '1;
      feed_mode[p] = FEED_OFF;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "layout";
    end
    reset_lanes(1'b1);
    case (test)
      "layout": test_layout();
      "clear": test_clear();
      "crypt": test_crypt();
      "short": test_short();
      "region_end": test_region_end();
      "start_stop": test_start_stop();
      "freeze_edge": test_freeze_edge();
      "map": test_map();
      "ploam": test_ploam();
      "keys": test_keys();
      default: check(1'b0, $sformatf("unknown test %s", test));
    endcase
    check_category(CHECK_SOF_WITH_THE_FIRST_PSYNC_BYTE);
    check_category(CHECK_OUTPUTS_KNOWN);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
