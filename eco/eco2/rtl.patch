diff -ru a/rtl/egress_fifo.sv b/rtl/egress_fifo.sv
--- a/rtl/egress_fifo.sv
+++ b/rtl/egress_fifo.sv
@@ -171,12 +171,13 @@
     assign macro_read[m] = read_issue && read_pointer[0] == m;
 
     sram_256x64 u_sram (
-      .clk    (clk),
-      .enable (macro_write[m] || macro_read[m]),
-      .write  (macro_write[m]),
-      .addr   (macro_write[m] ? write_pointer[8:1] : read_pointer[8:1]),
-      .wdata  (egress_write_data),
-      .rdata  (macro_rdata[m])
+      .clk     (clk),
+      .test_en (test_en),
+      .enable  (macro_write[m] || macro_read[m]),
+      .write   (macro_write[m]),
+      .addr    (macro_write[m] ? write_pointer[8:1] : read_pointer[8:1]),
+      .wdata   (egress_write_data),
+      .rdata   (macro_rdata[m])
     );
   end
 
diff -ru a/rtl/grid_memory.sv b/rtl/grid_memory.sv
--- a/rtl/grid_memory.sv
+++ b/rtl/grid_memory.sv
@@ -34,12 +34,13 @@
     assign bank_addr = write_hit[b] ? write_addr[7:0] : read_addr[7:0];
 
     sram_256x256 u_sram (
-      .clk    (clk),
-      .enable (write_hit[b] | read_hit[b]),
-      .write  (write_hit[b]),
-      .addr   (bank_addr),
-      .wdata  (write_data),
-      .rdata  (bank_data[b])
+      .clk     (clk),
+      .test_en (test_en),
+      .enable  (write_hit[b] | read_hit[b]),
+      .write   (write_hit[b]),
+      .addr    (bank_addr),
+      .wdata   (write_data),
+      .rdata   (bank_data[b])
     );
   end
 
diff -ru a/rtl/section_queue.sv b/rtl/section_queue.sv
--- a/rtl/section_queue.sv
+++ b/rtl/section_queue.sv
@@ -169,6 +169,7 @@
   // record macros, low and high halves
   sram_1r1w_128x64 u_record_low (
     .clk        (clk),
+    .test_en    (test_en),
     .read       (macro_read),
     .read_addr  (macro_read_addr),
     .rdata      (macro_rdata_low),
@@ -179,6 +180,7 @@
 
   sram_1r1w_128x64 u_record_high (
     .clk        (clk),
+    .test_en    (test_en),
     .read       (macro_read),
     .read_addr  (macro_read_addr),
     .rdata      (macro_rdata_high),
diff -ru a/rtl/sram_1r1w_128x64.sv b/rtl/sram_1r1w_128x64.sv
--- a/rtl/sram_1r1w_128x64.sv
+++ b/rtl/sram_1r1w_128x64.sv
@@ -1,5 +1,6 @@
 module sram_1r1w_128x64 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        read,
   input  logic [6:0]  read_addr,
   output logic [63:0] rdata,
@@ -8,12 +9,30 @@
   input  logic [63:0] wdata
 );
 
+  // port clocks, each running only in cycles that use its port
+  logic read_clk;
+  logic write_clk;
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read),
+    .test_enable (test_en),
+    .gated_clk   (read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write),
+    .test_enable (test_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read),
     .raddr_in  (read_addr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write),
     .waddr_in  (write_addr),
     .wdata_in  (wdata),
diff -ru a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -1,5 +1,6 @@
 module sram_256x256 (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -7,8 +8,18 @@
   output logic [255:0] rdata
 );
 
+  // macro clock, running only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff -ru a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,5 +1,6 @@
 module sram_256x64 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -7,8 +8,18 @@
   output logic [63:0] rdata
 );
 
+  // macro clock, running only in cycles that access the macro
+  logic macro_clk;
+
+  clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_en),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
