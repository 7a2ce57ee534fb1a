diff -ruN a/tests/formal/scan_inv_mode_miter.sv b/tests/formal/scan_inv_mode_miter.sv
--- a/tests/formal/scan_inv_mode_miter.sv
+++ b/tests/formal/scan_inv_mode_miter.sv
@@ -16,6 +16,7 @@
   input         desc_fof,
   input         desc_lof,
   input         desc_inv_mode,
+  input         desc_pol_inv,
   input  [15:0] desc_line_period,
   input  [3:0]  desc_start_lines,
   input  [4:0]  desc_count,
@@ -47,6 +48,7 @@
     .desc_fof         (desc_fof),
     .desc_lof         (desc_lof),
     .desc_inv_mode    (desc_inv_mode),
+    .desc_pol_inv     (desc_pol_inv),
     .desc_line_period (desc_line_period),
     .desc_start_lines (desc_start_lines),
     .desc_count       (desc_count),
@@ -73,6 +75,7 @@
     .desc_fof         (desc_fof),
     .desc_lof         (desc_lof),
     .desc_inv_mode    (desc_inv_mode),
+    .desc_pol_inv     (desc_pol_inv),
     .desc_line_period (desc_line_period),
     .desc_start_lines (desc_start_lines),
     .desc_count       (desc_count),
@@ -107,9 +110,9 @@
   reg         later_line;
   reg  [1:0]  latches;
 
-  wire [30:0] head;
+  wire [31:0] head;
 
-  assign head = {desc_words, desc_fof, desc_lof, desc_inv_mode, desc_line_period, desc_start_lines};
+  assign head = {desc_pol_inv, desc_words, desc_fof, desc_lof, desc_inv_mode, desc_line_period, desc_start_lines};
 
   always @(posedge clk) begin
     started    <= started | rst;
