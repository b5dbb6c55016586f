module hec13 #(
  parameter int WIDTH = 51
) (
  input  logic [WIDTH-1:0] data,
  output logic [12:0]      hec
);

  import weft_pkg::*;

  logic [11:0] remainder;
  logic        feedback;

  always_comb begin
    remainder = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = data[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ HEC_POLYNOMIAL;
      end
    end
    hec = {remainder, ^data ^ ^remainder};
  end

endmodule
