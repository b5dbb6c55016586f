module aes_round_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         entry,
  input  logic         entry_valid,
  input  logic         entry_port,
  input  logic [127:0] entry_block,
  input  logic [127:0] entry_key,
  input  logic [3:0]   entry_tag,
  output logic         result_valid,
  output logic         result_port,
  output logic [127:0] result_block,
  output logic [3:0]   result_tag
);

  function automatic logic [7:0] rcon(input logic [3:0] round);
    case (round)
      4'd1: return 8'h01;
      4'd2: return 8'h02;
      4'd3: return 8'h04;
      4'd4: return 8'h08;
      4'd5: return 8'h10;
      4'd6: return 8'h20;
      4'd7: return 8'h40;
      4'd8: return 8'h80;
      4'd9: return 8'h1b;
      4'd10: return 8'h36;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] total;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    total = a0 ^ a1 ^ a2 ^ a3;
    return {a0 ^ total ^ xtime(a0 ^ a1),
            a1 ^ total ^ xtime(a1 ^ a2),
            a2 ^ total ^ xtime(a2 ^ a3),
            a3 ^ total ^ xtime(a3 ^ a0)};
  endfunction

  // round input registers
  logic         in_valid;
  logic         in_port;
  logic [3:0]   in_tag;
  logic [3:0]   in_round;
  logic [127:0] state;
  logic [127:0] key;

  // middle registers, beside those inside the S-boxes
  logic         mid_valid;
  logic         mid_port;
  logic         mid_last;
  logic [3:0]   mid_tag;
  logic [3:0]   mid_round;
  logic [127:0] key_prefix;

  // clock gates
  // The loop clocks a block only while it is valid. An unused slot leaves stale
  // data that reaches result_block only with result_valid low, which the engine
  // ignores. The entry decode has no reset, so reset opens the state gate.
  logic state_load;
  logic state_clk;
  logic middle_clk;
  logic result_load;
  logic result_clk;

  assign state_load = (entry ? entry_valid : mid_valid && !mid_last) || !rst_n;
  assign result_load = mid_valid && mid_last;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // first stage: S-box front halves and the key prefix words
  logic [127:0] sub_bytes;
  for (genvar index = 0; index < 16; index++) begin : g_state_sbox
    aes_sbox u_sbox (
      .clk      (middle_clk),
      .in_byte  (state[127 - 8 * index -: 8]),
      .out_byte (sub_bytes[127 - 8 * index -: 8])
    );
  end

  logic [31:0] rotated_word;
  logic [31:0] sub_word;
  assign rotated_word = {key[23:0], key[31:24]};
  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    aes_sbox u_sbox (
      .clk      (middle_clk),
      .in_byte  (rotated_word[31 - 8 * index -: 8]),
      .out_byte (sub_word[31 - 8 * index -: 8])
    );
  end

  // Word i of the next round key is the XOR of words 0 to i, Rcon and SubWord.
  // The prefix XORs are taken here, and the second stage adds SubWord to all
  // four words at once.
  logic [31:0] rcon_word;
  logic [127:0] prefix_next;
  assign rcon_word = {rcon(in_round), 24'h000000};
  assign prefix_next[127:96] = key[127:96] ^ rcon_word;
  assign prefix_next[95:64] = key[127:96] ^ key[95:64] ^ rcon_word;
  assign prefix_next[63:32] = key[127:96] ^ key[95:64] ^ key[63:32] ^ rcon_word;
  assign prefix_next[31:0] = key[127:96] ^ key[95:64] ^ key[63:32] ^ key[31:0] ^ rcon_word;

  always_ff @(posedge middle_clk) begin
    key_prefix <= prefix_next;
    mid_port <= in_port;
    mid_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_round <= 4'd0;
      mid_last <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_round <= in_round;
      mid_last <= in_round == 4'd10;
    end
  end

  // second stage: S-box back halves, ShiftRows, MixColumns, AddRoundKey
  logic [127:0] round_key;
  assign round_key = key_prefix ^ {4{sub_word}};

  logic [127:0] shifted;
  for (genvar column = 0; column < 4; column++) begin : g_shift_rows
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[127 - 8 * (row + 4 * column) -: 8] = sub_bytes[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8];
    end
  end

  logic [127:0] mixed_columns;
  for (genvar column = 0; column < 4; column++) begin : g_mix_columns
    assign mixed_columns[127 - 32 * column -: 32] = mix_column(shifted[127 - 32 * column -: 32]);
  end

  logic [127:0] next_state;
  logic [127:0] final_state;
  assign next_state = mixed_columns ^ round_key;
  assign final_state = shifted ^ round_key;

  // the slot cycle replaces the loop with a new block
  always_ff @(posedge state_clk) begin
    if (entry) begin
      state <= entry_block ^ entry_key;
      key <= entry_key;
      in_port <= entry_port;
      in_tag <= entry_tag;
    end else begin
      state <= next_state;
      key <= round_key;
      in_port <= mid_port;
      in_tag <= mid_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_round <= 4'd0;
    end else if (entry) begin
      in_valid <= entry_valid;
      in_round <= 4'd1;
    end else begin
      in_valid <= mid_valid && !mid_last;
      in_round <= mid_round + 4'd1;
    end
  end

  // result after the tenth round
  always_ff @(posedge result_clk) begin
    result_block <= final_state;
    result_port <= mid_port;
    result_tag <= mid_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= mid_valid && mid_last;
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

  // a new block may only replace one that has finished its tenth round
  entry_check: assert property (@(posedge clk) disable iff (checks_off) entry |-> !mid_valid || mid_last)
    else $error("aes_round_unit: entry while a block is mid-flight");
`endif

endmodule
