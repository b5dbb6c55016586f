module reg_bridge_target #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int WRITE_WIDTH = 32,
  localparam int STROBE_WIDTH = (WRITE_WIDTH + 7) / 8
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     request,
  input  logic [ADDRESS_WIDTH-1:0] request_address,
  input  logic                     request_write,
  input  logic [WRITE_WIDTH-1:0]   request_data,
  input  logic [STROBE_WIDTH-1:0]  request_strobe,
  output logic                     acknowledge,
  output logic                     acknowledge_error,
  output logic [31:0]              acknowledge_data,
  output logic                     ready,
  input  logic                     transfer_open,
  output logic                     transfer_reset,

  output logic                     access,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic                     write,
  output logic [WRITE_WIDTH-1:0]   write_data,
  output logic [STROBE_WIDTH-1:0]  strobe,
  input  logic                     access_done,
  input  logic                     access_error,
  input  logic [31:0]              access_data
);

  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   transfer_open_sync;
  logic   withdrawn;
  logic   refuse;
  logic   respond;

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_bit #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_transfer_open (
    .clk (clk),
    .d   (transfer_open),
    .q   (transfer_open_sync)
  );

  // set by a reset and cleared only while no APB transfer is open, so that a
  // reset at any time in the transfer refuses its request, or reaches the
  // initiator beside the acknowledge when the access had already been made
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_reset <= 1'b1;
    end else if (!transfer_open_sync) begin
      transfer_reset <= 1'b0;
    end
  end

  // request fields are held stable by the initiator while the request is up
  assign access = state == ACCESS;
  assign address = request_address;
  assign write = request_write;
  assign write_data = request_data;
  assign strobe = request_strobe;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      ready <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= request_sync;
    end else begin
      case (state)
        WAIT_IDLE: begin
          acknowledge <= request_sync;
          if (!request_sync) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          withdrawn <= 1'b0;
          if (request_sync) begin
            if (transfer_reset) begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              state <= ACCESS;
            end
          end
        end

        // a request dropped during a long access belongs to an initiator
        // that was reset, so the access ends without an acknowledge
        ACCESS: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            if (withdrawn || !request_sync) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // a request seen in reset, still up when the reset ends, or arriving after
  // a reset of its transfer is refused with an error and no effect, and the
  // acknowledge follows the request through the reset, so no access waits
  // for the reset to end
  assign refuse = (!rst_n || state == WAIT_IDLE || (state == IDLE && transfer_reset))
                  && request_sync && !acknowledge;
  assign respond = rst_n && access && access_done;

  always_ff @(posedge clk) begin
    if (refuse) begin
      acknowledge_error <= 1'b1;
      acknowledge_data <= '0;
    end else if (respond) begin
      acknowledge_error <= access_error;
      acknowledge_data <= access_data;
    end
  end

endmodule
