--- a/tests/lane/lane_tb.sv
+++ b/tests/lane/lane_tb.sv
@@ -41,6 +41,7 @@
   logic [1:0]        ploam_release_toggle [2];
   logic              sdu_sent [2];
   logic              nokey_drop [2];
+  logic              key3_drop [2];
   logic              desc_take [2];
   logic              desc_drop [2];
   logic              byte_pop [2];
@@ -135,6 +136,7 @@
       .desc_take           (desc_take[p]),
       .desc_drop           (desc_drop[p]),
       .nokey_drop          (nokey_drop[p]),
+      .key3_drop           (key3_drop[p]),
       .key_rd_en           (key_rd_en),
       .key_rd_addr         (key_rd_addr),
       .key_rd_data         (key_rd_data),
@@ -339,6 +341,8 @@
   int dropped [2];
   int sent_pulses [2];
   int drop_pulses [2];
+  int key3_pulses [2];
+  int double_pulses [2];
   int ignored_pulses [2];
   int received [2];
 
@@ -720,7 +724,7 @@
       end else begin
         `NOTE(CHECK_OUTPUTS_KNOWN, !$isunknown({tx_valid[p], tx_sof[p], tx_data[p], desc_take[p], desc_drop[p],
                                                byte_pop[p], map_open[p], map_ignored[p], sdu_sent[p],
-                                               nokey_drop[p], ploam_release_toggle[p]}),
+                                               nokey_drop[p], key3_drop[p], ploam_release_toggle[p]}),
               $sformatf("port %0d tx %b %b %h", p, tx_valid[p], tx_sof[p], tx_data[p]));
         monitor(p, tx_valid[p], tx_sof[p], tx_data[p]);
       end
@@ -749,6 +753,8 @@
         end
         sent_pulses[p] += int'(sdu_sent[p]);
         drop_pulses[p] += int'(nokey_drop[p]);
+        key3_pulses[p] += int'(key3_drop[p]);
+        double_pulses[p] += int'(nokey_drop[p] && key3_drop[p]);
         ignored_pulses[p] += int'(map_ignored[p]);
         feed(p);
       end
@@ -1423,6 +1429,7 @@
 
   task automatic test_keys();
     int expected_drops = 0;
+    int expected_key3 = 0;
     pon_expected[0] = '0;
     load_key_entry(0, 3, 1, 128'h000102030405060708090a0b0c0d0e0f);
     start_lane(0, 0);
@@ -1439,6 +1446,7 @@
       endcase
       if (pending[0][$].drop) begin
         expected_drops++;
+        expected_key3 += int'(pending[0][$].key == 3);
       end
       if (i == 30) begin
         while (pending[0].size() != 0) begin
@@ -1454,9 +1462,16 @@
       @(negedge clk);
     end
     wait_cycles(20000);
-    check(dropped[0] == expected_drops && drop_pulses[0] == expected_drops,
-          $sformatf("keys: %0d sdus dropped, %0d nokey_drop pulses, %0d expected", dropped[0], drop_pulses[0],
-                    expected_drops));
+    check(expected_drops == 25 && expected_key3 == 10,
+          $sformatf("keys: %0d drops planned, %0d of them with key index 3", expected_drops, expected_key3));
+    check(dropped[0] == expected_drops, $sformatf("keys: %0d sdus dropped, %0d expected", dropped[0], expected_drops));
+    check(drop_pulses[0] == expected_drops - expected_key3,
+          $sformatf("keys: %0d nokey_drop pulses, %0d expected", drop_pulses[0], expected_drops - expected_key3));
+    check(key3_pulses[0] == expected_key3,
+          $sformatf("keys: %0d key3_drop pulses, %0d expected", key3_pulses[0], expected_key3));
+    check(double_pulses[0] == 0 && drop_pulses[1] + key3_pulses[1] == 0,
+          $sformatf("keys: %0d cycles with both pulses, %0d pulses on the idle port", double_pulses[0],
+                    drop_pulses[1] + key3_pulses[1]));
     finish_sdus(0, "keys");
     check_category(CHECK_DROP_DECISION);
     check_category(CHECK_PAYLOAD_BYTES);
--- a/tests/test_modes/test_modes_tb.sv
+++ b/tests/test_modes/test_modes_tb.sv
@@ -505,7 +505,7 @@
     int sof_expected = (weft_model::CODEWORDS - START_CODEWORD) * weft_model::CODEWORD_CYCLES;
 
     wait_status(32'h3);
-    read_reg(12'h000, 32'h5754_0001, 1'b0, "ID");
+    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
     for (int lane = 0; lane < 2; lane++) begin
       write_reg(12'h110 + 12'(8 * lane), PON_ID[lane][31:0], 1'b0, "PON_ID_LO");
       write_reg(12'h114 + 12'(8 * lane), 32'(PON_ID[lane][50:32]), 1'b0, "PON_ID_HI");
@@ -557,6 +557,8 @@
     read_reg(12'h150, 32'd2, 1'b0, "SDU_SENT1");
     read_reg(12'h144, 32'd0, 1'b0, "NOKEY_DROP0");
     read_reg(12'h154, 32'd0, 1'b0, "NOKEY_DROP1");
+    read_reg(12'h14c, 32'd0, 1'b0, "KEY3_DROP0");
+    read_reg(12'h15c, 32'd0, 1'b0, "KEY3_DROP1");
   endtask
 
   // cases
--- a/tests/top/bridge_tb.sv
+++ b/tests/top/bridge_tb.sv
@@ -75,6 +75,7 @@
   logic [1:0][50:0] pon_id;
   logic [1:0]       sdu_sent = '0;
   logic [1:0]       nokey_drop = '0;
+  logic [1:0]       key3_drop = '0;
   logic [1:0]       map_ignored = '0;
   logic [1:0]       load_valid;
   logic [7:0]       load_addr;
@@ -137,6 +138,7 @@
     .pon_id            (pon_id),
     .sdu_sent          (sdu_sent),
     .nokey_drop        (nokey_drop),
+    .key3_drop         (key3_drop),
     .map_ignored       (map_ignored),
     .key_staging       (key_staging),
     .load_valid        (load_valid),
@@ -209,12 +211,14 @@
       case (kind)
         0: sdu_sent[port] = 1'b1;
         1: nokey_drop[port] = 1'b1;
-        default: map_ignored[port] = 1'b1;
+        2: map_ignored[port] = 1'b1;
+        default: key3_drop[port] = 1'b1;
       endcase
       @(negedge lclk);
       sdu_sent = '0;
       nokey_drop = '0;
       map_ignored = '0;
+      key3_drop = '0;
     end
   endtask
 
@@ -240,7 +244,7 @@
 
   // register access
   task automatic test_registers();
-    read_reg(12'h000, 32'h5754_0001, 1'b0, "ID");
+    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
     read_reg(12'h004, 32'h0000_0003, 1'b0, "STATUS");
     write_reg(12'h000, 32'h1, 1'b1, "ID is read-only");
     write_reg(12'h004, 32'h1, 1'b1, "STATUS is read-only");
@@ -285,6 +289,16 @@
     read_reg(12'h150, 32'd0, 1'b0, "SDU_SENT1");
     write_reg(12'h140, 32'h0, 1'b1, "SDU_SENT0 is read-only");
     read_reg(12'h140, 32'd3, 1'b0, "SDU_SENT0 after write");
+    pulse_lane_event(3, 0, 4);
+    pulse_lane_event(3, 1, 7);
+    read_reg(12'h14c, 32'd4, 1'b0, "KEY3_DROP0");
+    read_reg(12'h15c, 32'd7, 1'b0, "KEY3_DROP1");
+    read_reg(12'h144, 32'd0, 1'b0, "NOKEY_DROP0 apart from KEY3_DROP0");
+    read_reg(12'h154, 32'd2, 1'b0, "NOKEY_DROP1 apart from KEY3_DROP1");
+    write_reg(12'h14c, 32'h0, 1'b1, "KEY3_DROP0 is read-only");
+    write_reg(12'h15c, 32'h0, 1'b1, "KEY3_DROP1 is read-only");
+    read_reg(12'h15c, 32'd7, 1'b0, "KEY3_DROP1 after write");
+    test_key3_wrap();
 
     // FCLK registers
     read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU reset");
@@ -306,6 +320,19 @@
     read_reg(12'h404, 32'h1_0000, 1'b0, "LENGTH_DROP0 past 16 bits");
   endtask
 
+  // the counters are preloaded near their top, since 2^32 pulses take too long to simulate
+  task automatic test_key3_wrap();
+    @(negedge lclk);
+    u_lregs.counter[0][3] = 32'hffff_fffe;
+    u_lregs.counter[1][3] = 32'hffff_ffff;
+    pulse_lane_event(3, 0, 3);
+    pulse_lane_event(3, 1, 1);
+    read_reg(12'h14c, 32'd1, 1'b0, "KEY3_DROP0 wraps");
+    read_reg(12'h15c, 32'd0, 1'b0, "KEY3_DROP1 wraps");
+    pulse_lane_event(3, 1, 2);
+    read_reg(12'h15c, 32'd2, 1'b0, "KEY3_DROP1 counts on after the wrap");
+  endtask
+
   // key load through the LCLK bridge
   task automatic test_key_load();
     int loads_before;
@@ -367,11 +394,15 @@
     read_reg(12'h100, '0, 1'b1, "LANE_CTRL with LCLK in reset");
     write_reg(12'h020, 32'h0, 1'b1, "KEY_LOAD with LCLK in reset");
     read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU with LCLK in reset");
-    read_reg(12'h000, 32'h5754_0001, 1'b0, "ID with LCLK in reset");
+    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID with LCLK in reset");
+    read_reg(12'h14c, '0, 1'b1, "KEY3_DROP0 with LCLK in reset");
+    read_reg(12'h15c, '0, 1'b1, "KEY3_DROP1 with LCLK in reset");
     lrst_n = 1'b1;
     wait_status(32'h3);
     read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL cleared by LCLK reset");
     read_reg(12'h140, 32'h0, 1'b0, "SDU_SENT0 cleared by LCLK reset");
+    read_reg(12'h14c, 32'h0, 1'b0, "KEY3_DROP0 cleared by LCLK reset");
+    read_reg(12'h15c, 32'h0, 1'b0, "KEY3_DROP1 cleared by LCLK reset");
 
     @(negedge fclk);
     frst_n = 1'b0;
@@ -462,7 +493,7 @@
         end
       join
       check(!timed_out && error, "access cut by a PCLK reset ends with an error");
-      read_reg(12'h000, 32'h5754_0001, 1'b0, "ID after PCLK reset");
+      read_reg(12'h000, 32'h5754_0002, 1'b0, "ID after PCLK reset");
       write_reg(12'h11c, 32'(i), 1'b0, "LCLK write after PCLK reset");
       read_reg(12'h11c, 32'(i), 1'b0, "LCLK read after PCLK reset");
     end
@@ -474,13 +505,19 @@
     prst_n = 1'b0;
     repeat (4) @(negedge pclk);
     prst_n = 1'b1;
-    read_reg(12'h000, 32'h5754_0001, 1'b0, "ID in the first cycle after a PCLK reset");
+    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID in the first cycle after a PCLK reset");
     @(negedge pclk);
     lrst_n = 1'b0;
     repeat (4) @(negedge pclk);
     lrst_n = 1'b1;
     write_reg(12'h104, 32'd5, 1'b0, "FRAME_PHASE0 in the first cycle after an LCLK reset");
     read_reg(12'h104, 32'd5, 1'b0, "FRAME_PHASE0 after an LCLK reset");
+    pulse_lane_event(3, 1, 2);
+    @(negedge pclk);
+    lrst_n = 1'b0;
+    repeat (4) @(negedge pclk);
+    lrst_n = 1'b1;
+    read_reg(12'h15c, 32'h0, 1'b0, "KEY3_DROP1 in the first cycle after an LCLK reset");
     @(negedge pclk);
     frst_n = 1'b0;
     repeat (4) @(negedge pclk);
--- a/tests/top/top_tb.sv
+++ b/tests/top/top_tb.sv
@@ -213,7 +213,7 @@
 
   // reset and the register map
   task automatic test_registers();
-    read_reg(12'h000, 32'h5754_0001, 1'b0, "ID");
+    read_reg(12'h000, 32'h5754_0002, 1'b0, "ID");
     read_reg(12'h004, 32'h3, 1'b0, "STATUS");
     write_reg(12'h004, 32'h0, 1'b1, "STATUS is read-only");
     read_reg(12'h00c, '0, 1'b1, "unmapped PCLK address");
@@ -228,6 +228,9 @@
     write_reg(12'h114, 32'(PON_ID[50:32]), 1'b0, "PON_ID0_HI");
     read_reg(12'h114, 32'(PON_ID[50:32]), 1'b0, "PON_ID0_HI");
     write_reg(12'h144, 32'h0, 1'b1, "NOKEY_DROP0 is read-only");
+    write_reg(12'h14c, 32'h0, 1'b1, "KEY3_DROP0 is read-only");
+    write_reg(12'h15c, 32'h0, 1'b1, "KEY3_DROP1 is read-only");
+    read_reg(12'h14c, 32'h0, 1'b0, "KEY3_DROP0 after reset");
     read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU after reset");
     write_reg(12'h400, 32'd64, 1'b0, "MAX_SDU");
     read_reg(12'h400, 32'd64, 1'b0, "MAX_SDU");
@@ -298,6 +301,7 @@
     send_sdu(long_payload, 1'b0, 2'd0, 7'd3, 16'h1235);
     send_sdu(secret_payload, 1'b0, 2'd2, 7'd5, 16'h0777);
     send_sdu(secret_payload, 1'b0, 2'd1, 7'd5, 16'h0555);
+    send_sdu(secret_payload, 1'b0, 2'd3, 7'd5, 16'h0333);
 
     for (int i = 0; i < 40 && (sof_index < 0 || lane_count < sof_index + 400); i++) begin
       wait_lclk(100);
@@ -343,7 +347,11 @@
             "encrypted SDU payload differs from the plain text");
     end
     read_reg(12'h140, 32'd2, 1'b0, "SDU_SENT0");
+    {header[0], header[1], header[2], header[3], header[4], header[5]} = {14'd32, 2'd3, 16'h0333, 16'h0000};
+    check(lane_find(header, 0) < 0, "no XGEM frame of the SDU with key index 3");
     read_reg(12'h144, 32'd1, 1'b0, "NOKEY_DROP0, key index 2 never loaded");
+    read_reg(12'h14c, 32'd1, 1'b0, "KEY3_DROP0, one SDU with key index 3");
+    read_reg(12'h15c, 32'd0, 1'b0, "KEY3_DROP1");
     read_reg(12'h404, 32'd1, 1'b0, "LENGTH_DROP0, 72 bytes above MAX_SDU");
     read_reg(12'h408, 32'd0, 1'b0, "LENGTH_DROP1");
   endtask
@@ -369,8 +377,11 @@
     write_reg(12'h020, 32'h5, 1'b1, "KEY_LOAD with LCLK in reset");
     read_reg(12'h400, 32'd4096, 1'b0, "MAX_SDU with LCLK in reset");
     read_reg(12'h018, 32'habf7_1588, 1'b0, "KEY2 with LCLK in reset");
+    read_reg(12'h14c, '0, 1'b1, "KEY3_DROP0 with LCLK in reset");
+    read_reg(12'h15c, '0, 1'b1, "KEY3_DROP1 with LCLK in reset");
     lrst_n = 1'b1;
     wait_status(32'h3);
+    read_reg(12'h14c, 32'h0, 1'b0, "KEY3_DROP0 cleared by LCLK reset");
     read_reg(12'h100, 32'h0, 1'b0, "LANE_CTRL after LCLK reset");
     read_reg(12'h104, 32'h0, 1'b0, "FRAME_PHASE0 after LCLK reset");
     check(dut.u_key0.loaded == '0, "keys marked not loaded after LCLK reset");
