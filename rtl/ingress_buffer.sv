module ingress_buffer (
  input  logic             fclk,
  input  logic             frst_n,
  input  logic             lclk,
  input  logic             lrst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic [7:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tdest,
  input  logic [24:0]      s_axis_tuser,

  input  logic [12:0]      max_sdu,
  output logic [1:0]       length_drop,

  output logic [1:0]       desc_valid,
  output logic [1:0][12:0] desc_len,
  output logic [1:0][15:0] desc_port_id,
  output logic [1:0][6:0]  desc_onu,
  output logic [1:0][1:0]  desc_key,
  input  logic [1:0]       desc_take,
  input  logic [1:0]       desc_drop,

  output logic [1:0]       byte_valid,
  output logic [1:0][7:0]  byte_data,
  input  logic [1:0]       byte_pop,

  output logic             fclk_side_ready,
  output logic             lclk_side_ready
);

  // fclk side to lclk side
  logic [1:0][7:0][47:0] slot;
  logic [1:0][3:0]       commit_gray;
  logic                  fclk_link;

  // lclk side to fclk side
  logic [1:0][9:0]       free_gray;
  logic [1:0][3:0]       release_gray;
  logic [1:0][9:0]       known_last;
  logic [1:0][3:0]       known_count;
  logic [1:0]            lclk_state;
  logic                  lclk_up;
  logic [1:0]            caught_up;
  logic                  linked;

  // ring ports
  logic [1:0][3:0]       ring_wen;
  logic [6:0]            ring_waddr;
  logic [63:0]           ring_wdata;
  logic [1:0][3:0]       ring_ren;
  logic [1:0][6:0]       ring_raddr;
  logic [1:0][3:0][63:0] ring_rdata;

  ingress_write u_write (
    .fclk            (fclk),
    .frst_n          (frst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tuser    (s_axis_tuser),
    .max_sdu         (max_sdu),
    .length_drop     (length_drop),
    .ring_wen        (ring_wen),
    .ring_waddr      (ring_waddr),
    .ring_wdata      (ring_wdata),
    .slot            (slot),
    .commit_gray     (commit_gray),
    .fclk_link       (fclk_link),
    .fclk_side_ready (fclk_side_ready),
    .free_gray       (free_gray),
    .release_gray    (release_gray),
    .known_last      (known_last),
    .known_count     (known_count),
    .lclk_state      (lclk_state),
    .lclk_up         (lclk_up)
  );

  ingress_link u_link (
    .lclk            (lclk),
    .lrst_n          (lrst_n),
    .fclk_link       (fclk_link),
    .caught_up       (caught_up),
    .lclk_state      (lclk_state),
    .lclk_up         (lclk_up),
    .linked          (linked),
    .lclk_side_ready (lclk_side_ready)
  );

  ingress_read u_read0 (
    .lclk         (lclk),
    .lrst_n       (lrst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .linked       (linked),
    .commit_gray  (commit_gray[0]),
    .slot         (slot[0]),
    .desc_valid   (desc_valid[0]),
    .desc_len     (desc_len[0]),
    .desc_port_id (desc_port_id[0]),
    .desc_onu     (desc_onu[0]),
    .desc_key     (desc_key[0]),
    .desc_take    (desc_take[0]),
    .desc_drop    (desc_drop[0]),
    .byte_valid   (byte_valid[0]),
    .byte_data    (byte_data[0]),
    .byte_pop     (byte_pop[0]),
    .ring_ren     (ring_ren[0]),
    .ring_raddr   (ring_raddr[0]),
    .ring_rdata   (ring_rdata[0]),
    .free_gray    (free_gray[0]),
    .release_gray (release_gray[0]),
    .known_last   (known_last[0]),
    .known_count  (known_count[0]),
    .caught_up    (caught_up[0])
  );

  ingress_read u_read1 (
    .lclk         (lclk),
    .lrst_n       (lrst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .linked       (linked),
    .commit_gray  (commit_gray[1]),
    .slot         (slot[1]),
    .desc_valid   (desc_valid[1]),
    .desc_len     (desc_len[1]),
    .desc_port_id (desc_port_id[1]),
    .desc_onu     (desc_onu[1]),
    .desc_key     (desc_key[1]),
    .desc_take    (desc_take[1]),
    .desc_drop    (desc_drop[1]),
    .byte_valid   (byte_valid[1]),
    .byte_data    (byte_data[1]),
    .byte_pop     (byte_pop[1]),
    .ring_ren     (ring_ren[1]),
    .ring_raddr   (ring_raddr[1]),
    .ring_rdata   (ring_rdata[1]),
    .free_gray    (free_gray[1]),
    .release_gray (release_gray[1]),
    .known_last   (known_last[1]),
    .known_count  (known_count[1]),
    .caught_up    (caught_up[1])
  );

  // ring of each port, address bits 8 and 7 select the bank
  sram_regfile_128x64 u_ring0_0 (
    .wclk    (fclk),
    .wen     (ring_wen[0][0]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[0][0]),
    .raddr   (ring_raddr[0]),
    .rdata   (ring_rdata[0][0]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring0_1 (
    .wclk    (fclk),
    .wen     (ring_wen[0][1]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[0][1]),
    .raddr   (ring_raddr[0]),
    .rdata   (ring_rdata[0][1]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring0_2 (
    .wclk    (fclk),
    .wen     (ring_wen[0][2]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[0][2]),
    .raddr   (ring_raddr[0]),
    .rdata   (ring_rdata[0][2]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring0_3 (
    .wclk    (fclk),
    .wen     (ring_wen[0][3]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[0][3]),
    .raddr   (ring_raddr[0]),
    .rdata   (ring_rdata[0][3]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring1_0 (
    .wclk    (fclk),
    .wen     (ring_wen[1][0]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[1][0]),
    .raddr   (ring_raddr[1]),
    .rdata   (ring_rdata[1][0]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring1_1 (
    .wclk    (fclk),
    .wen     (ring_wen[1][1]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[1][1]),
    .raddr   (ring_raddr[1]),
    .rdata   (ring_rdata[1][1]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring1_2 (
    .wclk    (fclk),
    .wen     (ring_wen[1][2]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[1][2]),
    .raddr   (ring_raddr[1]),
    .rdata   (ring_rdata[1][2]),
    .scan_en (scan_en)
  );

  sram_regfile_128x64 u_ring1_3 (
    .wclk    (fclk),
    .wen     (ring_wen[1][3]),
    .waddr   (ring_waddr),
    .wdata   (ring_wdata),
    .rclk    (lclk),
    .ren     (ring_ren[1][3]),
    .raddr   (ring_raddr[1]),
    .rdata   (ring_rdata[1][3]),
    .scan_en (scan_en)
  );

endmodule
