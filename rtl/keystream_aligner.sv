module keystream_aligner
  import weft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // lane bytes from the packer
  input  logic         lane_valid,
  input  logic         lane_sof,
  input  logic [7:0]   lane_data,
  input  logic         lane_encrypt,
  input  logic [3:0]   lane_key_index,
  input  logic         lane_block_end,
  input  logic         lane_watch,
  input  logic [7:0]   lane_stamp,

  // keystream engine, this port
  input  logic         ks_valid,
  input  logic [127:0] ks_block,
  input  logic [3:0]   ks_tag,

  // lane pins
  output logic [7:0]   tx_data,
  output logic         tx_valid,
  output logic         tx_sof
);

  localparam int DEPTH = 4;

  logic [127:0] blocks [DEPTH];
  logic [3:0]   tags [DEPTH];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   count;
  logic         push;
  logic         pop;
  logic [127:0] head;
  logic [7:0]   key_byte;

  assign push = ks_valid;
  assign pop = lane_valid && lane_encrypt && lane_block_end;
  assign head = blocks[read_index];
  assign key_byte = head[127 - 8 * lane_key_index -: 8];

  // buffer entries, one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] block;
    logic [3:0]   tag;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      block <= ks_block;
      tag <= ks_tag;
    end

    assign blocks[entry] = block;
    assign tags[entry] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // lane output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
      tx_data <= 8'h00;
    end else begin
      tx_valid <= lane_valid;
      tx_sof <= lane_valid && lane_sof;
      if (!lane_valid) begin
        tx_data <= 8'h00;
      end else if (lane_encrypt) begin
        tx_data <= lane_data ^ key_byte;
      end else begin
        tx_data <= lane_data;
      end
    end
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

  logic [3:0] expected_tag;
  logic [7:0] check_clock;
  logic [2:0] peak;
  logic [7:0] latency;
  logic [7:0] latency_peak;

  assign latency = check_clock + 8'd1 - lane_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_tag <= 4'd0;
      check_clock <= 8'd0;
      peak <= 3'd0;
      latency_peak <= 8'd0;
    end else begin
      check_clock <= check_clock + 8'd1;
      if (pop) begin
        expected_tag <= expected_tag + 4'd1;
      end
      if (count > peak) begin
        peak <= count;
      end
      if (lane_valid && lane_watch && latency > latency_peak) begin
        latency_peak <= latency;
      end
    end
  end

  four_blocks: assert property (@(posedge clk) disable iff (checks_off) push |-> count < 3'(DEPTH) || pop)
    else $error("keystream_aligner: more than four keystream blocks held");

  block_present: assert property (@(posedge clk) disable iff (checks_off) lane_valid && lane_encrypt |-> count != 3'd0)
    else $error("keystream_aligner: payload byte without its keystream block");

  block_order: assert property (@(posedge clk) disable iff (checks_off) pop |-> tags[read_index] == expected_tag)
    else $error("keystream_aligner: keystream block out of order (tag %0d, expected %0d)",
                tags[read_index], expected_tag);

  placement_latency: assert property (@(posedge clk) disable iff (checks_off)
    lane_valid && lane_watch |-> latency <= 8'(PLACEMENT_LATENCY))
    else $error("keystream_aligner: first payload byte %0d cycles after placement", latency);
`endif

endmodule
