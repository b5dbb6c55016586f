module bridge_tb #(
  parameter int STRESS_ACCESSES = 300
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime LCLK_PERIOD = 803.75;
  localparam realtime FCLK_PERIOD = 1000.0;
  localparam realtime PCLK_PERIOD = 10000.0;
  localparam int APB_TIMEOUT = 200;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic lrst_n = 1'b0;
  logic frst_n = 1'b0;
  logic prst_n = 1'b0;

  always #(LCLK_PERIOD / 2) lclk = !lclk;
  always #(FCLK_PERIOD / 2) fclk = !fclk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  logic lclk_rst_n;
  logic fclk_rst_n;
  logic pclk_rst_n;
  logic lclk_in_reset;

  sync_reset u_lrst_sync (.clk (lclk), .rst_n_in (lrst_n), .rst_n_out (lclk_rst_n));
  sync_reset u_frst_sync (.clk (fclk), .rst_n_in (frst_n), .rst_n_out (fclk_rst_n));
  sync_reset u_prst_sync (.clk (pclk), .rst_n_in (prst_n), .rst_n_out (pclk_rst_n));

  sync_bit #(.WIDTH (1), .STAGES (2)) u_sync_lclk_reset (
    .clk (pclk),
    .d   (!lclk_rst_n),
    .q   (lclk_in_reset)
  );

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [127:0]          key_staging;
  logic [1:0][1:0][383:0] ploam_msg;
  logic [1:0][1:0]       ploam_commit_toggle;
  logic [1:0][1:0]       ploam_release_toggle = '0;

  logic        lclk_request;
  logic [9:0]  lclk_request_address;
  logic        lclk_request_write;
  logic [31:0] lclk_request_data;
  logic [3:0]  lclk_request_strobe;
  logic        lclk_acknowledge;
  logic        lclk_acknowledge_error;
  logic [31:0] lclk_acknowledge_data;
  logic        lclk_ready;
  logic        lclk_transfer_reset;
  logic        fclk_request;
  logic [9:0]  fclk_request_address;
  logic        fclk_request_write;
  logic [12:0] fclk_request_data;
  logic [1:0]  fclk_request_strobe;
  logic        fclk_acknowledge;
  logic        fclk_acknowledge_error;
  logic [31:0] fclk_acknowledge_data;
  logic        fclk_ready;
  logic        fclk_transfer_reset;
  logic        transfer_open;

  logic [1:0]       lane_enable;
  logic [1:0][9:0]  frame_phase;
  logic [1:0][50:0] pon_id;
  logic [1:0]       sdu_sent = '0;
  logic [1:0]       nokey_drop = '0;
  logic [1:0]       key3_drop = '0;
  logic [1:0]       map_ignored = '0;
  logic [1:0]       load_valid;
  logic [7:0]       load_addr;
  logic [127:0]     load_key;
  logic [1:0]       load_done = '0;
  logic [12:0]      max_sdu;
  logic [1:0]       length_drop = '0;

  apb_regs u_apb (
    .clk                    (pclk),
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
    .clk               (lclk),
    .rst_n             (lclk_rst_n),
    .scan_en           (1'b0),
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
    .clk               (fclk),
    .rst_n             (fclk_rst_n),
    .scan_en           (1'b0),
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

`include "apb_master.svh"

  // key store stand-in: a load is written after a random wait
  logic [127:0] stored_key [2][256];
  int           loads = 0;
  int           load_wait [2] = '{-1, -1};
  logic [7:0]   load_entry [2];

  always @(posedge lclk) begin
    for (int port = 0; port < 2; port++) begin
      load_done[port] <= 1'b0;
      if (load_valid[port]) begin
        load_wait[port] <= $urandom_range(0, 40);
        load_entry[port] <= load_addr;
      end else if (load_wait[port] == 0) begin
        stored_key[port][load_entry[port]] <= load_key;
        loads <= loads + 1;
        load_done[port] <= 1'b1;
        load_wait[port] <= -1;
      end else if (load_wait[port] > 0) begin
        load_wait[port] <= load_wait[port] - 1;
      end
    end
  end

  // lane stand-in: a committed slot is released after a while
  logic [1:0][1:0] commit_seen;

  sync_bit #(.WIDTH (4), .STAGES (2)) u_sync_commit (
    .clk (lclk),
    .d   (ploam_commit_toggle),
    .q   (commit_seen)
  );

  logic hold_release = 1'b0;

  always @(posedge lclk) begin
    if (!hold_release) begin
      ploam_release_toggle <= commit_seen;
    end
  end

  task automatic pulse_lane_event(input int kind, input int port, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge lclk);
      case (kind)
        0: sdu_sent[port] = 1'b1;
        1: nokey_drop[port] = 1'b1;
        2: map_ignored[port] = 1'b1;
        default: key3_drop[port] = 1'b1;
      endcase
      @(negedge lclk);
      sdu_sent = '0;
      nokey_drop = '0;
      map_ignored = '0;
      key3_drop = '0;
    end
  endtask

  task automatic hold_events(input int cycles);
    @(negedge lclk);
    sdu_sent[1] = 1'b1;
    repeat (cycles) @(negedge lclk);
    sdu_sent[1] = 1'b0;
    @(negedge fclk);
    length_drop[0] = 1'b1;
    repeat (cycles) @(negedge fclk);
    length_drop[0] = 1'b0;
  endtask

  task automatic pulse_length_drop(input int port, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge fclk);
      length_drop[port] = 1'b1;
      @(negedge fclk);
      length_drop = '0;
    end
  endtask

  // register access
  task automatic test_registers();
    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
    read_reg(12'h004, 32'h0000_0003, 1'b0, "STATUS");
    write_reg(12'h000, 32'h1, 1'b1, "ID is read-only");
    write_reg(12'h004, 32'h1, 1'b1, "STATUS is read-only");
    write_reg(12'h010, 32'h0011_2233, 1'b0, "KEY0");
    write_reg(12'h014, 32'h4455_6677, 1'b0, "KEY1");
    write_reg(12'h018, 32'h8899_aabb, 1'b0, "KEY2");
    write_reg(12'h01c, 32'hccdd_eeff, 1'b0, "KEY3");
    write_reg(12'h01c, 32'h1234_5678, 1'b0, "KEY3 strobed", 4'b0101);
    read_reg(12'h01c, 32'hcc34_ee78, 1'b0, "KEY3 strobed");
    check(key_staging == 128'h0011_2233_4455_6677_8899_aabb_cc34_ee78, "key staging order");
    read_reg(12'h008, 32'h2, 1'b0, "CONFIG, two round units");
    write_reg(12'h008, 32'h3, 1'b1, "CONFIG is read-only");
    read_reg(12'h00c, '0, 1'b1, "unmapped 0x00c");
    read_reg(12'h102, '0, 1'b1, "misaligned 0x102");
    read_reg(12'h500, '0, 1'b1, "unmapped 0x500");
    read_reg(12'h1f0, '0, 1'b1, "unmapped LCLK 0x1f0");
    read_reg(12'h40c, '0, 1'b1, "unmapped FCLK 0x40c");
    read_reg(12'h230, '0, 1'b1, "PLOAM word 12");

    // LCLK registers
    read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL reset");
    write_reg(12'h100, 32'h3, 1'b0, "LANE_CTRL");
    read_reg(12'h100, 32'h3, 1'b0, "LANE_CTRL");
    check(lane_enable == 2'b11, "lane_enable follows LANE_CTRL");
    write_reg(12'h104, 32'd600, 1'b0, "FRAME_PHASE0");
    read_reg(12'h104, 32'd600, 1'b0, "FRAME_PHASE0");
    write_reg(12'h108, 32'd1000, 1'b0, "FRAME_PHASE1 above 626");
    read_reg(12'h108, 32'd626, 1'b0, "FRAME_PHASE1 clamped");
    check(frame_phase[0] == 10'd600 && frame_phase[1] == 10'd626, "frame_phase outputs");
    write_reg(12'h110, 32'hdead_beef, 1'b0, "PON_ID0_LO");
    write_reg(12'h114, 32'hfff_ffff, 1'b0, "PON_ID0_HI");
    read_reg(12'h114, 32'h7_ffff, 1'b0, "PON_ID0_HI width");
    write_reg(12'h118, 32'h0102_0304, 1'b0, "PON_ID1_LO");
    write_reg(12'h11c, 32'h0005_0607, 1'b0, "PON_ID1_HI");
    check(pon_id[0] == 51'h7_ffff_dead_beef && pon_id[1] == 51'h5_0607_0102_0304, "pon_id outputs");
    pulse_lane_event(0, 0, 3);
    pulse_lane_event(1, 1, 2);
    pulse_lane_event(2, 0, 5);
    read_reg(12'h140, 32'd3, 1'b0, "SDU_SENT0");
    read_reg(12'h154, 32'd2, 1'b0, "NOKEY_DROP1");
    read_reg(12'h148, 32'd5, 1'b0, "MAP_IGNORED0");
    read_reg(12'h150, 32'd0, 1'b0, "SDU_SENT1");
    write_reg(12'h140, 32'h0, 1'b1, "SDU_SENT0 is read-only");
    read_reg(12'h140, 32'd3, 1'b0, "SDU_SENT0 after write");
    pulse_lane_event(3, 0, 4);
    pulse_lane_event(3, 1, 7);
    read_reg(12'h14c, 32'd4, 1'b0, "KEY3_DROP0");
    read_reg(12'h15c, 32'd7, 1'b0, "KEY3_DROP1");
    read_reg(12'h144, 32'd0, 1'b0, "NOKEY_DROP0 apart from KEY3_DROP0");
    read_reg(12'h154, 32'd2, 1'b0, "NOKEY_DROP1 apart from KEY3_DROP1");
    write_reg(12'h14c, 32'h0, 1'b1, "KEY3_DROP0 is read-only");
    write_reg(12'h15c, 32'h0, 1'b1, "KEY3_DROP1 is read-only");
    read_reg(12'h15c, 32'd7, 1'b0, "KEY3_DROP1 after write");
    test_key3_wrap();

    // FCLK registers
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU reset");
    write_reg(12'h400, 32'd1500, 1'b0, "MAX_SDU");
    read_reg(12'h400, 32'd1500, 1'b0, "MAX_SDU");
    check(max_sdu == 13'd1500, "max_sdu output");
    write_reg(12'h400, 32'd0, 1'b0, "MAX_SDU zero");
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU zero taken as 4096");
    write_reg(12'h400, 32'd5000, 1'b0, "MAX_SDU above 4096");
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU above 4096 taken as 4096");
    pulse_length_drop(1, 4);
    read_reg(12'h408, 32'd4, 1'b0, "LENGTH_DROP1");
    read_reg(12'h404, 32'd0, 1'b0, "LENGTH_DROP0");
    write_reg(12'h404, 32'd1, 1'b1, "LENGTH_DROP0 is read-only");

    // carry into the upper half of the counters
    hold_events(32'h1_0000);
    read_reg(12'h150, 32'h1_0000, 1'b0, "SDU_SENT1 past 16 bits");
    read_reg(12'h404, 32'h1_0000, 1'b0, "LENGTH_DROP0 past 16 bits");
  endtask

  // the counters are preloaded near their top, since 2^32 pulses take too long to simulate
  task automatic test_key3_wrap();
    @(negedge lclk);
    u_lregs.counter[0][3] = 32'hffff_fffe;
    u_lregs.counter[1][3] = 32'hffff_ffff;
    pulse_lane_event(3, 0, 3);
    pulse_lane_event(3, 1, 1);
    read_reg(12'h14c, 32'd1, 1'b0, "KEY3_DROP0 wraps");
    read_reg(12'h15c, 32'd0, 1'b0, "KEY3_DROP1 wraps");
    pulse_lane_event(3, 1, 2);
    read_reg(12'h15c, 32'd2, 1'b0, "KEY3_DROP1 counts on after the wrap");
  endtask

  // key load through the LCLK bridge
  task automatic test_key_load();
    int loads_before;
    loads_before = loads;
    write_reg(12'h010, 32'h2b7e_1516, 1'b0, "KEY0");
    write_reg(12'h014, 32'h28ae_d2a6, 1'b0, "KEY1");
    write_reg(12'h018, 32'hab_f715_88, 1'b0, "KEY2");
    write_reg(12'h01c, 32'h09cf_4f3c, 1'b0, "KEY3");
    write_reg(12'h020, 32'h0000_1105, 1'b0, "KEY_LOAD port 1, ONU 5, index 2");
    check(loads == loads_before + 1, "one load per KEY_LOAD");
    check(stored_key[1][8'd11] == 128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c, "loaded key and address");
    write_reg(12'h020, 32'h0000_007f, 1'b0, "KEY_LOAD port 0, ONU 127, index 1");
    check(stored_key[0][8'd254] == 128'h2b7e_1516_28ae_d2a6_abf7_1588_09cf_4f3c, "loaded key, port 0");
    write_reg(12'h020, 32'h0000_1105, 1'b0, "KEY_LOAD without strobes", 4'd0);
    check(loads == loads_before + 2, "KEY_LOAD without strobes has no effect");
    read_reg(12'h020, 32'h0, 1'b0, "KEY_LOAD reads 0");
  endtask

  // PLOAM slots and ownership
  task automatic test_ploam();
    for (int w = 0; w < 12; w++) begin
      write_reg(12'h2c0 + 12'(4 * w), 32'h0100_0000 * w + 32'h00aa_0000 + 32'(w), 1'b0, "PLOAM_1_1 word");
    end
    read_reg(12'h2c0 + 12'd8, 32'h02aa_0002, 1'b0, "PLOAM_1_1 word 2");
    check(ploam_msg[1][1][383:352] == 32'h00aa_0000 && ploam_msg[1][1][31:0] == 32'h0baa_000b,
          "PLOAM message byte order");
    write_reg(12'h200, 32'h1111_1111, 1'b0, "PLOAM_0_0 word 0");
    hold_release = 1'b1;
    write_reg(12'h300, 32'h8, 1'b0, "PLOAM_COMMIT slot 1 of port 1");
    read_reg(12'h300, 32'h8, 1'b0, "PLOAM_COMMIT owned");
    write_reg(12'h2c0, 32'h0, 1'b1, "write to owned slot");
    read_reg(12'h2c0, 32'h00aa_0000, 1'b0, "owned slot unchanged");
    write_reg(12'h300, 32'h8, 1'b0, "second commit");
    check(ploam_commit_toggle == 4'b1000, "second commit ignored");

    // PCLK reset keeps the owned slot and clears the others
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (6) @(negedge pclk);
    prst_n = 1'b1;
    repeat (4) @(negedge pclk);
    check(ploam_msg[1][1][383:352] == 32'h00aa_0000, "owned slot kept through PCLK reset");
    check(ploam_msg[0][0] == '0, "free slot cleared by PCLK reset");
    check(key_staging == '0, "key staging cleared by PCLK reset");
    read_reg(12'h300, 32'h8, 1'b0, "ownership kept through PCLK reset");
    hold_release = 1'b0;
    repeat (4) @(negedge pclk);
    read_reg(12'h300, 32'h0, 1'b0, "slot released");
    write_reg(12'h2c0, 32'h5555_5555, 1'b0, "write to released slot");
    read_reg(12'h2c0, 32'h5555_5555, 1'b0, "released slot written");
  endtask

  // accesses to a domain in reset
  task automatic test_domain_reset();
    @(negedge lclk);
    lrst_n = 1'b0;
    repeat (4) @(negedge pclk);
    read_reg(12'h004, 32'h2, 1'b0, "STATUS with LCLK in reset");
    read_reg(12'h100, '0, 1'b1, "LANE_CTRL with LCLK in reset");
    write_reg(12'h020, 32'h0, 1'b1, "KEY_LOAD with LCLK in reset");
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU with LCLK in reset");
    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID with LCLK in reset");
    read_reg(12'h14c, '0, 1'b1, "KEY3_DROP0 with LCLK in reset");
    read_reg(12'h15c, '0, 1'b1, "KEY3_DROP1 with LCLK in reset");
    lrst_n = 1'b1;
    wait_status(32'h3);
    read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL cleared by LCLK reset");
    read_reg(12'h140, 32'h0, 1'b0, "SDU_SENT0 cleared by LCLK reset");
    read_reg(12'h14c, 32'h0, 1'b0, "KEY3_DROP0 cleared by LCLK reset");
    read_reg(12'h15c, 32'h0, 1'b0, "KEY3_DROP1 cleared by LCLK reset");

    @(negedge fclk);
    frst_n = 1'b0;
    repeat (4) @(negedge pclk);
    read_reg(12'h004, 32'h1, 1'b0, "STATUS with FCLK in reset");
    write_reg(12'h400, 32'd100, 1'b1, "MAX_SDU with FCLK in reset");
    read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL with FCLK in reset");
    frst_n = 1'b1;
    wait_status(32'h3);
    read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU after FCLK reset");
  endtask

  // short resets of the target domain at random points of an access: every
  // access ends, a write answered with an error leaves no trace, and one
  // answered without error is kept unless the reset came after it
  task automatic test_stress(input bit fast_domain);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] read_data;
    bit error;
    bit timed_out;
    bit reset_done;
    bit write_error;
    int hangs = 0;
    int refused = 0;
    int kept = 0;
    int cleared = 0;
    int bad = 0;
    address = fast_domain ? 12'h400 : 12'h110;
    reset_value = fast_domain ? 32'd4096 : 32'd0;
    for (int i = 0; i < STRESS_ACCESSES; i++) begin
      value = fast_domain ? 32'($urandom_range(1, 4095)) : $urandom_range(1, 32'hffff_ffff);
      reset_done = 1'b0;
      fork
        apb(1'b1, address, value, 4'hf, read_data, error, timed_out);
        begin
          if ($urandom_range(0, 3) != 0) begin
            #($urandom_range(0, 9 * int'(PCLK_PERIOD)));
            if (fast_domain) begin
              frst_n = 1'b0;
              repeat ($urandom_range(4, 40)) @(negedge fclk);
              frst_n = 1'b1;
            end else begin
              lrst_n = 1'b0;
              repeat ($urandom_range(4, 40)) @(negedge lclk);
              lrst_n = 1'b1;
            end
            reset_done = 1'b1;
          end
        end
      join
      hangs += timed_out;
      write_error = error;
      wait_status(32'h3);
      apb(1'b0, address, '0, 4'd0, read_data, error, timed_out);
      hangs += timed_out;
      if (write_error) begin
        refused++;
        bad += !reset_done || read_data != reset_value;
      end else if (read_data == value) begin
        kept++;
      end else begin
        cleared++;
        bad += !reset_done || read_data != reset_value;
      end
    end
    $display("stress %0d: %0d refused, %0d kept, %0d cleared", fast_domain, refused, kept, cleared);
    check(hangs == 0, $sformatf("stress %0d: %0d accesses timed out", fast_domain, hangs));
    check(bad == 0, $sformatf("stress %0d: %0d writes with a wrong outcome", fast_domain, bad));
    check(refused > STRESS_ACCESSES / 10, $sformatf("stress %0d: only %0d writes refused", fast_domain, refused));
  endtask

  // a PCLK reset during a bridged access: the master gets an error once the
  // reset is over, and the bridge serves the next access
  task automatic test_pclk_reset();
    logic [31:0] read_data;
    bit error;
    bit timed_out;
    for (int i = 0; i < 20; i++) begin
      fork
        apb(1'b1, 12'h118, 32'(i), 4'hf, read_data, error, timed_out);
        begin
          #($urandom_range(int'(PCLK_PERIOD), 4 * int'(PCLK_PERIOD)));
          prst_n = 1'b0;
          repeat ($urandom_range(4, 8)) @(negedge pclk);
          prst_n = 1'b1;
        end
      join
      check(!timed_out && error, "access cut by a PCLK reset ends with an error");
      read_reg(12'h000, 32'h5754_0002, 1'b0, "ID after PCLK reset");
      write_reg(12'h11c, 32'(i), 1'b0, "LCLK write after PCLK reset");
      read_reg(12'h11c, 32'(i), 1'b0, "LCLK read after PCLK reset");
    end
  endtask

  // accesses that begin in the first cycle after a reset ends
  task automatic test_first_cycle();
    @(negedge pclk);
    prst_n = 1'b0;
    repeat (4) @(negedge pclk);
    prst_n = 1'b1;
    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID in the first cycle after a PCLK reset");
    @(negedge pclk);
    lrst_n = 1'b0;
    repeat (4) @(negedge pclk);
    lrst_n = 1'b1;
    write_reg(12'h104, 32'd5, 1'b0, "FRAME_PHASE0 in the first cycle after an LCLK reset");
    read_reg(12'h104, 32'd5, 1'b0, "FRAME_PHASE0 after an LCLK reset");
    pulse_lane_event(3, 1, 2);
    @(negedge pclk);
    lrst_n = 1'b0;
    repeat (4) @(negedge pclk);
    lrst_n = 1'b1;
    read_reg(12'h15c, 32'h0, 1'b0, "KEY3_DROP1 in the first cycle after an LCLK reset");
    @(negedge pclk);
    frst_n = 1'b0;
    repeat (4) @(negedge pclk);
    frst_n = 1'b1;
    write_reg(12'h400, 32'd9, 1'b0, "MAX_SDU in the first cycle after an FCLK reset");
    read_reg(12'h400, 32'd9, 1'b0, "MAX_SDU after an FCLK reset");
  endtask

  initial begin
    repeat (8) @(negedge pclk);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    repeat (4) @(negedge pclk);
    wait_status(32'h3);

    test_registers();
    test_key_load();
    test_ploam();
    test_domain_reset();
    test_stress(1'b0);
    test_stress(1'b1);
    test_pclk_reset();
    test_first_cycle();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
