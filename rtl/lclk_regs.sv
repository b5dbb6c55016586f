module lclk_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic [9:0]       request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  input  logic [3:0]       request_strobe,
  output logic             acknowledge,
  output logic             acknowledge_error,
  output logic [31:0]      acknowledge_data,
  output logic             ready,
  input  logic             transfer_open,
  output logic             transfer_reset,

  output logic [1:0]       lane_enable,
  output logic [1:0][9:0]  frame_phase,
  output logic [1:0][50:0] pon_id,
  input  logic [1:0]       sdu_sent,
  input  logic [1:0]       nokey_drop,
  input  logic [1:0]       key3_drop,
  input  logic [1:0]       map_ignored,

  input  logic [127:0]     key_staging,
  output logic [1:0]       load_valid,
  output logic [7:0]       load_addr,
  output logic [127:0]     load_key,
  input  logic [1:0]       load_done
);

  localparam logic [11:0] KEY_LOAD = 12'h020;
  localparam logic [11:0] LANE_CTRL = 12'h100;
  localparam logic [11:0] FRAME_PHASE0 = 12'h104;
  localparam logic [11:0] FRAME_PHASE1 = 12'h108;
  localparam logic [11:0] PON_ID0_LO = 12'h110;
  localparam logic [11:0] PON_ID0_HI = 12'h114;
  localparam logic [11:0] PON_ID1_LO = 12'h118;
  localparam logic [11:0] PON_ID1_HI = 12'h11c;
  localparam logic [11:0] SDU_SENT0 = 12'h140;
  localparam logic [11:0] NOKEY_DROP0 = 12'h144;
  localparam logic [11:0] MAP_IGNORED0 = 12'h148;
  localparam logic [11:0] KEY3_DROP0 = 12'h14c;
  localparam logic [11:0] SDU_SENT1 = 12'h150;
  localparam logic [11:0] NOKEY_DROP1 = 12'h154;
  localparam logic [11:0] MAP_IGNORED1 = 12'h158;
  localparam logic [11:0] KEY3_DROP1 = 12'h15c;

  localparam logic [9:0] LAST_CODEWORD = 10'd626;

  logic        access;
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic [3:0]  strobe;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_data;

  reg_bridge_target #(
    .ADDRESS_WIDTH (10)
  ) u_target (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .ready             (ready),
    .transfer_open     (transfer_open),
    .transfer_reset    (transfer_reset),
    .access            (access),
    .address           (address),
    .write             (write),
    .write_data        (write_data),
    .strobe            (strobe),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_data       (access_data)
  );

  logic [11:0] byte_address;
  assign byte_address = {address, 2'b00};

  // decode
  logic        key_load_start;
  logic        load_port;
  logic [1:0]  loading;
  logic        write_enable;
  logic [1:0][3:0][31:0] counter;

  always_comb begin
    access_error = 1'b0;
    access_data = '0;
    case (byte_address)
      KEY_LOAD: access_data = '0;
      LANE_CTRL: access_data = {30'd0, lane_enable};
      FRAME_PHASE0: access_data = {22'd0, frame_phase[0]};
      FRAME_PHASE1: access_data = {22'd0, frame_phase[1]};
      PON_ID0_LO: access_data = pon_id[0][31:0];
      PON_ID0_HI: access_data = {13'd0, pon_id[0][50:32]};
      PON_ID1_LO: access_data = pon_id[1][31:0];
      PON_ID1_HI: access_data = {13'd0, pon_id[1][50:32]};
      SDU_SENT0: begin
        access_data = counter[0][0];
        access_error = write;
      end
      NOKEY_DROP0: begin
        access_data = counter[0][1];
        access_error = write;
      end
      MAP_IGNORED0: begin
        access_data = counter[0][2];
        access_error = write;
      end
      KEY3_DROP0: begin
        access_data = counter[0][3];
        access_error = write;
      end
      SDU_SENT1: begin
        access_data = counter[1][0];
        access_error = write;
      end
      NOKEY_DROP1: begin
        access_data = counter[1][1];
        access_error = write;
      end
      MAP_IGNORED1: begin
        access_data = counter[1][2];
        access_error = write;
      end
      KEY3_DROP1: begin
        access_data = counter[1][3];
        access_error = write;
      end
      default: access_error = 1'b1;
    endcase
    if (write) begin
      access_data = '0;
    end
  end

  assign write_enable = access && write && !access_error;
  assign key_load_start = write_enable && byte_address == KEY_LOAD && strobe != 4'd0 && loading == 2'b00;
  assign access_done = access && !key_load_start && (loading & load_done) == loading;

  // configuration
  logic [9:0]  frame_phase_next [2];
  logic [31:0] pon_id_low_next [2];
  logic [18:0] pon_id_high_next [2];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      frame_phase_next[port][7:0] = strobe[0] ? write_data[7:0] : frame_phase[port][7:0];
      frame_phase_next[port][9:8] = strobe[1] ? write_data[9:8] : frame_phase[port][9:8];
      for (int i = 0; i < 4; i++) begin
        pon_id_low_next[port][8*i +: 8] = strobe[i] ? write_data[8*i +: 8] : pon_id[port][8*i +: 8];
      end
      pon_id_high_next[port][7:0] = strobe[0] ? write_data[7:0] : pon_id[port][39:32];
      pon_id_high_next[port][15:8] = strobe[1] ? write_data[15:8] : pon_id[port][47:40];
      pon_id_high_next[port][18:16] = strobe[2] ? write_data[18:16] : pon_id[port][50:48];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      frame_phase <= '0;
    end else if (write_enable) begin
      if (byte_address == LANE_CTRL && strobe[0]) begin
        lane_enable <= write_data[1:0];
      end
      for (int port = 0; port < 2; port++) begin
        if (byte_address == 12'(FRAME_PHASE0 + 4 * port)) begin
          // values above the last codeword are stored as the last codeword
          if (frame_phase_next[port] > LAST_CODEWORD) begin
            frame_phase[port] <= LAST_CODEWORD;
          end else begin
            frame_phase[port] <= frame_phase_next[port];
          end
        end
      end
    end
  end

  // pon id halves
  for (genvar port = 0; port < 2; port++) begin : g_pon_id
    logic low_load;
    logic low_clk;
    logic high_load;
    logic high_clk;

    assign low_load = !rst_n || (write_enable && byte_address == 12'(PON_ID0_LO + 8 * port));
    assign high_load = !rst_n || (write_enable && byte_address == 12'(PON_ID0_HI + 8 * port));

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        pon_id[port][31:0] <= '0;
      end else begin
        pon_id[port][31:0] <= pon_id_low_next[port];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        pon_id[port][50:32] <= '0;
      end else begin
        pon_id[port][50:32] <= pon_id_high_next[port];
      end
    end
  end

  // key load, one request whose address and key stay until the entry is written
  assign load_port = strobe[1] && write_data[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 2'b00;
      loading <= 2'b00;
    end else if (key_load_start) begin
      load_valid <= {load_port, !load_port};
      loading <= {load_port, !load_port};
    end else begin
      load_valid <= 2'b00;
      loading <= loading & ~load_done;
    end
  end

  always_ff @(posedge clk) begin
    if (key_load_start) begin
      load_addr[7:1] <= strobe[0] ? write_data[6:0] : 7'd0;
      load_addr[0] <= strobe[1] && write_data[8];
    end
  end

  assign load_key = key_staging;

  // event counters, wrapping
  logic [1:0] event_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q[0] <= 2'b00;
      event_q[1] <= 2'b00;
      event_q[2] <= 2'b00;
      event_q[3] <= 2'b00;
    end else begin
      event_q[0] <= sdu_sent;
      event_q[1] <= nokey_drop;
      event_q[2] <= map_ignored;
      event_q[3] <= key3_drop;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic count_load;
      logic count_clk;

      assign count_load = event_q[kind][port] || !rst_n;

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          counter[port][kind] <= '0;
        end else begin
          counter[port][kind] <= counter[port][kind] + 32'd1;
        end
      end
    end
  end

endmodule
