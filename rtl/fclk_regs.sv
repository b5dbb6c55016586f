module fclk_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [12:0] request_data,
  input  logic [1:0]  request_strobe,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_data,
  output logic        ready,
  input  logic        transfer_open,
  output logic        transfer_reset,

  output logic [12:0] max_sdu,
  input  logic [1:0]  length_drop
);

  localparam logic [11:0] MAX_SDU = 12'h400;
  localparam logic [11:0] LENGTH_DROP0 = 12'h404;
  localparam logic [11:0] LENGTH_DROP1 = 12'h408;

  localparam logic [12:0] LARGEST_SDU = 13'd4096;

  logic        access;
  logic [9:0]  address;
  logic        write;
  logic [12:0] write_data;
  logic [1:0]  strobe;
  logic        access_error;
  logic [31:0] access_data;

  reg_bridge_target #(
    .ADDRESS_WIDTH (10),
    .WRITE_WIDTH   (13)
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
    .access_done       (access),
    .access_error      (access_error),
    .access_data       (access_data)
  );

  logic [11:0] byte_address;
  assign byte_address = {address, 2'b00};

  // decode
  logic [1:0][31:0] length_drop_count;

  always_comb begin
    access_error = 1'b0;
    access_data = '0;
    case (byte_address)
      MAX_SDU: access_data = {19'd0, max_sdu};
      LENGTH_DROP0: begin
        access_data = length_drop_count[0];
        access_error = write;
      end
      LENGTH_DROP1: begin
        access_data = length_drop_count[1];
        access_error = write;
      end
      default: access_error = 1'b1;
    endcase
    if (write) begin
      access_data = '0;
    end
  end

  // longest SDU, with 0 and values above 4,096 stored as 4,096
  logic [12:0] max_sdu_next;
  assign max_sdu_next[7:0] = strobe[0] ? write_data[7:0] : max_sdu[7:0];
  assign max_sdu_next[12:8] = strobe[1] ? write_data[12:8] : max_sdu[12:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_sdu <= LARGEST_SDU;
    end else if (access && write && byte_address == MAX_SDU) begin
      if (max_sdu_next == 13'd0 || max_sdu_next > LARGEST_SDU) begin
        max_sdu <= LARGEST_SDU;
      end else begin
        max_sdu <= max_sdu_next;
      end
    end
  end

  // discard counters, wrapping
  logic [1:0] length_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_drop_q <= 2'b00;
    end else begin
      length_drop_q <= length_drop;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic count_load;
    logic count_clk;

    assign count_load = length_drop_q[port] || !rst_n;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        length_drop_count[port] <= '0;
      end else begin
        length_drop_count[port] <= length_drop_count[port] + 32'd1;
      end
    end
  end

endmodule
