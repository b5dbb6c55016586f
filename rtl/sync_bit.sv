module sync_bit #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES < 2) begin : g_bad_stages
    $error("sync_bit: STAGES must be 2 or more");
  end

  logic [WIDTH-1:0] sample;
  logic [WIDTH-1:0] stage [STAGES-1];

  always_ff @(posedge clk) begin
    sample <= d;
    stage[0] <= sample;
    for (int i = 1; i < STAGES - 1; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-2];

endmodule
