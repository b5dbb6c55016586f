module keystream_engine #(
  parameter int ROUND_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [1:0]   slot_soon,
  input  logic [1:0]   req_valid,
  input  logic [127:0] req_block [2],
  input  logic [127:0] req_key   [2],
  input  logic [3:0]   req_tag   [2],
  output logic [1:0]   ks_valid,
  output logic [127:0] ks_block  [2],
  output logic [3:0]   ks_tag    [2]
);

  if (ROUND_UNITS != 2 && ROUND_UNITS != 3) begin : g_bad_units
    $error("keystream_engine: ROUND_UNITS must be 2 or 3");
  end

  localparam int PHASES = 20;

  // entry phase of each port and unit
  // The two slots of a unit must differ in parity, because its two blocks take
  // turns in the two stages.
  localparam int SLOT_PHASE_TWO [2][3] = '{'{0, 10, 0}, '{5, 15, 0}};
  localparam int SLOT_PHASE_THREE [2][3] = '{'{0, 7, 14}, '{11, 18, 5}};
  localparam int SLOT_PHASE [2][3] = ROUND_UNITS == 2 ? SLOT_PHASE_TWO : SLOT_PHASE_THREE;

  // phase counter
  logic [4:0] phase;
  logic [4:0] phase_next;
  always_comb begin
    if (!rst_n || phase == 5'(PHASES - 1)) begin
      phase_next = 5'd0;
    end else begin
      phase_next = phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // slot decode, registered one cycle ahead
  logic [ROUND_UNITS-1:0] unit_entry;
  logic [ROUND_UNITS-1:0] unit_port;
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      slot_soon[port] <= 1'b0;
      for (int unit = 0; unit < ROUND_UNITS; unit++) begin
        if (phase_next == 5'((SLOT_PHASE[port][unit] + PHASES - 2) % PHASES)) begin
          slot_soon[port] <= 1'b1;
        end
      end
    end
    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      unit_entry[unit] <= phase_next == 5'(SLOT_PHASE[0][unit]) || phase_next == 5'(SLOT_PHASE[1][unit]);
      unit_port[unit] <= phase_next == 5'(SLOT_PHASE[1][unit]);
    end
  end

  // round units
  logic [ROUND_UNITS-1:0] result_valid;
  logic [ROUND_UNITS-1:0] result_port;
  logic [127:0] result_block [ROUND_UNITS];
  logic [3:0]   result_tag   [ROUND_UNITS];

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    aes_round_unit u_round_unit (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .entry        (unit_entry[unit]),
      .entry_valid  (req_valid[unit_port[unit]]),
      .entry_port   (unit_port[unit]),
      .entry_block  (req_block[unit_port[unit]]),
      .entry_key    (req_key[unit_port[unit]]),
      .entry_tag    (req_tag[unit_port[unit]]),
      .result_valid (result_valid[unit]),
      .result_port  (result_port[unit]),
      .result_block (result_block[unit]),
      .result_tag   (result_tag[unit])
    );
  end

  // output registers
  logic [ROUND_UNITS-1:0] hit [2];
  logic [127:0] pick_block [2];
  logic [3:0]   pick_tag   [2];
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pick_block[port] = '0;
      pick_tag[port] = '0;
      for (int unit = 0; unit < ROUND_UNITS; unit++) begin
        hit[port][unit] = result_valid[unit] && result_port[unit] == 1'(port);
        pick_block[port] |= {128{hit[port][unit]}} & result_block[unit];
        pick_tag[port] |= {4{hit[port][unit]}} & result_tag[unit];
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_output
    logic         output_clk;
    logic [127:0] block;
    logic [3:0]   tag;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (|hit[port]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      block <= pick_block[port];
      tag <= pick_tag[port];
    end

    assign ks_block[port] = block;
    assign ks_tag[port] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ks_valid <= 2'b00;
    end else begin
      for (int port = 0; port < 2; port++) begin
        ks_valid[port] <= |hit[port];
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

  // phase is an argument, so that the assertion samples it
  function automatic logic in_slot(input logic port, input logic [4:0] at);
    for (int unit = 0; unit < ROUND_UNITS; unit++) begin
      if (at == 5'(SLOT_PHASE[port][unit])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_slot_check
    slot_check: assert property (@(posedge clk) disable iff (checks_off) req_valid[port] |-> in_slot(1'(port), phase))
      else $error("keystream_engine: request on port %0d outside its slot (phase %0d)", port, $sampled(phase));
  end
`endif

endmodule
