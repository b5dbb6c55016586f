diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 1ea52d9..73b15a9 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -49,7 +49,7 @@ module apb_regs #(
   localparam logic [11:0] KEY_LOAD = 12'h020;
   localparam logic [11:0] PLOAM_COMMIT = 12'h300;
 
-  localparam logic [31:0] ID_VALUE = 32'h5754_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5754_0002;
   localparam int PLOAM_WORDS = 12;
 
   // pin registers
diff --git a/rtl/lclk_regs.sv b/rtl/lclk_regs.sv
index c078a23..1cdf91c 100644
--- a/rtl/lclk_regs.sv
+++ b/rtl/lclk_regs.sv
@@ -17,6 +17,7 @@ module lclk_regs (
   output logic [1:0][50:0] pon_id,
   input  logic [1:0]       sdu_sent,
   input  logic [1:0]       nokey_drop,
+  input  logic [1:0]       key3_drop,
   input  logic [1:0]       map_ignored,
 
   input  logic [127:0]     key_staging,
@@ -37,9 +38,11 @@ module lclk_regs (
   localparam logic [11:0] SDU_SENT0 = 12'h140;
   localparam logic [11:0] NOKEY_DROP0 = 12'h144;
   localparam logic [11:0] MAP_IGNORED0 = 12'h148;
+  localparam logic [11:0] KEY3_DROP0 = 12'h14c;
   localparam logic [11:0] SDU_SENT1 = 12'h150;
   localparam logic [11:0] NOKEY_DROP1 = 12'h154;
   localparam logic [11:0] MAP_IGNORED1 = 12'h158;
+  localparam logic [11:0] KEY3_DROP1 = 12'h15c;
 
   localparam logic [9:0] LAST_CODEWORD = 10'd626;
 
@@ -84,7 +87,7 @@ module lclk_regs (
   logic        load_port;
   logic [1:0]  loading;
   logic        write_enable;
-  logic [31:0] counter [2][3];
+  logic [31:0] counter [2][4];
 
   always_comb begin
     access_error = 1'b0;
@@ -110,6 +113,10 @@ module lclk_regs (
         access_data = counter[0][2];
         access_error = write;
       end
+      KEY3_DROP0: begin
+        access_data = counter[0][3];
+        access_error = write;
+      end
       SDU_SENT1: begin
         access_data = counter[1][0];
         access_error = write;
@@ -122,6 +129,10 @@ module lclk_regs (
         access_data = counter[1][2];
         access_error = write;
       end
+      KEY3_DROP1: begin
+        access_data = counter[1][3];
+        access_error = write;
+      end
       default: access_error = 1'b1;
     endcase
     if (write) begin
@@ -205,23 +216,25 @@ module lclk_regs (
   assign load_key = key_staging;
 
   // event counters, wrapping
-  logic [1:0] event_q [3];
+  logic [1:0] event_q [4];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_q[0] <= 2'b00;
       event_q[1] <= 2'b00;
       event_q[2] <= 2'b00;
+      event_q[3] <= 2'b00;
     end else begin
       event_q[0] <= sdu_sent;
       event_q[1] <= nokey_drop;
       event_q[2] <= map_ignored;
+      event_q[3] <= key3_drop;
     end
   end
 
   always_ff @(posedge clk) begin
     for (int port = 0; port < 2; port++) begin
-      for (int kind = 0; kind < 3; kind++) begin
+      for (int kind = 0; kind < 4; kind++) begin
         if (!rst_n) begin
           counter[port][kind] <= '0;
         end else if (event_q[kind][port]) begin
diff --git a/rtl/placement_scheduler.sv b/rtl/placement_scheduler.sv
index 8a163fc..da99cb0 100644
--- a/rtl/placement_scheduler.sv
+++ b/rtl/placement_scheduler.sv
@@ -16,6 +16,7 @@ module placement_scheduler
   output logic         desc_take,
   output logic         desc_drop,
   output logic         nokey_drop,
+  output logic         key3_drop,
 
   // key store
   output logic         key_rd_en,
@@ -293,11 +294,14 @@ module placement_scheduler
   assign desc_take = (d_sdu && !e_rest) || d_drop;
   assign desc_drop = d_drop;
 
+  // a dropped sdu with key index 3 is counted apart from one whose key is not loaded
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       nokey_drop <= 1'b0;
+      key3_drop <= 1'b0;
     end else begin
-      nokey_drop <= d_drop;
+      nokey_drop <= d_drop && e_key != 2'd3;
+      key3_drop <= d_drop && e_key == 2'd3;
     end
   end
 
diff --git a/rtl/weft_tc.sv b/rtl/weft_tc.sv
index 89efaa7..9f7bc7c 100644
--- a/rtl/weft_tc.sv
+++ b/rtl/weft_tc.sv
@@ -208,6 +208,7 @@ module weft_tc
   logic [1:0][50:0]       pon_id;
   logic [1:0]             sdu_sent;
   logic [1:0]             nokey_drop;
+  logic [1:0]             key3_drop;
   logic [1:0]             map_ignored;
   logic [1:0]             load_valid;
   logic [7:0]             load_addr;
@@ -270,6 +271,7 @@ module weft_tc
     .pon_id            (pon_id),
     .sdu_sent          (sdu_sent),
     .nokey_drop        (nokey_drop),
+    .key3_drop         (key3_drop),
     .map_ignored       (map_ignored),
     .key_staging       (key_staging),
     .load_valid        (load_valid),
@@ -413,6 +415,7 @@ module weft_tc
     .desc_take           (desc_take[0]),
     .desc_drop           (desc_drop[0]),
     .nokey_drop          (nokey_drop[0]),
+    .key3_drop           (key3_drop[0]),
     .key_rd_en           (key_rd_en[0]),
     .key_rd_addr         (key_rd_addr[0]),
     .key_rd_data         (key_rd_data[0]),
@@ -536,6 +539,7 @@ module weft_tc
     .desc_take           (desc_take[1]),
     .desc_drop           (desc_drop[1]),
     .nokey_drop          (nokey_drop[1]),
+    .key3_drop           (key3_drop[1]),
     .key_rd_en           (key_rd_en[1]),
     .key_rd_addr         (key_rd_addr[1]),
     .key_rd_data         (key_rd_data[1]),
