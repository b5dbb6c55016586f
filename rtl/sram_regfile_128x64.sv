module sram_regfile_128x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  // each port is clocked only in a cycle that accesses it, and never in shift
  logic write_enable;
  logic read_enable;
  logic gated_wclk;
  logic gated_rclk;

  assign write_enable = wen && !scan_en;
  assign read_enable = ren && !scan_en;

  clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_wclk)
  );

  clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_wclk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ('1),
    .rclk      (gated_rclk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
