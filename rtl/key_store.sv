module key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_key,
  output logic         load_done,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  output logic [255:0] loaded
);

  // a load waits for the first cycle without a read; address and key stay
  // stable at the inputs until load_done
  logic load_pending;
  logic load_write;

  assign load_write = (load_valid || load_pending) && !rd_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_pending <= (load_valid || load_pending) && rd_en;
      load_done <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (load_write) begin
      loaded[load_addr] <= 1'b1;
    end
  end

  logic [127:0] sram_rdata;

  sram_256x128 u_sram (
    .clk     (clk),
    .ce      (rd_en || load_write),
    .we      (load_write),
    .addr    (rd_en ? rd_addr : load_addr),
    .wdata   (load_key),
    .rdata   (sram_rdata),
    .scan_en (scan_en)
  );

  always_ff @(posedge clk) begin
    rd_data <= sram_rdata;
  end

endmodule
