--- a/tb/tb_weft_tc.sv
+++ b/tb/tb_weft_tc.sv
@@ -3,7 +3,7 @@
 module tb_weft_tc;
   import weft_model::*;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5754_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5754_0002;
   localparam int RESET_MAX_SDU = 4096;
   localparam int RING_WORDS = 512;
   localparam int DESCRIPTORS = 8;
@@ -22,6 +22,8 @@
   localparam logic [11:0] ADDRESS_FRAME_PHASE = 12'h104;
   localparam logic [11:0] ADDRESS_PON_ID = 12'h110;
   localparam logic [11:0] ADDRESS_COUNTERS = 12'h140;
+  localparam logic [11:0] ADDRESS_KEY3_DROP0 = 12'h14C;
+  localparam logic [11:0] ADDRESS_KEY3_DROP1 = 12'h15C;
   localparam logic [11:0] ADDRESS_PLOAM = 12'h200;
   localparam logic [11:0] ADDRESS_PLOAM_COMMIT = 12'h300;
   localparam logic [11:0] ADDRESS_MAX_SDU = 12'h400;
@@ -136,6 +138,7 @@
   );
 
   string test_name = "workload";
+  string test_names [$];
   int round_units = 0;
   longint lclk_count = 0;
   bit checking = 1'b0;
@@ -661,7 +664,7 @@
     if (address == ADDRESS_KEY_LOAD) return DOMAIN_LCLK;
     if (address >= ADDRESS_LANE_CTRL && address <= ADDRESS_LANE_CTRL + 8) return DOMAIN_LCLK;
     if (address >= ADDRESS_PON_ID && address <= ADDRESS_PON_ID + 12) return DOMAIN_LCLK;
-    if ((address >= 12'h140 && address <= 12'h148) || (address >= 12'h150 && address <= 12'h158)) begin
+    if ((address >= 12'h140 && address <= 12'h14C) || (address >= 12'h150 && address <= 12'h15C)) begin
       read_only = 1'b1;
       return DOMAIN_LCLK;
     end
@@ -759,13 +762,13 @@
     if (address == ADDRESS_PLOAM_COMMIT) return {28'b0, 2'(lanes[1].ploam_owned), 2'(lanes[0].ploam_owned)};
     if (address == ADDRESS_MAX_SDU) return {19'b0, max_sdu};
     if (address == ADDRESS_LENGTH_DROP || address == ADDRESS_LENGTH_DROP + 4) return length_drop[address[3]];
-    if (address >= 12'h140 && address <= 12'h158) begin
+    if (address >= 12'h140 && address <= 12'h15C) begin
       int p = address[4];
       case (address[3:2])
         2'd0: return lanes[p].sdu_sent;
         2'd1: return lanes[p].nokey_drop;
         2'd2: return lanes[p].map_ignored;
-        default: ;
+        default: return lanes[p].key3_drop;
       endcase
     end
     known = 1'b0;
@@ -953,9 +956,11 @@
     apb_check(ADDRESS_COUNTERS + 0);
     apb_check(ADDRESS_COUNTERS + 4);
     apb_check(ADDRESS_COUNTERS + 8);
+    apb_check(ADDRESS_KEY3_DROP0);
     apb_check(ADDRESS_COUNTERS + 16);
     apb_check(ADDRESS_COUNTERS + 20);
     apb_check(ADDRESS_COUNTERS + 24);
+    apb_check(ADDRESS_KEY3_DROP1);
     apb_check(ADDRESS_LENGTH_DROP);
     apb_check(ADDRESS_LENGTH_DROP + 4);
     apb_check(ADDRESS_PLOAM_COMMIT);
@@ -1053,8 +1058,9 @@
       $display("lane %0d: %0d sdus, %0d payload bytes, %0d idle frames of %0d bytes, %0d headers;%s", p,
                lanes[p].sdu_sent, lanes[p].payload_bytes, lanes[p].idle_frames, lanes[p].idle_bytes, lanes[p].headers,
                line);
-      $display("port %0d counters: %0d sent, %0d without a key, %0d map accesses ignored, %0d discarded for length",
-               p, lanes[p].sdu_sent, lanes[p].nokey_drop, lanes[p].map_ignored, length_drop[p]);
+      $display("port %0d counters: %0d sent, %0d without a key, %0d with key index 3, %0d map accesses ignored, %0d %s",
+               p, lanes[p].sdu_sent, lanes[p].nokey_drop, lanes[p].key3_drop, lanes[p].map_ignored, length_drop[p],
+               "discarded for length");
     end
   endtask
 
@@ -1074,6 +1080,10 @@
     drain(drain_limit);
     check_counters();
     report_cases();
+    if (test_names.size() > 0) begin
+      restart_bench();
+      return;
+    end
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1083,6 +1093,31 @@
     $finish;
   endtask
 
+  // bench state back to its start, for the next run in the same simulation, which begins with a power-up
+  task automatic restart_bench();
+    checking = 1'b0;
+    traffic = TRAFFIC_OFF;
+    traffic_ports = 2'b11;
+    traffic_backlog = 3000;
+    traffic_sdus = DESCRIPTORS;
+    traffic_jitter = 0;
+    next_length = '{-1, -1};
+    source_gap = 0;
+    source_cuts = 0;
+    source_hold = 1'b0;
+    source_hold_between = 1'b0;
+    source_paused = 1'b0;
+    source_pause_beats = 0;
+    for (int p = 0; p < 2; p++) begin
+      planned[p].delete();
+      traffic_onu[p].delete();
+      traffic_key[p].delete();
+    end
+    map_ops.delete();
+    bwm_close_due = '0;
+    bwm_open_expected = '0;
+  endtask
+
   initial begin
     #(RUN_LIMIT_NS);
     $display("watchdog: run %s still going at %t", test_name, $realtime);
@@ -1412,9 +1447,7 @@
     wait_status(2'b11);
     for (int offset = 0; offset < 12; offset += 4) apb_check(ADDRESS_LANE_CTRL + 12'(offset));
     apb_check(ADDRESS_PON_ID);
-    for (int offset = 0; offset < 32; offset += 4) begin
-      if (offset % 16 != 12) apb_check(ADDRESS_COUNTERS + 12'(offset));
-    end
+    for (int offset = 0; offset < 32; offset += 4) apb_check(ADDRESS_COUNTERS + 12'(offset));
     load_traffic_keys(0, '{50, 51}, '{1, 2});
     load_traffic_keys(1, '{52, 53}, '{1, 1});
     configure_lane(0, 626);
@@ -1631,6 +1664,81 @@
     finish_run(30000);
   endtask
 
+  // key drops by cause on both ports, with an lclk reset alone between two rounds of them
+
+  task automatic send_keyed(input int port, input int onu, input int key_indices []);
+    foreach (key_indices[i]) send(make_sdu(port, $urandom_range(200, 20), key_indices[i], onu));
+  endtask
+
+  function automatic void expect_drops(input int port, input int unloaded, input int key3, input string when);
+    if (lanes[port].nokey_drop != unloaded || lanes[port].key3_drop != key3) begin
+      fail($sformatf("port %0d %s: the model counts %0d unloaded-key and %0d key-index-3 drops, expected %0d and %0d",
+                     port, when, lanes[port].nokey_drop, lanes[port].key3_drop, unloaded, key3));
+    end
+  endfunction
+
+  task automatic run_key_drop();
+    int ticket;
+    common_start(622, 623);
+    apb_check(ADDRESS_ID);
+    apb_write(ADDRESS_KEY3_DROP0, 32'h1);
+    apb_write(ADDRESS_KEY3_DROP1, 32'h1);
+    apb_check(ADDRESS_KEY3_DROP0);
+    apb_check(ADDRESS_KEY3_DROP1);
+    load_traffic_keys(0, '{70, 71}, '{1, 2});
+    load_traffic_keys(1, '{72, 73}, '{2, 1});
+    traffic = TRAFFIC_MIX;
+    wait_backlog(1000);
+    start_lanes();
+
+    // a different count in each counter, with drops back to back and of both kinds in a row
+    traffic = TRAFFIC_OFF;
+    send_keyed(0, 70, '{3, 2, 0, 3, 3, 1, 2});
+    send_keyed(1, 72, '{1, 1, 3, 2, 1, 0, 1});
+    drain(20000);
+    expect_drops(0, 2, 3, "in the first round");
+    expect_drops(1, 4, 1, "in the first round");
+    check_counters();
+
+    // traffic with drops of both kinds, cut by the reset
+    traffic_onu[0].push_back(70);
+    traffic_key[0].push_back(3);
+    traffic_onu[1].push_back(74);
+    traffic_key[1].push_back(1);
+    traffic = TRAFFIC_MIX;
+    wait_lclk(2000);
+    pause_source_mid(8);
+    if (lanes[0].key3_drop + lanes[1].nokey_drop == 0) fail("no drops in the traffic ahead of the reset");
+    lclk_reset_begin();
+    repeat (16) @(negedge fclk);
+    resume_source();
+    repeat (4) @(negedge pclk);
+    apb_check_value(ADDRESS_STATUS, 32'h2);
+    apb_check(ADDRESS_KEY3_DROP0);
+    apb_check(ADDRESS_KEY3_DROP1);
+    apb_check(ADDRESS_COUNTERS + 4);
+    apb_check(ADDRESS_ID);
+    prepare_first_access(1'b0, ADDRESS_KEY3_DROP0, '0, CHECK_MODEL, ticket);
+    lclk_reset_end();
+    apb_wait(ticket);
+    wait_status(2'b11);
+    check_counters();
+
+    // the key of onu 70 index 1 was loaded before the reset only
+    load_traffic_keys(0, '{71}, '{2});
+    load_traffic_keys(1, '{72, 73}, '{2, 1});
+    configure_lane(0, 626);
+    configure_lane(1, 625);
+    start_lanes();
+    send_keyed(0, 70, '{1, 3, 0, 1, 1});
+    send_keyed(1, 73, '{3, 3, 2, 0});
+    drain(20000);
+    expect_drops(0, 3, 1, "after the reset");
+    expect_drops(1, 1, 2, "after the reset");
+    if (source_cuts != 1) fail($sformatf("%0d sdus cut by the reset, expected 1", source_cuts));
+    finish_run(20000);
+  endtask
+
   // test modes
 
   bit sclk_run = 1'b0;
@@ -1852,9 +1960,26 @@
     finish_run(30000);
   endtask
 
+  // +test=a,b runs a and then b in one simulation
   initial begin
+    string list = test_name;
+    int first = 0;
     $timeformat(-9, 3, " ns", 0);
-    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test=%s", list));
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        test_names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    while (test_names.size() > 0) begin
+      test_name = test_names.pop_front();
+      $display("run %s from %t", test_name, $realtime);
+      run_test();
+    end
+  end
+
+  task automatic run_test();
     case (test_name)
       "workload": run_workload();
       "lrst": run_lrst();
@@ -1868,12 +1993,13 @@
       "oversize": run_oversize();
       "control": run_control();
       "test_modes": run_test_modes();
+      "key_drop": run_key_drop();
       default: begin
         $display("unknown run %s", test_name);
         $display("BENCH FAIL");
         $finish;
       end
     endcase
-  end
+  endtask
 
 endmodule
--- a/tb/weft_model.sv
+++ b/tb/weft_model.sv
@@ -309,6 +309,7 @@
     // expected counters
     int unsigned sdu_sent;
     int unsigned nokey_drop;
+    int unsigned key3_drop;
     int unsigned map_ignored;
     longint payload_bytes;
 
@@ -367,6 +368,7 @@
     lanes[p].header_message_end.delete();
     lanes[p].sdu_sent = 0;
     lanes[p].nokey_drop = 0;
+    lanes[p].key3_drop = 0;
     lanes[p].map_ignored = 0;
   endfunction
 
@@ -730,8 +732,9 @@
   // head of the port's queue, after the sdus that the scheduler drops for their key
   function automatic sdu_record next_sdu(input int p);
     while (lanes[p].queue.size() > 0 && lanes[p].queue[0].drop_key) begin
-      void'(lanes[p].queue.pop_front());
-      lanes[p].nokey_drop++;
+      sdu_record dropped = lanes[p].queue.pop_front();
+      if (dropped.key_index == 3) lanes[p].key3_drop++;
+      else lanes[p].nokey_drop++;
     end
     return lanes[p].queue.size() > 0 ? lanes[p].queue[0] : null;
   endfunction
