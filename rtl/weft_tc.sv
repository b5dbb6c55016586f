module weft_tc
  import weft_pkg::*;
#(
  parameter int ROUND_UNITS = 2
) (
  input  logic        lclk,
  input  logic        fclk,
  input  logic        pclk,
  input  logic        sclk,
  input  logic        lrst_n,
  input  logic        frst_n,
  input  logic        prst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tdest,
  input  logic [24:0] s_axis_tuser,

  output logic [7:0]  tx0_data,
  output logic        tx0_valid,
  output logic        tx0_sof,
  output logic [7:0]  tx1_data,
  output logic        tx1_valid,
  output logic        tx1_sof,

  input  logic        bwm_valid,
  input  logic        bwm_port,
  input  logic [6:0]  bwm_addr,
  input  logic [63:0] bwm_data,
  input  logic        bwm_commit,
  input  logic [7:0]  bwm_count,
  output logic [1:0]  bwm_open,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_capture_lclk,
  input  logic        test_capture_fclk,
  input  logic        test_capture_double,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks
  logic lclk_core;
  logic fclk_core;
  logic pclk_core;

  clock_controller u_lclk_ctrl (
    .func_clk       (lclk),
    .sclk           (sclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_sel    (test_capture_lclk),
    .capture_double (test_capture_double),
    .clk_out        (lclk_core)
  );

  clock_controller u_fclk_ctrl (
    .func_clk       (fclk),
    .sclk           (sclk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_sel    (test_capture_fclk),
    .capture_double (test_capture_double),
    .clk_out        (fclk_core)
  );

  clock_test_mux u_pclk_mux (
    .pclk      (pclk),
    .sclk      (sclk),
    .test_mode (test_mode),
    .pclk_out  (pclk_core)
  );

  // resets
  logic lclk_rst_n;
  logic fclk_rst_n;
  logic pclk_rst_n;

  sync_reset u_lrst_sync (
    .clk       (lclk_core),
    .rst_n_in  (lrst_n),
    .rst_n_out (lclk_rst_n)
  );

  sync_reset u_frst_sync (
    .clk       (fclk_core),
    .rst_n_in  (frst_n),
    .rst_n_out (fclk_rst_n)
  );

  sync_reset u_prst_sync (
    .clk       (pclk_core),
    .rst_n_in  (prst_n),
    .rst_n_out (pclk_rst_n)
  );

  // joint reset of the PLOAM toggles, decided in the PCLK domain alone
  logic [5:0] lclk_settle;
  logic       lclk_quiet;
  logic       lclk_settled;
  logic       lclk_quiet_seen;
  logic       lclk_in_reset;
  logic       joint_clear;
  logic       joint_clear_seen;
  logic       joint_rst_n;

  // the LCLK reset stays visible as status for 16 cycles after it ends, so
  // that the PCLK domain sees even the shortest one; the lanes wait 64
  // cycles, until a joint decision taken on that reset has reached them
  always_ff @(posedge lclk_core) begin
    if (!lclk_rst_n) begin
      lclk_settle <= '0;
      lclk_quiet <= 1'b0;
      lclk_settled <= 1'b0;
    end else if (!lclk_settled) begin
      lclk_settle <= lclk_settle + 6'd1;
      if (lclk_settle == 6'd15) begin
        lclk_quiet <= 1'b1;
      end
      if (lclk_settle == 6'd63) begin
        lclk_settled <= 1'b1;
      end
    end
  end

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_lclk_quiet (
    .clk (pclk_core),
    .d   (lclk_quiet),
    .q   (lclk_quiet_seen)
  );

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_joint_clear (
    .clk (lclk_core),
    .d   (joint_clear),
    .q   (joint_clear_seen)
  );

  assign lclk_in_reset = !lclk_quiet_seen;
  assign joint_rst_n = !joint_clear_seen;

  // ingress
  logic [12:0]      max_sdu;
  logic [1:0]       length_drop;
  logic [1:0]       desc_valid;
  logic [1:0][12:0] desc_len;
  logic [1:0][15:0] desc_port_id;
  logic [1:0][6:0]  desc_onu;
  logic [1:0][1:0]  desc_key;
  logic [1:0]       desc_take;
  logic [1:0]       desc_drop;
  logic [1:0]       byte_valid;
  logic [1:0][7:0]  byte_data;
  logic [1:0]       byte_pop;

  ingress_buffer u_ingress (
    .fclk            (fclk_core),
    .frst_n          (fclk_rst_n),
    .lclk            (lclk_core),
    .lrst_n          (lclk_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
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
    .fclk_side_ready (),
    .lclk_side_ready ()
  );

  // register units
  logic [127:0]           key_staging;
  logic [1:0][1:0][383:0] ploam_msg;
  logic [1:0][1:0]        ploam_commit_toggle;
  logic [1:0][1:0]        ploam_release_toggle;

  logic                   lclk_request;
  logic [9:0]             lclk_request_address;
  logic                   lclk_request_write;
  logic [31:0]            lclk_request_data;
  logic [3:0]             lclk_request_strobe;
  logic                   lclk_acknowledge;
  logic                   lclk_acknowledge_error;
  logic [31:0]            lclk_acknowledge_data;
  logic                   lclk_ready;
  logic                   lclk_transfer_reset;
  logic                   fclk_request;
  logic [9:0]             fclk_request_address;
  logic                   fclk_request_write;
  logic [12:0]            fclk_request_data;
  logic [1:0]             fclk_request_strobe;
  logic                   fclk_acknowledge;
  logic                   fclk_acknowledge_error;
  logic [31:0]            fclk_acknowledge_data;
  logic                   fclk_ready;
  logic                   fclk_transfer_reset;
  logic                   transfer_open;

  logic [1:0]             lane_enable;
  logic [1:0][9:0]        frame_phase;
  logic [1:0][50:0]       pon_id;
  logic [1:0]             sdu_sent;
  logic [1:0]             nokey_drop;
  logic [1:0]             key3_drop;
  logic [1:0]             map_ignored;
  logic [1:0]             load_valid;
  logic [7:0]             load_addr;
  logic [127:0]           load_key;
  logic [1:0]             load_done;

  apb_regs #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_apb (
    .clk                    (pclk_core),
    .rst_n                  (pclk_rst_n),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_pstrb              (apb_pstrb),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .lclk_in_reset          (lclk_in_reset),
    .transfer_open          (transfer_open),
    .joint_clear            (joint_clear),
    .key_staging            (key_staging),
    .ploam_msg              (ploam_msg),
    .ploam_commit_toggle    (ploam_commit_toggle),
    .ploam_release_toggle   (ploam_release_toggle),
    .lclk_request           (lclk_request),
    .lclk_request_address   (lclk_request_address),
    .lclk_request_write     (lclk_request_write),
    .lclk_request_data      (lclk_request_data),
    .lclk_request_strobe    (lclk_request_strobe),
    .lclk_acknowledge       (lclk_acknowledge),
    .lclk_acknowledge_error (lclk_acknowledge_error),
    .lclk_acknowledge_data  (lclk_acknowledge_data),
    .lclk_ready             (lclk_ready),
    .lclk_transfer_reset    (lclk_transfer_reset),
    .fclk_request           (fclk_request),
    .fclk_request_address   (fclk_request_address),
    .fclk_request_write     (fclk_request_write),
    .fclk_request_data      (fclk_request_data),
    .fclk_request_strobe    (fclk_request_strobe),
    .fclk_acknowledge       (fclk_acknowledge),
    .fclk_acknowledge_error (fclk_acknowledge_error),
    .fclk_acknowledge_data  (fclk_acknowledge_data),
    .fclk_ready             (fclk_ready),
    .fclk_transfer_reset    (fclk_transfer_reset)
  );

  lclk_regs u_lregs (
    .clk               (lclk_core),
    .rst_n             (lclk_rst_n),
    .scan_en           (scan_en),
    .request           (lclk_request),
    .request_address   (lclk_request_address),
    .request_write     (lclk_request_write),
    .request_data      (lclk_request_data),
    .request_strobe    (lclk_request_strobe),
    .acknowledge       (lclk_acknowledge),
    .acknowledge_error (lclk_acknowledge_error),
    .acknowledge_data  (lclk_acknowledge_data),
    .ready             (lclk_ready),
    .transfer_open     (transfer_open),
    .transfer_reset    (lclk_transfer_reset),
    .lane_enable       (lane_enable),
    .frame_phase       (frame_phase),
    .pon_id            (pon_id),
    .sdu_sent          (sdu_sent),
    .nokey_drop        (nokey_drop),
    .key3_drop         (key3_drop),
    .map_ignored       (map_ignored),
    .key_staging       (key_staging),
    .load_valid        (load_valid),
    .load_addr         (load_addr),
    .load_key          (load_key),
    .load_done         (load_done)
  );

  fclk_regs u_fregs (
    .clk               (fclk_core),
    .rst_n             (fclk_rst_n),
    .scan_en           (scan_en),
    .request           (fclk_request),
    .request_address   (fclk_request_address),
    .request_write     (fclk_request_write),
    .request_data      (fclk_request_data),
    .request_strobe    (fclk_request_strobe),
    .acknowledge       (fclk_acknowledge),
    .acknowledge_error (fclk_acknowledge_error),
    .acknowledge_data  (fclk_acknowledge_data),
    .ready             (fclk_ready),
    .transfer_open     (transfer_open),
    .transfer_reset    (fclk_transfer_reset),
    .max_sdu           (max_sdu),
    .length_drop       (length_drop)
  );

  // bandwidth map pins
  logic        bwm_valid_q;
  logic        bwm_port_q;
  logic [6:0]  bwm_addr_q;
  logic [63:0] bwm_data_q;
  logic        bwm_commit_q;
  logic [7:0]  bwm_count_q;
  logic [1:0]  map_open;

  always_ff @(posedge lclk_core) begin
    bwm_valid_q <= bwm_valid;
    bwm_port_q <= bwm_port;
    bwm_addr_q <= bwm_addr;
    bwm_data_q <= bwm_data;
    bwm_commit_q <= bwm_commit;
    bwm_count_q <= bwm_count;
  end

  always_ff @(posedge lclk_core) begin
    if (!lclk_rst_n) begin
      bwm_open <= 2'b00;
    end else begin
      bwm_open <= map_open;
    end
  end

  // keystream engine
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
    .clk       (lclk_core),
    .rst_n     (lclk_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .slot_soon (slot_soon),
    .req_valid (req_valid),
    .req_block (req_block),
    .req_key   (req_key),
    .req_tag   (req_tag),
    .ks_valid  (ks_valid),
    .ks_block  (ks_block),
    .ks_tag    (ks_tag)
  );

  // lanes
  logic [1:0]        key_rd_en;
  logic [1:0][7:0]   key_rd_addr;
  logic [127:0]      key_rd_data [2];
  logic [255:0]      key_loaded [2];

  logic [1:0]        front_run;
  logic [1:0]        front_start;
  logic [1:0][17:0]  front_start_offset;
  logic [1:0][12:0]  front_start_lead;
  logic [1:0]        front_advance;
  logic [1:0][6:0]   front_gap;
  logic [1:0][7:0]   front_codeword_left;
  logic [1:0][5:0]   front_cross;
  logic [1:0]        front_wrap;
  logic [1:0][50:0]  front_sfc;
  logic [1:0]        front_last;
  logic [1:0]        next_ready;
  logic [1:0][10:0]  next_start;
  logic [1:0]        sdu_open;
  logic [1:0]        record_valid;
  lane_record_t      record [2];
  logic [1:0]        record_pop;

  logic [1:0]        lane_valid;
  logic [1:0]        lane_sof;
  logic [1:0][7:0]   lane_data;
  logic [1:0]        lane_encrypt;
  logic [1:0][3:0]   lane_key_index;
  logic [1:0]        lane_block_end;
  logic [1:0]        lane_watch;
  logic [1:0][7:0]   lane_stamp;

  logic [1:0]        map_write;
  logic [1:0]        map_commit;
  logic [1:0]        lane_run;

  // a write or commit goes to the port it names
  assign map_write = {bwm_valid_q && bwm_port_q, bwm_valid_q && !bwm_port_q};
  assign map_commit = {bwm_commit_q && bwm_port_q, bwm_commit_q && !bwm_port_q};
  assign lane_run = lane_enable & {2{lclk_settled}};

  // port 0
  key_store u_key0 (
    .clk        (lclk_core),
    .rst_n      (lclk_rst_n),
    .scan_en    (scan_en),
    .load_valid (load_valid[0]),
    .load_addr  (load_addr),
    .load_key   (load_key),
    .load_done  (load_done[0]),
    .rd_en      (key_rd_en[0]),
    .rd_addr    (key_rd_addr[0]),
    .rd_data    (key_rd_data[0]),
    .loaded     (key_loaded[0])
  );

  placement_scheduler #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_sched0 (
    .clk                 (lclk_core),
    .rst_n               (lclk_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .lane_enable         (lane_run[0]),
    .desc_valid          (desc_valid[0]),
    .desc_len            (desc_len[0]),
    .desc_port_id        (desc_port_id[0]),
    .desc_onu            (desc_onu[0]),
    .desc_key            (desc_key[0]),
    .desc_take           (desc_take[0]),
    .desc_drop           (desc_drop[0]),
    .nokey_drop          (nokey_drop[0]),
    .key3_drop           (key3_drop[0]),
    .key_rd_en           (key_rd_en[0]),
    .key_rd_addr         (key_rd_addr[0]),
    .key_rd_data         (key_rd_data[0]),
    .key_loaded          (key_loaded[0]),
    .slot_soon           (slot_soon[0]),
    .req_valid           (req_valid[0]),
    .req_block           (req_block[0]),
    .req_key             (req_key[0]),
    .req_tag             (req_tag[0]),
    .front_run           (front_run[0]),
    .front_start         (front_start[0]),
    .front_start_offset  (front_start_offset[0]),
    .front_start_lead    (front_start_lead[0]),
    .front_advance       (front_advance[0]),
    .front_gap           (front_gap[0]),
    .front_codeword_left (front_codeword_left[0]),
    .front_cross         (front_cross[0]),
    .front_wrap          (front_wrap[0]),
    .front_sfc           (front_sfc[0]),
    .front_last          (front_last[0]),
    .next_ready          (next_ready[0]),
    .next_start          (next_start[0]),
    .sdu_open            (sdu_open[0]),
    .record_valid        (record_valid[0]),
    .record              (record[0]),
    .record_pop          (record_pop[0])
  );

  frame_packer u_packer0 (
    .clk                  (lclk_core),
    .rst_n                (lclk_rst_n),
    .joint_rst_n          (joint_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .lane_enable          (lane_run[0]),
    .frame_phase          (frame_phase[0]),
    .pon_id               (pon_id[0]),
    .map_write            (map_write[0]),
    .map_addr             (bwm_addr_q),
    .map_data             (bwm_data_q),
    .map_commit           (map_commit[0]),
    .map_count            (bwm_count_q),
    .map_open             (map_open[0]),
    .map_ignored          (map_ignored[0]),
    .ploam_msg            (ploam_msg[0]),
    .ploam_commit_toggle  (ploam_commit_toggle[0]),
    .ploam_release_toggle (ploam_release_toggle[0]),
    .sdu_sent             (sdu_sent[0]),
    .byte_valid           (byte_valid[0]),
    .byte_data            (byte_data[0]),
    .byte_pop             (byte_pop[0]),
    .record_valid         (record_valid[0]),
    .record               (record[0]),
    .record_pop           (record_pop[0]),
    .sdu_open             (sdu_open[0]),
    .front_run            (front_run[0]),
    .front_start          (front_start[0]),
    .front_start_offset   (front_start_offset[0]),
    .front_start_lead     (front_start_lead[0]),
    .front_advance        (front_advance[0]),
    .front_gap            (front_gap[0]),
    .front_codeword_left  (front_codeword_left[0]),
    .front_cross          (front_cross[0]),
    .front_wrap           (front_wrap[0]),
    .front_sfc            (front_sfc[0]),
    .front_last           (front_last[0]),
    .next_ready           (next_ready[0]),
    .next_start           (next_start[0]),
    .lane_valid           (lane_valid[0]),
    .lane_sof             (lane_sof[0]),
    .lane_data            (lane_data[0]),
    .lane_encrypt         (lane_encrypt[0]),
    .lane_key_index       (lane_key_index[0]),
    .lane_block_end       (lane_block_end[0]),
    .lane_watch           (lane_watch[0]),
    .lane_stamp           (lane_stamp[0])
  );

  keystream_aligner u_aligner0 (
    .clk            (lclk_core),
    .rst_n          (lclk_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_valid     (lane_valid[0]),
    .lane_sof       (lane_sof[0]),
    .lane_data      (lane_data[0]),
    .lane_encrypt   (lane_encrypt[0]),
    .lane_key_index (lane_key_index[0]),
    .lane_block_end (lane_block_end[0]),
    .lane_watch     (lane_watch[0]),
    .lane_stamp     (lane_stamp[0]),
    .ks_valid       (ks_valid[0]),
    .ks_block       (ks_block[0]),
    .ks_tag         (ks_tag[0]),
    .tx_data        (tx0_data),
    .tx_valid       (tx0_valid),
    .tx_sof         (tx0_sof)
  );

  // port 1
  key_store u_key1 (
    .clk        (lclk_core),
    .rst_n      (lclk_rst_n),
    .scan_en    (scan_en),
    .load_valid (load_valid[1]),
    .load_addr  (load_addr),
    .load_key   (load_key),
    .load_done  (load_done[1]),
    .rd_en      (key_rd_en[1]),
    .rd_addr    (key_rd_addr[1]),
    .rd_data    (key_rd_data[1]),
    .loaded     (key_loaded[1])
  );

  placement_scheduler #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_sched1 (
    .clk                 (lclk_core),
    .rst_n               (lclk_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .lane_enable         (lane_run[1]),
    .desc_valid          (desc_valid[1]),
    .desc_len            (desc_len[1]),
    .desc_port_id        (desc_port_id[1]),
    .desc_onu            (desc_onu[1]),
    .desc_key            (desc_key[1]),
    .desc_take           (desc_take[1]),
    .desc_drop           (desc_drop[1]),
    .nokey_drop          (nokey_drop[1]),
    .key3_drop           (key3_drop[1]),
    .key_rd_en           (key_rd_en[1]),
    .key_rd_addr         (key_rd_addr[1]),
    .key_rd_data         (key_rd_data[1]),
    .key_loaded          (key_loaded[1]),
    .slot_soon           (slot_soon[1]),
    .req_valid           (req_valid[1]),
    .req_block           (req_block[1]),
    .req_key             (req_key[1]),
    .req_tag             (req_tag[1]),
    .front_run           (front_run[1]),
    .front_start         (front_start[1]),
    .front_start_offset  (front_start_offset[1]),
    .front_start_lead    (front_start_lead[1]),
    .front_advance       (front_advance[1]),
    .front_gap           (front_gap[1]),
    .front_codeword_left (front_codeword_left[1]),
    .front_cross         (front_cross[1]),
    .front_wrap          (front_wrap[1]),
    .front_sfc           (front_sfc[1]),
    .front_last          (front_last[1]),
    .next_ready          (next_ready[1]),
    .next_start          (next_start[1]),
    .sdu_open            (sdu_open[1]),
    .record_valid        (record_valid[1]),
    .record              (record[1]),
    .record_pop          (record_pop[1])
  );

  frame_packer u_packer1 (
    .clk                  (lclk_core),
    .rst_n                (lclk_rst_n),
    .joint_rst_n          (joint_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .lane_enable          (lane_run[1]),
    .frame_phase          (frame_phase[1]),
    .pon_id               (pon_id[1]),
    .map_write            (map_write[1]),
    .map_addr             (bwm_addr_q),
    .map_data             (bwm_data_q),
    .map_commit           (map_commit[1]),
    .map_count            (bwm_count_q),
    .map_open             (map_open[1]),
    .map_ignored          (map_ignored[1]),
    .ploam_msg            (ploam_msg[1]),
    .ploam_commit_toggle  (ploam_commit_toggle[1]),
    .ploam_release_toggle (ploam_release_toggle[1]),
    .sdu_sent             (sdu_sent[1]),
    .byte_valid           (byte_valid[1]),
    .byte_data            (byte_data[1]),
    .byte_pop             (byte_pop[1]),
    .record_valid         (record_valid[1]),
    .record               (record[1]),
    .record_pop           (record_pop[1]),
    .sdu_open             (sdu_open[1]),
    .front_run            (front_run[1]),
    .front_start          (front_start[1]),
    .front_start_offset   (front_start_offset[1]),
    .front_start_lead     (front_start_lead[1]),
    .front_advance        (front_advance[1]),
    .front_gap            (front_gap[1]),
    .front_codeword_left  (front_codeword_left[1]),
    .front_cross          (front_cross[1]),
    .front_wrap           (front_wrap[1]),
    .front_sfc            (front_sfc[1]),
    .front_last           (front_last[1]),
    .next_ready           (next_ready[1]),
    .next_start           (next_start[1]),
    .lane_valid           (lane_valid[1]),
    .lane_sof             (lane_sof[1]),
    .lane_data            (lane_data[1]),
    .lane_encrypt         (lane_encrypt[1]),
    .lane_key_index       (lane_key_index[1]),
    .lane_block_end       (lane_block_end[1]),
    .lane_watch           (lane_watch[1]),
    .lane_stamp           (lane_stamp[1])
  );

  keystream_aligner u_aligner1 (
    .clk            (lclk_core),
    .rst_n          (lclk_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lane_valid     (lane_valid[1]),
    .lane_sof       (lane_sof[1]),
    .lane_data      (lane_data[1]),
    .lane_encrypt   (lane_encrypt[1]),
    .lane_key_index (lane_key_index[1]),
    .lane_block_end (lane_block_end[1]),
    .lane_watch     (lane_watch[1]),
    .lane_stamp     (lane_stamp[1]),
    .ks_valid       (ks_valid[1]),
    .ks_block       (ks_block[1]),
    .ks_tag         (ks_tag[1]),
    .tx_data        (tx1_data),
    .tx_valid       (tx1_valid),
    .tx_sof         (tx1_sof)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
