module frame_packer
  import weft_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              joint_rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // configuration
  input  logic              lane_enable,
  input  logic [9:0]        frame_phase,
  input  logic [50:0]       pon_id,

  // bandwidth map, registered at the pins
  input  logic              map_write,
  input  logic [6:0]        map_addr,
  input  logic [63:0]       map_data,
  input  logic              map_commit,
  input  logic [7:0]        map_count,
  output logic              map_open,
  output logic              map_ignored,

  // ploam slots, pclk flops
  input  logic [1:0][383:0] ploam_msg,
  input  logic [1:0]        ploam_commit_toggle,
  output logic [1:0]        ploam_release_toggle,

  output logic              sdu_sent,

  // sdu bytes
  input  logic              byte_valid,
  input  logic [7:0]        byte_data,
  output logic              byte_pop,

  // placed frames
  input  logic              record_valid,
  input  lane_record_t      record,
  output logic              record_pop,
  input  logic              sdu_open,

  // front position towards the scheduler
  output logic              front_run,
  output logic              front_start,
  output logic [17:0]       front_start_offset,
  output logic [12:0]       front_start_lead,
  output logic              front_advance,
  output logic [6:0]        front_gap,
  output logic [7:0]        front_codeword_left,
  output logic [5:0]        front_cross,
  output logic              front_wrap,
  output logic [50:0]       front_sfc,
  output logic              front_last,
  output logic              next_ready,
  output logic [10:0]       next_start,

  // lane bytes towards the aligner
  output logic              lane_valid,
  output logic              lane_sof,
  output logic [7:0]        lane_data,
  output logic              lane_encrypt,
  output logic [3:0]        lane_key_index,
  output logic              lane_block_end,
  output logic              lane_watch,
  output logic [7:0]        lane_stamp
);

  typedef enum logic [2:0] {
    LANE_OFF,
    LANE_PHASE,
    LANE_FREEZE,
    LANE_START,
    LANE_WAIT,
    LANE_RUN
  } lane_state_t;

  typedef enum logic [1:0] {
    HEADER_HLEND,
    HEADER_MAP,
    HEADER_PLOAM,
    HEADER_DONE
  } header_phase_t;

  typedef enum logic [1:0] {
    XGEM_NEED,
    XGEM_HEADER,
    XGEM_PAYLOAD,
    XGEM_PAD
  } xgem_phase_t;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_SYNC,
    SOURCE_HLEND,
    SOURCE_MAP,
    SOURCE_PLOAM,
    SOURCE_XGEM,
    SOURCE_PAYLOAD
  } source_t;

  lane_state_t state;

  // front position
  logic        in_sync;
  logic [7:0]  position;
  logic [9:0]  codeword;
  logic [17:0] offset;
  logic        offset_last;
  logic [7:0]  codeword_left;
  logic [6:0]  gap;
  logic [5:0]  wait_left;
  logic [50:0] sfc;
  logic [9:0]  start_codeword;
  logic [17:0] start_offset;

  logic data_cycle;
  logic frame_end;
  logic freeze_point;
  logic wrap;
  logic stop;

  assign data_cycle = state == LANE_RUN && !in_sync && position < 8'(CODEWORD_DATA);
  assign frame_end = state == LANE_RUN && !in_sync && codeword == 10'(LAST_CODEWORD)
                     && position == 8'(CODEWORD_CYCLES - 1);
  assign freeze_point = state == LANE_RUN && !in_sync && codeword == 10'(FREEZE_CODEWORD)
                        && position == 8'(FREEZE_POSITION);

  // next frame's header, frozen 512 cycles before its sof
  logic        next_valid;
  logic [7:0]  next_entries;
  logic [1:0]  next_slots;
  logic        next_page;
  logic [10:0] next_length;

  assign wrap = frame_end && next_valid;
  assign stop = frame_end && !next_valid;

  // start sequence and run state
  logic start_full;
  logic start_late;

  assign start_full = start_codeword == 10'd0;
  assign start_late = start_codeword >= 10'(FREEZE_CODEWORD + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LANE_OFF;
    end else begin
      case (state)
        LANE_OFF: begin
          if (lane_enable) begin
            state <= LANE_PHASE;
          end
        end
        LANE_PHASE: begin
          state <= LANE_FREEZE;
        end
        LANE_FREEZE: begin
          state <= LANE_START;
        end
        LANE_START: begin
          state <= LANE_WAIT;
        end
        LANE_WAIT: begin
          if (wait_left == 6'd1) begin
            state <= LANE_RUN;
          end
        end
        default: begin
          if (stop) begin
            state <= LANE_OFF;
          end
        end
      endcase
    end
  end

  logic start_offset_load;
  logic start_offset_clk;

  assign start_offset_load = state == LANE_PHASE;

  clock_gate u_start_offset_gate (
    .clk         (clk),
    .enable      (start_offset_load),
    .test_enable (scan_en),
    .gated_clk   (start_offset_clk)
  );

  always_ff @(posedge start_offset_clk) begin
    start_offset <= (18'(start_codeword) << 7) + (18'(start_codeword) << 6)
                    + (18'(start_codeword) << 4) + (18'(start_codeword) << 3);
  end

  always_ff @(posedge clk) begin
    if (state == LANE_OFF) begin
      start_codeword <= frame_phase > 10'(LAST_CODEWORD) ? 10'(LAST_CODEWORD) : frame_phase;
    end
  end

  // position counters
  always_ff @(posedge clk) begin
    if (state == LANE_START) begin
      in_sync <= start_full;
      position <= 8'd0;
      codeword <= start_codeword;
      offset <= start_full ? 18'd0 : start_offset;
      offset_last <= start_codeword == 10'(LAST_CODEWORD);
      codeword_left <= 8'(CODEWORD_DATA);
      gap <= 7'(START_WAIT) + (start_full ? 7'(SYNC_BYTES) : 7'd0);
      wait_left <= 6'(START_WAIT);
    end else begin
      if (state == LANE_WAIT) begin
        wait_left <= wait_left - 6'd1;
      end
      if (state == LANE_RUN) begin
        if (in_sync) begin
          position <= position + 8'd1;
          if (position == 8'(SYNC_BYTES - 1)) begin
            in_sync <= 1'b0;
            position <= 8'd0;
            codeword <= 10'd0;
          end
        end else if (position == 8'(CODEWORD_CYCLES - 1)) begin
          position <= 8'd0;
          codeword <= codeword + 10'd1;
          if (wrap) begin
            in_sync <= 1'b1;
          end
        end else begin
          position <= position + 8'd1;
        end
      end
      if (data_cycle) begin
        offset <= offset + 18'd1;
        if (codeword_left == 8'd1) begin
          codeword_left <= 8'(CODEWORD_DATA);
          offset_last <= codeword == 10'(LAST_CODEWORD - 1);
          gap <= offset_last ? 7'(CODEWORD_PARITY + SYNC_BYTES) : 7'(CODEWORD_PARITY);
        end else begin
          codeword_left <= codeword_left - 8'd1;
        end
      end else if (gap != 7'd0 && (state == LANE_WAIT || state == LANE_RUN)) begin
        gap <= gap - 7'd1;
      end
      if (wrap) begin
        offset <= 18'd0;
      end
    end
  end

  // superframe count
  logic sfc_load;
  logic sfc_clk;

  assign sfc_load = state == LANE_START || wrap;

  clock_gate u_sfc_gate (
    .clk         (clk),
    .enable      (sfc_load),
    .test_enable (scan_en),
    .gated_clk   (sfc_clk)
  );

  always_ff @(posedge sfc_clk) begin
    if (state == LANE_START) begin
      sfc <= '0;
    end else begin
      sfc <= sfc + 51'd1;
    end
  end

  assign front_run = state == LANE_START || state == LANE_WAIT || state == LANE_RUN;
  assign front_start = state == LANE_START;
  assign front_start_offset = start_full ? 18'(next_length) : start_offset;
  assign front_start_lead = start_full ? 13'(next_length) : 13'd0;
  assign front_advance = data_cycle;
  assign front_gap = gap;
  assign front_codeword_left = codeword_left;
  assign front_cross = offset_last ? 6'(CODEWORD_PARITY + SYNC_BYTES) : 6'(CODEWORD_PARITY);
  assign front_wrap = wrap;
  assign front_sfc = sfc;
  assign next_ready = next_valid;
  assign next_start = next_length;

  // bandwidth map pages
  logic        clearing;
  logic [7:0]  clear_addr;
  logic        open_page;
  logic        page_open;
  logic        commit_pending;
  logic [7:0]  commit_entries;
  logic        write_before;
  logic        write_take;
  logic        commit_take;
  logic [1:0]  ignored_events;
  logic [1:0]  ignored_backlog;
  logic [2:0]  ignored_total;

  assign write_take = map_write && page_open && !write_before;
  assign commit_take = map_commit && page_open;
  assign ignored_events = 2'(map_write && !write_take) + 2'(map_commit && !commit_take);
  assign ignored_total = 3'(ignored_events) + 3'(ignored_backlog);

  // ploam ownership
  logic [1:0] commit_sync;
  logic [1:0] owned;
  logic [1:0] in_flight;
  logic [1:0] take_slots;
  logic [1:0] release_slots;

  sync_bit #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync_commit (
    .clk (clk),
    .d   (ploam_commit_toggle),
    .q   (commit_sync)
  );

  assign owned = commit_sync ^ ploam_release_toggle;
  assign take_slots = owned & ~in_flight;

  // header freeze
  logic       freeze;
  logic       enable_before;
  logic [7:0] freeze_entries;
  logic [1:0] freeze_count;

  // the scheduler may place a new sdu in the freeze cycle on the enable of
  // the cycle before, and a fragment of it needs the next frame
  assign freeze = (freeze_point && (lane_enable || enable_before || sdu_open))
                  || (state == LANE_FREEZE && (start_full || start_late));
  assign freeze_entries = commit_pending ? commit_entries : 8'd0;
  assign freeze_count = 2'(take_slots[0]) + 2'(take_slots[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (freeze) begin
      next_valid <= 1'b1;
    end else if (wrap || state == LANE_START && start_full || state == LANE_OFF) begin
      next_valid <= 1'b0;
    end
  end

  // no frame follows once a freeze point has frozen nothing, so the
  // scheduler takes no new sdu until the lane is off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
      front_last <= 1'b0;
    end else begin
      enable_before <= lane_enable;
      if (freeze_point && !freeze) begin
        front_last <= 1'b1;
      end else if (state == LANE_OFF) begin
        front_last <= 1'b0;
      end
    end
  end

  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (freeze),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_entries <= freeze_entries;
    next_slots <= take_slots;
    next_page <= open_page;
    next_length <= 11'(HLEND_BYTES) + {freeze_entries, 3'b000}
                   + (freeze_count == 2'd2 ? 11'(2 * PLOAM_BYTES)
                      : freeze_count == 2'd1 ? 11'(PLOAM_BYTES) : 11'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      page_open <= 1'b0;
      open_page <= 1'b0;
      commit_pending <= 1'b0;
      write_before <= 1'b0;
      ignored_backlog <= 2'd0;
      map_ignored <= 1'b0;
    end else begin
      write_before <= map_write;
      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'hFF) begin
          clearing <= 1'b0;
          page_open <= 1'b1;
        end
      end
      if (freeze && commit_pending) begin
        open_page <= !open_page;
        page_open <= 1'b1;
        commit_pending <= 1'b0;
      end
      if (commit_take) begin
        page_open <= 1'b0;
        commit_pending <= 1'b1;
      end

      // a write and a commit ignored together give two pulses
      map_ignored <= ignored_total != 3'd0;
      if (ignored_total > 3'd3) begin
        ignored_backlog <= 2'd3;
      end else if (ignored_total != 3'd0) begin
        ignored_backlog <= 2'(ignored_total - 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_take) begin
      commit_entries <= map_count > 8'(MAP_ENTRIES) ? 8'(MAP_ENTRIES) : map_count;
    end
  end

  assign map_open = page_open;

  // current frame's header
  header_phase_t header_phase;
  logic [7:0]  header_entries;
  logic        header_page;
  logic [1:0]  header_slots;
  logic [31:0] hlend;
  logic [12:0] hlend_hec;
  logic [5:0]  header_byte;
  logic [7:0]  entry_index;
  logic        ploam_slot;
  logic        ploam_more;
  logic        header_load;
  logic        header_step;
  logic        header_last_byte;
  logic [1:0]  next_count;
  logic [10:0] header_length;

  assign next_count = 2'(next_slots[0]) + 2'(next_slots[1]);

  hec13 #(
    .WIDTH (19)
  ) u_hlend_hec (
    .data ({3'b000, next_entries, 6'b000000, next_count}),
    .hec  (hlend_hec)
  );

  assign header_load = wrap || (state == LANE_START && start_full);
  assign header_step = data_cycle && header_phase != HEADER_DONE;

  logic header_clk;
  logic header_size_load;
  logic header_size_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_page <= next_page;
    header_slots <= next_slots;
    hlend <= {3'b000, next_entries, 6'b000000, next_count, hlend_hec};
  end

  // a header load in the start cycle takes precedence over the clear
  assign header_size_load = header_load || !rst_n || state == LANE_START;

  clock_gate u_header_size_gate (
    .clk         (clk),
    .enable      (header_size_load),
    .test_enable (scan_en),
    .gated_clk   (header_size_clk)
  );

  always_ff @(posedge header_size_clk) begin
    if (header_load) begin
      header_length <= next_length;
      header_entries <= next_entries;
    end else begin
      header_entries <= 8'd0;
      header_length <= 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == LANE_START) begin
      header_phase <= HEADER_DONE;
    end
    if (header_load) begin
      header_phase <= HEADER_HLEND;
      header_byte <= 6'd0;
      entry_index <= 8'd0;
      ploam_slot <= !next_slots[0];
      ploam_more <= next_slots == 2'b11;
    end else if (header_step) begin
      header_byte <= header_byte + 6'd1;
      case (header_phase)
        HEADER_HLEND: begin
          if (header_byte == 6'(HLEND_BYTES - 1)) begin
            header_byte <= 6'd0;
            if (header_entries != 8'd0) begin
              header_phase <= HEADER_MAP;
            end else if (header_slots != 2'b00) begin
              header_phase <= HEADER_PLOAM;
            end else begin
              header_phase <= HEADER_DONE;
            end
          end
        end
        HEADER_MAP: begin
          if (header_byte == 6'(MAP_ENTRY_BYTES - 1)) begin
            header_byte <= 6'd0;
            entry_index <= entry_index + 8'd1;
            if (entry_index + 8'd1 == header_entries) begin
              if (header_slots != 2'b00) begin
                header_phase <= HEADER_PLOAM;
              end else begin
                header_phase <= HEADER_DONE;
              end
            end
          end
        end
        default: begin
          if (header_byte == 6'(PLOAM_BYTES - 1)) begin
            header_byte <= 6'd0;
            ploam_slot <= 1'b1;
            ploam_more <= 1'b0;
            if (!ploam_more) begin
              header_phase <= HEADER_DONE;
            end
          end
        end
      endcase
    end
  end

  assign header_last_byte = header_phase == HEADER_PLOAM && header_byte == 6'(PLOAM_BYTES - 1);

  // map reads for the header, two entries ahead; writes take the memory first
  logic [63:0] map_rdata;
  logic [63:0] map_read;
  logic [63:0] map_buffer_first;
  logic [63:0] map_buffer_second;
  logic [1:0]  map_buffered;
  logic [1:0]  map_in_flight;
  logic [7:0]  fetch_index;
  logic        map_fetch;
  logic        fetch_issued;
  logic        fetch_land;
  logic        map_pop;
  logic        map_clear_write;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  assign map_clear_write = rst_n && clearing;
  assign map_fetch = rst_n && !clearing && !write_take && fetch_index != header_entries
                     && 3'(map_buffered) + 3'(map_in_flight) < 3'd2 && !header_load;
  assign map_pop = header_step && header_phase == HEADER_MAP && header_byte == 6'd0 && entry_index != 8'd0;

  assign sram_ce = map_clear_write || (rst_n && write_take) || map_fetch;
  assign sram_we = map_clear_write || (rst_n && write_take);
  assign sram_addr = map_clear_write ? clear_addr : (write_take ? {open_page, map_addr} : {header_page, fetch_index[6:0]});
  assign sram_wdata = map_clear_write ? 64'd0 : map_data;

  sram_256x64 u_map (
    .clk     (clk),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (map_rdata),
    .scan_en (scan_en)
  );

  // the word read is used only when it lands, the cycle after its fetch issued
  logic map_read_clk;

  clock_gate u_map_read_gate (
    .clk         (clk),
    .enable      (fetch_issued),
    .test_enable (scan_en),
    .gated_clk   (map_read_clk)
  );

  always_ff @(posedge map_read_clk) begin
    map_read <= map_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || header_load) begin
      fetch_issued <= 1'b0;
      fetch_land <= 1'b0;
      fetch_index <= 8'd0;
      map_buffered <= 2'd0;
      map_in_flight <= 2'd0;
    end else begin
      fetch_issued <= map_fetch;
      fetch_land <= fetch_issued;
      if (map_fetch) begin
        fetch_index <= fetch_index + 8'd1;
      end
      map_in_flight <= map_in_flight + 2'(map_fetch) - 2'(fetch_land);
      map_buffered <= map_buffered + 2'(fetch_land) - 2'(map_pop);
    end
  end

  // entry buffers
  logic land_first;
  logic land_second;
  logic buffer_first_load;
  logic buffer_first_clk;
  logic buffer_second_clk;

  assign land_first = fetch_land && map_buffered - 2'(map_pop) == 2'd0;
  assign land_second = fetch_land && map_buffered - 2'(map_pop) != 2'd0;
  assign buffer_first_load = map_pop || land_first;

  clock_gate u_buffer_first_gate (
    .clk         (clk),
    .enable      (buffer_first_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_first_clk)
  );

  clock_gate u_buffer_second_gate (
    .clk         (clk),
    .enable      (land_second),
    .test_enable (scan_en),
    .gated_clk   (buffer_second_clk)
  );

  always_ff @(posedge buffer_first_clk) begin
    if (land_first) begin
      map_buffer_first <= map_read;
    end else begin
      map_buffer_first <= map_buffer_second;
    end
  end

  always_ff @(posedge buffer_second_clk) begin
    map_buffer_second <= map_read;
  end

  // ploam release once the last byte is at the pins
  logic [1:0] release_front;
  logic [1:0] release_byte;
  logic [1:0] release_lane;
  logic [1:0] release_pin;

  assign release_front = {header_step && header_last_byte && ploam_slot,
                          header_step && header_last_byte && !ploam_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_byte <= 2'b00;
      release_lane <= 2'b00;
      release_pin <= 2'b00;
    end else begin
      release_byte <= release_front;
      release_lane <= release_byte;
      release_pin <= release_lane;
    end
  end

  assign release_slots = release_pin;

  always_ff @(posedge clk) begin
    if (!joint_rst_n) begin
      ploam_release_toggle <= 2'b00;
    end else begin
      ploam_release_toggle <= ploam_release_toggle ^ release_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'b00;
    end else begin
      in_flight <= (in_flight | (freeze ? take_slots : 2'b00)) & ~release_slots;
    end
  end

  // synchronization block structures; each hec is the xor of the hecs of
  // its two halves, one cycle apart, to keep the xor trees short
  logic [50:0] pon_frame;
  logic [12:0] sfc_hec_high;
  logic [12:0] sfc_hec_low;
  logic [12:0] pon_hec_high;
  logic [12:0] pon_hec_low;
  logic [12:0] sfc_half_high;
  logic [12:0] sfc_half_low;
  logic [12:0] pon_half_high;
  logic [12:0] pon_half_low;
  logic [50:0] sfc_held;
  logic [50:0] pon_held;
  logic [63:0] sfc_structure;
  logic [63:0] pon_structure;

  logic pon_frame_load;
  logic pon_frame_clk;

  assign pon_frame_load = state == LANE_PHASE || wrap;

  clock_gate u_pon_frame_gate (
    .clk         (clk),
    .enable      (pon_frame_load),
    .test_enable (scan_en),
    .gated_clk   (pon_frame_clk)
  );

  always_ff @(posedge pon_frame_clk) begin
    pon_frame <= pon_id;
  end

  hec13 #(
    .WIDTH (51)
  ) u_sfc_hec_high (
    .data ({sfc[50:25], 25'd0}),
    .hec  (sfc_hec_high)
  );

  hec13 #(
    .WIDTH (51)
  ) u_sfc_hec_low (
    .data ({26'd0, sfc[24:0]}),
    .hec  (sfc_hec_low)
  );

  hec13 #(
    .WIDTH (51)
  ) u_pon_hec_high (
    .data ({pon_frame[50:25], 25'd0}),
    .hec  (pon_hec_high)
  );

  hec13 #(
    .WIDTH (51)
  ) u_pon_hec_low (
    .data ({26'd0, pon_frame[24:0]}),
    .hec  (pon_hec_low)
  );

  // the structures are read from the ninth sync byte on, and both stages
  // refill from the first, so they are clocked only in the sync block
  logic structure_load;
  logic structure_clk;

  assign structure_load = state == LANE_RUN && in_sync;

  clock_gate u_structure_gate (
    .clk         (clk),
    .enable      (structure_load),
    .test_enable (scan_en),
    .gated_clk   (structure_clk)
  );

  always_ff @(posedge structure_clk) begin
    sfc_held <= sfc;
    pon_held <= pon_frame;
    sfc_half_high <= sfc_hec_high;
    sfc_half_low <= sfc_hec_low;
    pon_half_high <= pon_hec_high;
    pon_half_low <= pon_hec_low;
    sfc_structure <= {sfc_held, sfc_half_high ^ sfc_half_low};
    pon_structure <= {pon_held, pon_half_high ^ pon_half_low};
  end

  // records: the queue head, then its header with hec
  logic         stage_valid;
  lane_record_t stage_record;
  logic         ready_valid;
  lane_record_t ready_record;
  logic [50:0]  stage_field;
  logic [12:0]  stage_hec_high;
  logic [12:0]  stage_hec_low;
  logic [12:0]  ready_hec_high;
  logic [12:0]  ready_hec_low;
  logic         ready_take;
  logic         ready_free;
  logic         stage_move;
  logic         stage_free;

  assign stage_field = {stage_record.pli, stage_record.key, stage_record.port_id, 18'd0, stage_record.last};

  hec13 #(
    .WIDTH (51)
  ) u_xgem_hec_high (
    .data ({stage_field[50:25], 25'd0}),
    .hec  (stage_hec_high)
  );

  hec13 #(
    .WIDTH (51)
  ) u_xgem_hec_low (
    .data ({26'd0, stage_field[24:0]}),
    .hec  (stage_hec_low)
  );

  assign ready_free = !ready_valid || ready_take;
  assign stage_move = stage_valid && ready_free;
  assign stage_free = !stage_valid || stage_move;
  assign record_pop = front_run && !front_start && record_valid && stage_free;

  always_ff @(posedge clk) begin
    if (!rst_n || !front_run) begin
      stage_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      if (stage_free) begin
        stage_valid <= record_pop;
      end
      if (ready_free) begin
        ready_valid <= stage_move;
      end
    end
  end

  logic stage_clk;
  logic ready_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (record_pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (stage_move),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_record <= record;
  end

  always_ff @(posedge ready_clk) begin
    ready_record <= stage_record;
    ready_hec_high <= stage_hec_high;
    ready_hec_low <= stage_hec_low;
  end

  // xgem frame in progress
  xgem_phase_t xgem_phase;
  logic [2:0]  xgem_byte;
  logic [12:0] xgem_left;
  logic [12:0] xgem_pli;
  logic [1:0]  xgem_pad;
  logic [63:0] xgem_header;
  logic        xgem_encrypt;
  logic        xgem_idle;
  logic        xgem_last;
  logic        xgem_first;
  logic        xgem_watch;
  logic [7:0]  xgem_stamp;
  logic        xgem_step;
  logic [1:0]  ready_pad;

  assign xgem_step = data_cycle && header_phase == HEADER_DONE;
  assign ready_take = xgem_step && xgem_phase == XGEM_NEED && ready_valid;
  assign ready_pad = 2'd0 - ready_record.pli[1:0];

  // a frame is taken only while the lane runs, never in its start cycle
  logic xgem_clk;

  clock_gate u_xgem_gate (
    .clk         (clk),
    .enable      (ready_take),
    .test_enable (scan_en),
    .gated_clk   (xgem_clk)
  );

  always_ff @(posedge xgem_clk) begin
    xgem_pli <= ready_record.pli[12:0];
    xgem_pad <= ready_pad;
    xgem_header <= {ready_record.pli, ready_record.key, ready_record.port_id, 18'd0,
                    ready_record.last, ready_hec_high ^ ready_hec_low};
    xgem_encrypt <= !ready_record.idle && ready_record.key != 2'd0;
    xgem_idle <= ready_record.idle;
    xgem_last <= !ready_record.idle && ready_record.last;
    xgem_watch <= ready_record.watch;
    xgem_stamp <= ready_record.stamp;
  end

  always_ff @(posedge clk) begin
    if (state == LANE_START) begin
      xgem_phase <= XGEM_NEED;
    end else if (ready_take) begin
      xgem_phase <= XGEM_HEADER;
      xgem_byte <= 3'd1;
    end else if (xgem_step) begin
      case (xgem_phase)
        XGEM_HEADER: begin
          xgem_byte <= xgem_byte + 3'd1;
          if (xgem_byte == 3'd7) begin
            xgem_first <= 1'b1;
            xgem_left <= xgem_pli;
            if (xgem_pli != 13'd0) begin
              xgem_phase <= XGEM_PAYLOAD;
            end else if (xgem_pad != 2'd0) begin
              xgem_phase <= XGEM_PAD;
            end else begin
              xgem_phase <= XGEM_NEED;
            end
          end
        end
        XGEM_PAYLOAD: begin
          xgem_first <= 1'b0;
          xgem_left <= xgem_left - 13'd1;
          if (xgem_left == 13'd1) begin
            xgem_left <= 13'(xgem_pad);
            if (xgem_pad != 2'd0) begin
              xgem_phase <= XGEM_PAD;
            end else begin
              xgem_phase <= XGEM_NEED;
            end
          end
        end
        XGEM_PAD: begin
          xgem_left <= xgem_left - 13'd1;
          if (xgem_left == 13'd1) begin
            xgem_phase <= XGEM_NEED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // front decision, one byte per cycle
  source_t     decide_source;
  logic [2:0]  decide_index;
  logic        decide_payload;
  logic        payload_end;

  assign payload_end = xgem_left == 13'd1;
  assign decide_payload = xgem_step && xgem_phase == XGEM_PAYLOAD;

  always_comb begin
    decide_source = SOURCE_ZERO;
    decide_index = 3'd0;
    if (state == LANE_RUN) begin
      if (in_sync) begin
        decide_source = SOURCE_SYNC;
        decide_index = position[2:0];
      end else if (data_cycle) begin
        case (header_phase)
          HEADER_HLEND: begin
            decide_source = SOURCE_HLEND;
            decide_index = header_byte[2:0];
          end
          HEADER_MAP: begin
            decide_source = SOURCE_MAP;
            decide_index = header_byte[2:0];
          end
          HEADER_PLOAM: begin
            decide_source = SOURCE_PLOAM;
            decide_index = header_byte[2:0];
          end
          default: begin
            case (xgem_phase)
              XGEM_NEED: begin
                decide_source = SOURCE_XGEM;
                decide_index = 3'd0;
              end
              XGEM_HEADER: begin
                decide_source = SOURCE_XGEM;
                decide_index = xgem_byte;
              end
              XGEM_PAYLOAD: begin
                decide_source = xgem_idle ? SOURCE_ZERO : SOURCE_PAYLOAD;
              end
              default: begin
              end
            endcase
          end
        endcase
      end
    end
  end

  // pick stage
  logic        pick_valid;
  logic        pick_sof;
  source_t     pick_source;
  logic [2:0]  pick_byte;
  logic        pick_encrypt;
  logic [3:0]  pick_key_index;
  logic        pick_block_end;
  logic        pick_watch;
  logic [7:0]  pick_stamp;
  logic        pick_sdu_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_sof <= 1'b0;
      pick_source <= SOURCE_ZERO;
      pick_encrypt <= 1'b0;
      pick_watch <= 1'b0;
      pick_sdu_last <= 1'b0;
    end else begin
      pick_valid <= state == LANE_RUN;
      pick_sof <= state == LANE_RUN && in_sync && position == 8'd0;
      pick_source <= decide_source;
      pick_encrypt <= decide_payload && xgem_encrypt;
      pick_watch <= decide_payload && xgem_first && xgem_watch;
      pick_sdu_last <= decide_payload && payload_end && xgem_last;
    end
  end

  always_ff @(posedge clk) begin
    pick_byte <= decide_index;
    pick_key_index <= offset[3:0];
    pick_block_end <= offset[3:0] == 4'hF || payload_end;
    pick_stamp <= xgem_stamp;
  end

  // the sync block, hlend and ploam words are chosen a stage early; the map
  // entry and the xgem header change at the decision of their first byte
  logic [63:0] pick_word;
  logic [7:0]  pick_data;
  logic        word_load;
  logic        word_clk;

  // no other byte reads the word, so it is clocked only after these decisions
  assign word_load = decide_source == SOURCE_SYNC || decide_source == SOURCE_HLEND
                     || decide_source == SOURCE_PLOAM;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    case (decide_source)
      SOURCE_SYNC: begin
        case (position[4:3])
          2'd0: pick_word <= PSYNC;
          2'd1: pick_word <= sfc_structure;
          default: pick_word <= pon_structure;
        endcase
      end
      SOURCE_HLEND: pick_word <= {hlend, 32'd0};
      default: begin
        case (header_byte[5:3])
          3'd0: pick_word <= ploam_msg[ploam_slot][383:320];
          3'd1: pick_word <= ploam_msg[ploam_slot][319:256];
          3'd2: pick_word <= ploam_msg[ploam_slot][255:192];
          3'd3: pick_word <= ploam_msg[ploam_slot][191:128];
          3'd4: pick_word <= ploam_msg[ploam_slot][127:64];
          default: pick_word <= ploam_msg[ploam_slot][63:0];
        endcase
      end
    endcase
  end

  always_comb begin
    case (pick_source)
      SOURCE_SYNC, SOURCE_HLEND, SOURCE_PLOAM: pick_data = pick_word[63 - 8 * pick_byte[2:0] -: 8];
      SOURCE_MAP: pick_data = map_buffer_first[63 - 8 * pick_byte[2:0] -: 8];
      SOURCE_XGEM: pick_data = xgem_header[63 - 8 * pick_byte[2:0] -: 8];
      SOURCE_PAYLOAD: pick_data = byte_data;
      default: pick_data = 8'h00;
    endcase
  end

  assign byte_pop = pick_source == SOURCE_PAYLOAD;

  // towards the aligner
  logic lane_sdu_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_sof <= 1'b0;
      lane_encrypt <= 1'b0;
      lane_watch <= 1'b0;
      lane_sdu_last <= 1'b0;
      sdu_sent <= 1'b0;
    end else begin
      lane_valid <= pick_valid;
      lane_sof <= pick_sof;
      lane_encrypt <= pick_encrypt;
      lane_watch <= pick_watch;
      lane_sdu_last <= pick_sdu_last;
      sdu_sent <= lane_sdu_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= pick_data;
    lane_key_index <= pick_key_index;
    lane_block_end <= pick_block_end;
    lane_stamp <= pick_stamp;
  end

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

  byte_underflow: assert property (@(posedge clk) disable iff (checks_off) byte_pop |-> byte_valid)
    else $error("frame_packer: sdu byte taken while the stream has none");

  queue_empty: assert property (@(posedge clk) disable iff (checks_off)
    xgem_step && xgem_phase == XGEM_NEED |-> ready_valid)
    else $error("frame_packer: the queue of placed frames ran empty while the lane runs");

  map_underrun: assert property (@(posedge clk) disable iff (checks_off)
    pick_source == SOURCE_MAP |-> map_buffered != 2'd0)
    else $error("frame_packer: map entry not fetched in time");

  gap_matches: assert property (@(posedge clk) disable iff (checks_off)
    state == LANE_RUN |-> (gap == 7'd0) == data_cycle)
    else $error("frame_packer: gap count out of step with the frame position");

  header_matches: assert property (@(posedge clk) disable iff (checks_off)
    data_cycle |-> (header_phase != HEADER_DONE) == (offset < 18'(header_length)))
    else $error("frame_packer: header length out of step with the header bytes");
`endif

endmodule
