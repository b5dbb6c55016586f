module apb_regs #(
  parameter int ROUND_UNITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  lclk_in_reset,
  output logic                  transfer_open,
  output logic                  joint_clear,

  output logic [127:0]          key_staging,
  output logic [1:0][1:0][383:0] ploam_msg,
  output logic [1:0][1:0]       ploam_commit_toggle,
  input  logic [1:0][1:0]       ploam_release_toggle,

  output logic                  lclk_request,
  output logic [9:0]            lclk_request_address,
  output logic                  lclk_request_write,
  output logic [31:0]           lclk_request_data,
  output logic [3:0]            lclk_request_strobe,
  input  logic                  lclk_acknowledge,
  input  logic                  lclk_acknowledge_error,
  input  logic [31:0]           lclk_acknowledge_data,
  input  logic                  lclk_ready,
  input  logic                  lclk_transfer_reset,

  output logic                  fclk_request,
  output logic [9:0]            fclk_request_address,
  output logic                  fclk_request_write,
  output logic [12:0]           fclk_request_data,
  output logic [1:0]            fclk_request_strobe,
  input  logic                  fclk_acknowledge,
  input  logic                  fclk_acknowledge_error,
  input  logic [31:0]           fclk_acknowledge_data,
  input  logic                  fclk_ready,
  input  logic                  fclk_transfer_reset
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] KEY0 = 12'h010;
  localparam logic [11:0] KEY_LOAD = 12'h020;
  localparam logic [11:0] PLOAM_COMMIT = 12'h300;

  localparam logic [31:0] ID_VALUE = 32'h5754_0002;
  localparam int PLOAM_WORDS = 12;

  // pin registers
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;

  always_ff @(posedge clk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
    pstrb_q <= apb_pstrb;
  end

  // open from the setup phase at the pins until the cycle after the
  // completion, so that the targets can tell a reset in the transfer from
  // one that ended before it
  always_ff @(posedge clk) begin
    transfer_open <= apb_psel && !(apb_penable && apb_pready);
  end

  logic access_phase;
  logic setup_phase;
  assign access_phase = psel_q && penable_q;
  assign setup_phase = psel_q && !penable_q;

  // an access cut by a reset is answered with an error once the reset is
  // over, because the master still waits for it and its effect is unknown
  logic rst_n_last;
  logic abandoned;

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    if (rst_n_last && !rst_n) begin
      abandoned <= psel_q;
    end else if (setup_phase) begin
      abandoned <= 1'b0;
    end
  end

  // bridges
  logic        lclk_start;
  logic        lclk_done;
  logic        lclk_error;
  logic [31:0] lclk_read_data;
  logic        lclk_target_ready;
  logic        lclk_target_reset;
  logic        fclk_start;
  logic        fclk_done;
  logic        fclk_error;
  logic [31:0] fclk_read_data;
  logic        fclk_target_ready;
  logic        fclk_target_reset;

  reg_bridge_initiator #(
    .ADDRESS_WIDTH (10)
  ) u_lclk_initiator (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (lclk_start),
    .address           (paddr_q[11:2]),
    .write             (pwrite_q),
    .write_data        (pwdata_q),
    .strobe            (pstrb_q),
    .done              (lclk_done),
    .error             (lclk_error),
    .read_data         (lclk_read_data),
    .target_ready      (lclk_target_ready),
    .target_reset      (lclk_target_reset),
    .request           (lclk_request),
    .request_address   (lclk_request_address),
    .request_write     (lclk_request_write),
    .request_data      (lclk_request_data),
    .request_strobe    (lclk_request_strobe),
    .acknowledge       (lclk_acknowledge),
    .acknowledge_error (lclk_acknowledge_error),
    .acknowledge_data  (lclk_acknowledge_data),
    .ready             (lclk_ready),
    .transfer_reset    (lclk_transfer_reset)
  );

  reg_bridge_initiator #(
    .ADDRESS_WIDTH (10),
    .WRITE_WIDTH   (13)
  ) u_fclk_initiator (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (fclk_start),
    .address           (paddr_q[11:2]),
    .write             (pwrite_q),
    .write_data        (pwdata_q[12:0]),
    .strobe            (pstrb_q[1:0]),
    .done              (fclk_done),
    .error             (fclk_error),
    .read_data         (fclk_read_data),
    .target_ready      (fclk_target_ready),
    .target_reset      (fclk_target_reset),
    .request           (fclk_request),
    .request_address   (fclk_request_address),
    .request_write     (fclk_request_write),
    .request_data      (fclk_request_data),
    .request_strobe    (fclk_request_strobe),
    .acknowledge       (fclk_acknowledge),
    .acknowledge_error (fclk_acknowledge_error),
    .acknowledge_data  (fclk_acknowledge_data),
    .ready             (fclk_ready),
    .transfer_reset    (fclk_transfer_reset)
  );

  // PLOAM slot ownership
  logic [1:0][1:0] release_sync;
  logic [1:0][1:0] release_seen;
  logic [1:0][1:0] owned;
  logic            joint;
  logic            joint_last;

  sync_bit #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sync_release (
    .clk (clk),
    .d   (ploam_release_toggle),
    .q   (release_sync)
  );

  // a joint reset is decided here alone: the commit toggles clear at once,
  // and joint_clear clears the release toggles in the LCLK domain, which is
  // in reset or holds its lanes back until then
  assign joint = !rst_n && lclk_in_reset;

  always_ff @(posedge clk) begin
    joint_clear <= joint;
    joint_last <= joint_clear;
  end

  // the synchronized release toggles show the cleared ones two cycles after
  // joint_clear, and are taken as cleared until then
  assign release_seen = joint_clear || joint_last ? '0 : release_sync;
  assign owned = ploam_commit_toggle ^ release_seen;

  // decode
  logic [11:0] byte_address;
  logic        aligned;
  logic        in_lclk;
  logic        in_fclk;
  logic        in_ploam;
  logic        ploam_port;
  logic        ploam_slot;
  logic [3:0]  ploam_word;
  logic        local_error;
  logic [31:0] local_data;

  assign byte_address = paddr_q;
  assign aligned = paddr_q[1:0] == 2'b00;
  assign in_lclk = aligned && (byte_address == KEY_LOAD || byte_address[11:8] == 4'h1);
  assign in_fclk = aligned && byte_address[11:8] == 4'h4;
  assign in_ploam = aligned && byte_address[11:8] == 4'h2;
  assign ploam_port = byte_address[7];
  assign ploam_slot = byte_address[6];
  assign ploam_word = byte_address[5:2];

  always_comb begin
    local_error = 1'b0;
    local_data = '0;
    if (in_ploam) begin
      local_error = ploam_word >= 4'(PLOAM_WORDS) || (pwrite_q && owned[ploam_port][ploam_slot]);
      for (int w = 0; w < PLOAM_WORDS; w++) begin
        if (ploam_word == 4'(w)) begin
          local_data = ploam_msg[ploam_port][ploam_slot][383 - 32 * w -: 32];
        end
      end
    end else begin
      case (byte_address)
        ID: begin
          local_data = ID_VALUE;
          local_error = pwrite_q;
        end
        STATUS: begin
          local_data = {30'd0, fclk_target_ready, lclk_target_ready};
          local_error = pwrite_q;
        end
        CONFIG: begin
          local_data = {28'd0, 4'(ROUND_UNITS)};
          local_error = pwrite_q;
        end
        KEY0, KEY0 + 12'h4, KEY0 + 12'h8, KEY0 + 12'hc: begin
          local_data = key_staging[127 - 32 * byte_address[3:2] -: 32];
        end
        PLOAM_COMMIT: begin
          local_data = {28'd0, owned};
        end
        default: begin
          local_error = 1'b1;
        end
      endcase
    end
    if (pwrite_q) begin
      local_data = '0;
    end
  end

  // access sequence
  typedef enum logic [1:0] {
    S_IDLE,
    S_BRIDGE,
    S_DONE
  } state_t;

  state_t state;
  logic   new_access;
  logic   local_write;
  logic   bridge_error;

  assign new_access = state == S_IDLE && access_phase;
  assign lclk_start = new_access && !abandoned && in_lclk;
  assign fclk_start = new_access && !abandoned && in_fclk;
  assign local_write = new_access && !abandoned && !in_lclk && !in_fclk && pwrite_q && !local_error;

  // a target reset after the access was made has undone it
  assign bridge_error = lclk_done ? (lclk_error || lclk_target_reset) : (fclk_error || fclk_target_reset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        S_IDLE: begin
          if (access_phase) begin
            if (abandoned) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
              state <= S_DONE;
            end else if (in_lclk || in_fclk) begin
              state <= S_BRIDGE;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= local_error;
              apb_prdata <= local_error ? '0 : local_data;
              state <= S_DONE;
            end
          end
        end

        S_BRIDGE: begin
          if (lclk_done || fclk_done) begin
            apb_pready <= 1'b1;
            apb_pslverr <= bridge_error;
            if (bridge_error) begin
              apb_prdata <= '0;
            end else begin
              apb_prdata <= lclk_done ? lclk_read_data : fclk_read_data;
            end
            state <= S_DONE;
          end
        end

        // the registered inputs still show the finished access for a cycle
        S_DONE: begin
          if (!access_phase) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // key staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_staging <= '0;
    end else if (local_write && byte_address[11:4] == KEY0[11:4]) begin
      // constant part-selects only, because a variable one becomes a select
      // at a negative offset in the netlist, which Verilator reads as zero
      for (int word = 0; word < 4; word++) begin
        for (int i = 0; i < 4; i++) begin
          if (byte_address[3:2] == 2'(word) && pstrb_q[i]) begin
            key_staging[96 - 32 * word + 8 * i +: 8] <= pwdata_q[8*i +: 8];
          end
        end
      end
    end
  end

  // PLOAM slots, kept through a PCLK reset while the lane owns them
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!rst_n) begin
          if (!owned[port][slot] || joint) begin
            ploam_msg[port][slot] <= '0;
          end
        end else if (local_write && in_ploam && ploam_port == 1'(port) && ploam_slot == 1'(slot)) begin
          for (int w = 0; w < PLOAM_WORDS; w++) begin
            for (int i = 0; i < 4; i++) begin
              if (ploam_word == 4'(w) && pstrb_q[i]) begin
                ploam_msg[port][slot][352 - 32 * w + 8 * i +: 8] <= pwdata_q[8*i +: 8];
              end
            end
          end
        end
      end
    end
  end

  // commit toggles, cleared only when the LCLK domain is in reset as well,
  // so that a reset of one side alone neither drops nor repeats a message
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!rst_n) begin
          if (lclk_in_reset) begin
            ploam_commit_toggle[port][slot] <= 1'b0;
          end
        end else if (local_write && byte_address == PLOAM_COMMIT && pstrb_q[0]
                     && pwdata_q[2 * port + slot] && !owned[port][slot]) begin
          ploam_commit_toggle[port][slot] <= !ploam_commit_toggle[port][slot];
        end
      end
    end
  end

endmodule
