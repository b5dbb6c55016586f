// the including bench declares pclk, APB_TIMEOUT and the apb_ nets

int passed = 0;
int failed = 0;

function automatic void check(input bit ok, input string what);
  if (ok) begin
    passed++;
  end else begin
    failed++;
    $display("FAIL: %s", what);
  end
endfunction

task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                   input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                   output bit timed_out);
  @(negedge pclk);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = data;
  apb_pstrb = write ? strobe : 4'd0;
  @(negedge pclk);
  apb_penable = 1'b1;
  timed_out = 1'b1;
  for (int cycle = 0; cycle < APB_TIMEOUT; cycle++) begin
    @(negedge pclk);
    if (apb_pready) begin
      timed_out = 1'b0;
      break;
    end
  end
  read_data = apb_prdata;
  error = apb_pslverr;
  @(negedge pclk);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
endtask

task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                         input string what, input logic [3:0] strobe = 4'hf);
  logic [31:0] read_data;
  bit error;
  bit timed_out;
  apb(1'b1, address, data, strobe, read_data, error, timed_out);
  check(!timed_out && error == expect_error,
        $sformatf("%s: write 0x%03h gave pslverr %0b (time-out %0b), expected %0b",
                  what, address, error, timed_out, expect_error));
endtask

task automatic read_reg(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                        input string what);
  logic [31:0] read_data;
  bit error;
  bit timed_out;
  apb(1'b0, address, '0, 4'd0, read_data, error, timed_out);
  check(!timed_out && error == expect_error && (expect_error || read_data == expected),
        $sformatf("%s: read 0x%03h gave 0x%08h, pslverr %0b (time-out %0b), expected 0x%08h, %0b",
                  what, address, read_data, error, timed_out, expected, expect_error));
endtask

task automatic wait_status(input logic [31:0] status);
  logic [31:0] read_data;
  bit error;
  bit timed_out;
  for (int tries = 0; tries < 50; tries++) begin
    apb(1'b0, 12'h004, '0, 4'd0, read_data, error, timed_out);
    if (read_data == status) begin
      return;
    end
  end
  check(1'b0, $sformatf("STATUS never reached 0x%0h", status));
endtask
