module hec13 #(
  parameter int WIDTH = 51
) (
  input  logic [WIDTH-1:0] data,
  output logic [12:0]      hec
);

  import weft_pkg::*;

  // the 12-bit remainder of the data by the generator polynomial, then the
  // parity of data and remainder; the code is linear, so it is the xor of the
  // codes of the data's set bits
  function automatic logic [12:0] code(input logic [WIDTH-1:0] value);
    logic [11:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = value[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ HEC_POLYNOMIAL;
      end
    end
    return {remainder, ^value ^ ^remainder};
  endfunction

  // the data bits that each code bit depends on
  function automatic logic [WIDTH-1:0] row(input int code_bit);
    logic [WIDTH-1:0] one_hot;
    logic [12:0]      column;
    row = '0;
    for (int i = 0; i < WIDTH; i++) begin
      one_hot = '0;
      one_hot[i] = 1'b1;
      column = code(one_hot);
      row[i] = column[code_bit];
    end
  endfunction

  // each code bit is a balanced xor tree of its data bits; the bit-serial
  // division, written out, gave a chain of some 20 xors on the longest bit
  for (genvar code_bit = 0; code_bit < 13; code_bit++) begin : g_code
    localparam logic [WIDTH-1:0] ROW = row(code_bit);

    assign hec[code_bit] = ^(data & ROW);
  end

endmodule
