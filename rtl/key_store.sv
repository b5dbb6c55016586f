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

  // loaded flags
  logic loaded_load;
  logic loaded_clk;

  assign loaded_load = load_write || !rst_n;

  clock_gate u_loaded_gate (
    .clk         (clk),
    .enable      (loaded_load),
    .test_enable (scan_en),
    .gated_clk   (loaded_clk)
  );

  always_ff @(posedge loaded_clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded[load_addr] <= 1'b1;
    end
  end

  logic         access;
  logic [127:0] sram_rdata;

  assign access = rd_en || load_write;

  sram_256x128 u_sram (
    .clk     (clk),
    .ce      (access),
    .we      (load_write),
    .addr    (rd_en ? rd_addr : load_addr),
    .wdata   (load_key),
    .rdata   (sram_rdata),
    .scan_en (scan_en)
  );

  // read data register
  // The macro output changes only on an edge that clocks the macro, so the
  // register loads in the cycle after each access and holds otherwise.
  logic accessed;
  logic read_load;
  logic read_clk;

  always_ff @(posedge clk) begin
    accessed <= access;
  end

  assign read_load = accessed || !rst_n;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= sram_rdata;
  end

endmodule
