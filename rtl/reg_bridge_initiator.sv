module reg_bridge_initiator #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int WRITE_WIDTH = 32,
  localparam int STROBE_WIDTH = (WRITE_WIDTH + 7) / 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic                     write,
  input  logic [WRITE_WIDTH-1:0]   write_data,
  input  logic [STROBE_WIDTH-1:0]  strobe,
  output logic                     done,
  output logic                     error,
  output logic [31:0]              read_data,
  output logic                     target_ready,
  output logic                     target_reset,

  output logic                     request,
  output logic [ADDRESS_WIDTH-1:0] request_address,
  output logic                     request_write,
  output logic [WRITE_WIDTH-1:0]   request_data,
  output logic [STROBE_WIDTH-1:0]  request_strobe,
  input  logic                     acknowledge,
  input  logic                     acknowledge_error,
  input  logic [31:0]              acknowledge_data,
  input  logic                     ready,
  input  logic                     transfer_reset
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // reset state of the target domain, for software
  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_ready (
    .clk (clk),
    .d   (ready),
    .q   (target_ready)
  );

  // reset of the target domain during the open transfer
  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_transfer_reset (
    .clk (clk),
    .d   (transfer_reset),
    .q   (target_reset)
  );

  // request fields, held from start until the next start
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      request_address <= address;
      request_write <= write;
      request_data <= write_data;
      request_strobe <= strobe;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ARM;
          end
        end

        // a stale acknowledge from an access cut by a PCLK reset must fall first
        ARM: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            done <= 1'b1;
            error <= acknowledge_error;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data, held stable by the target while it acknowledges
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      read_data <= '0;
    end else if (state == WAIT_ACKNOWLEDGE && acknowledge_sync) begin
      read_data <= acknowledge_data;
    end
  end

endmodule
