--- a/rtl/array_axi_slave.sv
+++ b/rtl/array_axi_slave.sv
@@ -2,7 +2,7 @@
 // It serves one transfer at a time and holds a write's address, data and strobes until the
 // response. A write to a mapped address flips the request toggle one AXI cycle after its second
 // handshake, and BVALID rises once the acknowledge toggle from the core domain matches it again.
-// A read returns the class table, STATUS or INFO two edges after its handshake.
+// A read returns the class table, STATUS, INFO or VECTOR_COUNT two edges after its handshake.
 module array_axi_slave
   import signal_pkg::*;
 (
@@ -30,6 +30,7 @@
   input  logic [31:0] class_word,
   input  logic        drop_flag,
   input  logic [15:0] drop_count,
+  input  logic [31:0] vector_count,
   output logic        axi_reset_q,
   output logic        request_toggle,
   output logic [12:2] write_address,
@@ -42,6 +43,7 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [10:0] STATUS_WORD = 11'h040;
   localparam logic [9:0] STATUS_INFO_PAIR = 10'h020;
+  localparam logic [10:0] VECTOR_COUNT_WORD = 11'h042;
   localparam logic [31:0] INFO = {8'h00, 8'(LATENCY), 8'(FOLD), 8'(LANES)};
 
   logic [12:0] write_addr_q;
@@ -98,7 +100,8 @@
   assign write_mapped = write_addr_q[1:0] == '0 && (write_class || write_status || write_tile);
 
   assign read_class = read_addr_q[12:6] == '0;
-  assign read_register = read_addr_q[12:3] == STATUS_INFO_PAIR;
+  assign read_register = read_addr_q[12:3] == STATUS_INFO_PAIR
+                      || read_addr_q[12:2] == VECTOR_COUNT_WORD;
   assign read_mapped = read_addr_q[1:0] == '0 && (read_class || read_register);
 
   // Transfer sequence
@@ -203,6 +206,8 @@
   always_comb begin
     if (!read_addr_q[8]) begin
       read_value = class_word;
+    end else if (read_addr_q[3]) begin
+      read_value = vector_count;
     end else if (read_addr_q[2]) begin
       read_value = INFO;
     end else begin
--- a/rtl/array_vector_count.sv
+++ b/rtl/array_vector_count.sv
@@ -0,0 +1,17 @@
+// VECTOR_COUNT register: vectors accepted since the end of the last core reset, modulo 2^32
+module array_vector_count (
+  input  logic        clk,
+  input  logic        core_reset_q,
+  input  logic        accept,
+  output logic [31:0] vector_count
+);
+
+  always_ff @(posedge clk) begin
+    if (core_reset_q) begin
+      vector_count <= '0;
+    end else if (accept) begin
+      vector_count <= vector_count + 32'd1;
+    end
+  end
+
+endmodule
--- a/rtl/signal_array.f
+++ b/rtl/signal_array.f
@@ -13,6 +13,7 @@
 rtl/array_row_sum.sv
 rtl/array_score_out.sv
 rtl/array_status.sv
+rtl/array_vector_count.sv
 rtl/array_axi_slave.sv
 rtl/array_cfg_bus.sv
 rtl/signal_array.sv
--- a/rtl/signal_array.sv
+++ b/rtl/signal_array.sv
@@ -76,6 +76,7 @@
   logic [31:0]           class_word;
   logic                  drop_flag;
   logic [15:0]           drop_count;
+  logic [31:0]           vector_count;
 
   // Scan: chain 4c + i enters tile (0, c) on its chain i and leaves tile (3, c)
   logic [4:0][3:0][3:0]  scan_link;
@@ -170,6 +171,14 @@
     .drop_count   (drop_count)
   );
 
+  // VECTOR_COUNT register
+  array_vector_count u_vector_count (
+    .clk          (clk),
+    .core_reset_q (core_reset_q),
+    .accept       (accept),
+    .vector_count (vector_count)
+  );
+
   // AXI4-Lite slave
   array_axi_slave u_axi_slave (
     .axi_clk            (axi_clk),
@@ -196,6 +205,7 @@
     .class_word         (class_word),
     .drop_flag          (drop_flag),
     .drop_count         (drop_count),
+    .vector_count       (vector_count),
     .axi_reset_q        (axi_reset_q),
     .request_toggle     (request_toggle),
     .write_address      (write_address),
