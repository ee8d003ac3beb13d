--- a/tb/signal_array_tb.sv
+++ b/tb/signal_array_tb.sv
@@ -14,6 +14,7 @@
   // Register map
   localparam logic [12:0] STATUS_ADDRESS = 13'h0100;
   localparam logic [12:0] INFO_ADDRESS = 13'h0104;
+  localparam logic [12:0] VECTOR_COUNT_ADDRESS = 13'h0108;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -205,6 +206,7 @@
   int last_accept;
   logic [15:0] drop_count;
   bit drop_flag;
+  logic [31:0] vector_count;
   bit exp_score_valid;
   logic [15:0] exp_score_value;
   logic [15:0] exp_score_id;
@@ -320,6 +322,7 @@
       last_accept = NONE;
       drop_count = 0;
       drop_flag = 0;
+      vector_count = 0;
       exp_score_valid = 0;
       exp_score_value = 0;
       exp_score_id = 0;
@@ -351,6 +354,7 @@
       if (stage_valid) begin
         if (last_accept == NONE || stage.v_edge - last_accept >= FOLD) begin
           last_accept = stage.v_edge;
+          vector_count++;
           flights.push_back(stage);
           accepted_edges.push_back(stage.v_edge);
           if (stage.tag >= 0)
@@ -521,6 +525,8 @@
       data = status_word();
     end else if (address == INFO_ADDRESS) begin
       data = info_word();
+    end else if (address == VECTOR_COUNT_ADDRESS) begin
+      data = vector_count;
     end else begin
       resp = SLVERR;
     end
@@ -1130,6 +1136,13 @@
       mismatch($sformatf("%s: BRESP %b, expected %b", what, results[tag].bresp, resp));
   endtask
 
+  task automatic expect_count(logic [31:0] expected, string what);
+    logic [31:0] data;
+    axi_read(VECTOR_COUNT_ADDRESS, data);
+    if (data !== expected)
+      mismatch($sformatf("VECTOR_COUNT 0x%08h %s, expected 0x%08h", data, what, expected));
+  endtask
+
   // Both resets, then the class table word 0 (entries 0 to 3 hold classes 0 to 3)
   task automatic start_up();
     /*verilator unroll_disable*/
@@ -1179,6 +1192,7 @@
     int all_tiles [$];
     int vectors;
     int start;
+    int count_reads [$];
     logic [31:0] data;
     /*verilator unroll_disable*/
     for (int t = 0; t < TILES; t++)
@@ -1194,6 +1208,12 @@
     measure_to = start + FOLD * vectors + 2 * LATENCY;
     latency_min = 1 << 30;
     latency_max = 0;
+
+    // VECTOR_COUNT reads spread over the run
+    /*verilator unroll_disable*/
+    for (int n = 0; n < 24; n++)
+      count_reads.push_back(read_op(VECTOR_COUNT_ADDRESS, start + n * FOLD * vectors / 24 + $urandom_range(0, 5)));
+
     /*verilator unroll_disable*/
     for (int n = 0; n < vectors; n++) begin
       void'(send(start + FOLD * n, 16'($urandom), random_features()));
@@ -1204,6 +1224,17 @@
     axi_read(STATUS_ADDRESS, data);
     if (data !== 32'h0)
       mismatch($sformatf("STATUS 0x%08h after traffic at FOLD spacing, expected 0", data));
+    expect_count(32'(vectors), "after the sustained run");
+    /*verilator unroll_disable*/
+    foreach (count_reads[n]) begin
+      int r;
+      int sent;
+      r = results.exists(count_reads[n]) ? results[count_reads[n]].read_edge : NONE;
+      sent = r < start ? 0 : (r - start) / FOLD + 1;
+      if (sent > vectors)
+        sent = vectors;
+      expect_read(count_reads[n], OKAY, 32'(sent), '1, $sformatf("VECTOR_COUNT read at AXI edge %0d of the sustained run", r));
+    end
     if (measured_scores != vectors)
       mismatch($sformatf("%0d scores for %0d vectors", measured_scores, vectors));
     if (measured_scores > 1) begin
@@ -1786,6 +1817,60 @@
     axi_read(STATUS_ADDRESS, data);
     if (data !== 0)
       mismatch($sformatf("STATUS 0x%08h with no vector sent", data));
+    expect_count(0, "with no vector sent");
+    count_by_read_edge();
+  endtask
+
+  // A read with its AR at R counts the vectors sampled up to R and none after
+  task automatic count_by_read_edge();
+    int count;
+    int tag;
+    int r;
+    count = 0;
+    load_all_weights(8'h00);
+    axi_wait();
+
+    // One vector at R + offset
+    /*verilator unroll_disable*/
+    for (int offset = -3; offset <= 3; offset++) begin
+      drain();
+      r = axi_edge_from(edge_now + 6);
+      void'(send(r + offset, {8'($urandom), 8'h00}, random_features()));
+      tag = read_op(VECTOR_COUNT_ADDRESS, r);
+      axi_wait();
+      drain();
+      if (!results.exists(tag) || results[tag].read_edge != r)
+        mismatch($sformatf("bench: the VECTOR_COUNT read was not accepted at edge %0d", r));
+      if (offset <= 0)
+        count++;
+      expect_read(tag, OKAY, 32'(count), '1, $sformatf("VECTOR_COUNT read at R with a vector at R %s %0d",
+                                                        offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+      if (offset > 0)
+        count++;
+    end
+
+    // A vector at R dropped behind one at R - 1
+    drain();
+    r = axi_edge_from(edge_now + 6);
+    void'(send(r - 1, {8'($urandom), 8'h00}, random_features()));
+    void'(send(r, {8'($urandom), 8'h00}, random_features()));
+    tag = read_op(VECTOR_COUNT_ADDRESS, r);
+    axi_wait();
+    drain();
+    count++;
+    expect_read(tag, OKAY, 32'(count), '1, "VECTOR_COUNT read at R with a vector dropped at R");
+
+    // Back-to-back reads against vectors every FOLD cycles
+    r = axi_edge_from(edge_now + 4);
+    /*verilator unroll_disable*/
+    for (int n = 0; n < 60; n++)
+      void'(send(r + FOLD * n + 1, {8'($urandom), 8'h00}, random_features()));
+    /*verilator unroll_disable*/
+    for (int n = 0; n < 24; n++)
+      void'(read_op(VECTOR_COUNT_ADDRESS, r + 1 + n % 3));
+    axi_wait();
+    drain();
+    expect_count(32'(count + 60), "after 60 vectors at FOLD spacing");
   endtask
 
   task automatic test_drops();
@@ -1810,6 +1895,7 @@
     axi_read(STATUS_ADDRESS, data);
     if (data !== 32'h0002_0001)
       mismatch($sformatf("STATUS 0x%08h after the window example, expected 0x00020001", data));
+    expect_count(2, "after the window example");
 
     // Write 1 to clear; writes that must not clear
     axi_write(STATUS_ADDRESS, 32'hFFFF_FFFE, 4'hF);
@@ -1821,6 +1907,7 @@
     axi_read(STATUS_ADDRESS, data);
     if (data !== 32'h0)
       mismatch($sformatf("STATUS 0x%08h after a clear", data));
+    expect_count(2, "after a STATUS clear");
 
     // Sustained burst at FOLD - 1 spacing scores every other vector
     e = edge_now + 4;
@@ -1831,6 +1918,7 @@
     axi_read(STATUS_ADDRESS, data);
     if (data !== 32'h0014_0001)
       mismatch($sformatf("STATUS 0x%08h after 40 vectors at FOLD - 1 spacing, expected 0x00140001", data));
+    expect_count(22, "after 40 vectors at FOLD - 1 spacing");
 
     // Every cycle: one in FOLD accepted
     e = edge_now + 4;
@@ -1838,13 +1926,17 @@
     for (int n = 0; n < 10 * FOLD; n++)
       void'(send(e + n, {8'(n), 8'h00}, random_features()));
     drain();
+    expect_count(32, "after a vector in every cycle");
 
-    // A drop decided at the edge where the clear lands is counted after it
+    // A drop decided at the edge where the clear lands is counted after it, and an accept
+    // decided there stays counted (offset 1)
     /*verilator unroll_disable*/
     for (int offset = -1; offset <= 1; offset++) begin
       logic [31:0] expected;
+      logic [31:0] count;
       axi_wait();
       drain();
+      axi_read(VECTOR_COUNT_ADDRESS, count);
       cycles($urandom_range(0, 3));
       w = axi_edge_from(edge_now + 2);
       tag = write_op(STATUS_ADDRESS, 32'h1, 4'h1, w);
@@ -1859,8 +1951,60 @@
       if (data !== expected)
         mismatch($sformatf("STATUS 0x%08h with a drop decided at W + %0d and the clear landing at W + 4, expected 0x%08h",
                            data, 4 + offset, expected));
+      expect_count(count + 1, $sformatf("with an accept decided at W + %0d and the clear landing at W + 4", 3 + offset));
       axi_write(STATUS_ADDRESS, 32'h1, 4'h1);
     end
+
+    // Core reset, then random gaps: every vector presented is counted once, accepted or dropped
+    count_after_core_reset();
+    drops_against_count(0);
+  endtask
+
+  // Core reset alone with no traffic: STATUS and VECTOR_COUNT read 0
+  task automatic count_after_core_reset();
+    int finish;
+    logic [31:0] data;
+    axi_wait();
+    drain();
+    finish = schedule_resets(1, 0, edge_now + 3, edge_now + 3, 2, 1);
+    run_to(finish + 1);
+    axi_read(STATUS_ADDRESS, data);
+    if (data !== 32'h0)
+      mismatch($sformatf("STATUS 0x%08h after a core reset", data));
+    expect_count(0, "after a core reset");
+  endtask
+
+  // Vectors at random gaps of 1 to FOLD + 1 cycles from a known count with STATUS clear:
+  // VECTOR_COUNT + DROP_COUNT must equal the vectors presented
+  task automatic drops_against_count(logic [31:0] count);
+    int e;
+    int last;
+    int accepted;
+    int presented;
+    logic [31:0] status;
+    logic [31:0] data;
+    e = edge_now + 4;
+    last = NONE;
+    accepted = 0;
+    presented = 0;
+    /*verilator unroll_disable*/
+    for (int n = 0; n < 60; n++) begin
+      void'(send(e, {8'($urandom), 8'h00}, random_features()));
+      if (last == NONE || e - last >= FOLD) begin
+        last = e;
+        accepted++;
+      end
+      presented++;
+      e += $urandom_range(1, FOLD + 1);
+    end
+    drain();
+    axi_read(STATUS_ADDRESS, status);
+    axi_read(VECTOR_COUNT_ADDRESS, data);
+    if (data !== count + 32'(accepted))
+      mismatch($sformatf("VECTOR_COUNT 0x%08h after %0d accepts from 0x%08h", data, accepted, count));
+    if (data - count + 32'(status[31:16]) !== 32'(presented))
+      mismatch($sformatf("VECTOR_COUNT 0x%08h from 0x%08h and DROP_COUNT %0d for %0d vectors presented", data, count,
+                         status[31:16], presented));
   endtask
 
   // DROP_COUNT holds at 0xFFFF. With a vector in every cycle, FOLD - 1 of every FOLD are
@@ -1931,6 +2075,7 @@
     drain();
     expect_scored(tag, "vector after a reset");
     axi_read(STATUS_ADDRESS, data);
+    axi_read(VECTOR_COUNT_ADDRESS, data);
     axi_write(STATUS_ADDRESS, 32'h1, 4'h1);
   endtask
 
@@ -1979,6 +2124,7 @@
           run_to(finish);
           background_percent = 0;
           void'(read_op(STATUS_ADDRESS));
+          void'(read_op(VECTOR_COUNT_ADDRESS));
           void'(write_op(class_address(0), 32'h0000_00E4 | ($urandom & 32'hFFFF_FF00)));
           axi_wait();
           drain();
@@ -1987,25 +2133,28 @@
           check_after_reset(t, cls, k);
         end
 
-    // Vector, read and write in the first cycle after the reset ends
+    // Vector, read and write in the first cycle after the reset ends, with STATUS or
+    // VECTOR_COUNT as the read
     /*verilator unroll_disable*/
-    for (int form = 0; form < 8; form++) begin
+    for (int form = 0; form < 16; form++) begin
       int start;
       int finish;
       int core_finish;
       int tag;
       int t;
+      logic [12:0] address;
       background_percent = 40;
       cycles($urandom_range(2, 9));
       start = edge_now + 2;
-      finish = schedule_resets(core, axi, start, start, form % 2 ? 3 : 2, form / 4 + 1);
+      address = form < 8 ? STATUS_ADDRESS : VECTOR_COUNT_ADDRESS;
+      finish = schedule_resets(core, axi, start, start, form % 2 ? 3 : 2, form / 4 % 2 + 1);
       core_finish = core ? start + (form % 2 ? 3 : 2) - 1 : finish;
       if (form % 4 < 2) begin
-        tag = read_op(STATUS_ADDRESS, axi_edge_from(finish + 1));
+        tag = read_op(address, axi_edge_from(finish + 1));
         void'(write_op(class_address(0), 32'h0000_00E4 | ($urandom & 32'hFFFF_FF00)));
       end else begin
         void'(write_op(class_address(0), 32'h0000_00E4 | ($urandom & 32'hFFFF_FF00), 4'hF, axi_edge_from(finish + 1)));
-        tag = read_op(STATUS_ADDRESS);
+        tag = read_op(address);
       end
       void'(send(core_finish + 1, 16'h0300, random_features()));
       void'(send(core_finish + 2, 16'h0301, random_features()));
@@ -2020,6 +2169,29 @@
       t = tiles[form % 2];
       check_after_reset(t, form % 2, $urandom_range(0, 43));
     end
+
+    count_across_reset(core, axi);
+  endtask
+
+  // The core reset clears VECTOR_COUNT and the AXI reset leaves it
+  task automatic count_across_reset(bit core, bit axi);
+    int finish;
+    logic [31:0] previous;
+    logic [31:0] expected;
+    axi_wait();
+    drain();
+    axi_read(VECTOR_COUNT_ADDRESS, previous);
+    if (previous == 0)
+      mismatch("bench: no vector counted before the reset");
+    finish = schedule_resets(core, axi, edge_now + 3, edge_now + 3, 2, 1);
+    run_to(finish + 1);
+    expected = core ? 32'h0 : previous;
+    expect_count(expected, $sformatf("after the %s reset", core && axi ? "core and AXI" : core ? "core" : "AXI"));
+    /*verilator unroll_disable*/
+    for (int n = 0; n < 3; n++)
+      void'(send(edge_now + 4 + FOLD * n, {8'($urandom), 8'h00}, random_features()));
+    drain();
+    expect_count(expected + 3, "after three vectors");
   endtask
 
   task automatic test_errors();
@@ -2035,10 +2207,11 @@
     load_tiles(tiles, 1);
 
     // SLVERR writes, each followed by a score and a class read
-    // Unmapped words one address bit away from CLASS, STATUS or INFO, then misaligned ones
-    bad_writes = '{INFO_ADDRESS, 13'h0040, 13'h0080, 13'h00FC, 13'h0108, 13'h0110, 13'h0120, 13'h0140, 13'h0180,
-                   13'h0200, 13'h0300, 13'h0400, 13'h0500, 13'h0800, 13'h0900, 13'h0FFC, 13'h10B4, 13'h15FC,
-                   13'h1FFC, 13'h0001, 13'h0102, 13'h1503, 13'h1A02};
+    // Unmapped words one address bit away from CLASS, STATUS, INFO or VECTOR_COUNT, then misaligned ones
+    bad_writes = '{INFO_ADDRESS, VECTOR_COUNT_ADDRESS, 13'h0040, 13'h0080, 13'h00FC, 13'h010C, 13'h0110, 13'h0118,
+                   13'h0120, 13'h0128, 13'h0140, 13'h0148, 13'h0180, 13'h0188, 13'h0200, 13'h0300, 13'h0308,
+                   13'h0400, 13'h0500, 13'h0508, 13'h0800, 13'h0900, 13'h0908, 13'h0FFC, 13'h10B4, 13'h15FC,
+                   13'h1FFC, 13'h0001, 13'h0102, 13'h0109, 13'h010A, 13'h1503, 13'h1A02};
     /*verilator unroll_disable*/
     foreach (bad_writes[n]) begin
       tag = write_op(bad_writes[n], 32'hFFFF_FFFF);
@@ -2053,12 +2226,30 @@
     for (int n = 0; n < 8; n++)
       void'(send(e + FOLD * n, {8'($urandom), 8'h00}, random_features()));
     drain();
+    expect_count(8, "after SLVERR writes and 8 vectors");
+
+    // Writes to VECTOR_COUNT with vectors arriving as they would land, and a read beside one
+    e = axi_edge_from(edge_now + 4);
+    /*verilator unroll_disable*/
+    for (int n = 0; n < 8; n++)
+      void'(send(e + FOLD * n, {8'($urandom), 8'h00}, random_features()));
+    tag = write_op(VECTOR_COUNT_ADDRESS, 32'h0, 4'hF, e);
+    void'(write_op(VECTOR_COUNT_ADDRESS, 32'hFFFF_FFFF, 4'h1));
+    axi_wait();
+    drain();
+    expect_write(tag, SLVERR, "write of 0 to VECTOR_COUNT");
+    expect_count(16, "after writes to it");
+    tag = write_op(VECTOR_COUNT_ADDRESS, 32'h0, 4'hF, NONE, 0, 0, 1, VECTOR_COUNT_ADDRESS);
+    axi_wait();
+    expect_write(tag, SLVERR, "write to VECTOR_COUNT with a read beside it");
+    expect_read(tag, OKAY, 32'd16, '1, "VECTOR_COUNT read beside a write to it");
 
     // SLVERR reads
-    // Tile words and unmapped words one address bit away from CLASS, STATUS or INFO
-    bad_reads = '{13'h0040, 13'h0080, 13'h00FC, 13'h0108, 13'h0110, 13'h0120, 13'h0140, 13'h0180, 13'h0200,
-                  13'h0300, 13'h0400, 13'h0500, 13'h0800, 13'h0900, 13'h1000, 13'h10B0, 13'h1100, 13'h1104,
-                  13'h1FAC, 13'h0001, 13'h0103, 13'h0106};
+    // Tile words and unmapped words one address bit away from CLASS, STATUS, INFO or VECTOR_COUNT
+    bad_reads = '{13'h0040, 13'h0080, 13'h00FC, 13'h010C, 13'h0110, 13'h0118, 13'h0120, 13'h0128, 13'h0140,
+                  13'h0148, 13'h0180, 13'h0188, 13'h0200, 13'h0300, 13'h0308, 13'h0400, 13'h0500, 13'h0508,
+                  13'h0800, 13'h0900, 13'h0908, 13'h1000, 13'h10B0, 13'h1100, 13'h1104, 13'h1108, 13'h1FAC,
+                  13'h0001, 13'h0103, 13'h0106, 13'h0109, 13'h010A, 13'h010B};
     /*verilator unroll_disable*/
     foreach (bad_reads[n]) begin
       tag = read_op(bad_reads[n]);
@@ -2101,6 +2292,9 @@
     tag = write_op(STATUS_ADDRESS, 32'h1, 4'h1, NONE, 0, 0, 1, STATUS_ADDRESS);
     axi_wait();
     expect_read(tag, OKAY, 32'h0, '1, "STATUS read beside its clear");
+    tag = write_op(STATUS_ADDRESS, 32'h1, 4'h1, NONE, 0, 0, 1, VECTOR_COUNT_ADDRESS);
+    axi_wait();
+    expect_read(tag, OKAY, 32'd20, '1, "VECTOR_COUNT read beside a STATUS clear");
 
     // Late ready on responses, AW and W apart
     /*verilator unroll_disable*/
@@ -2236,6 +2430,7 @@
     axi_known = 0;
     stage_valid = 0;
     last_accept = NONE;
+    vector_count = 0;
     m_busy = 0;
     write_edge = NONE;
     b_due = NONE;
