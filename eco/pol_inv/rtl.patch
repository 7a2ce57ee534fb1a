diff -ru a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -19,7 +19,7 @@
   output        apb_pslverr,
 
   output        cfg_req,
-  output [41:0] cfg_hold,
+  output [42:0] cfg_hold,
   input         cfg_ack,
 
   output        access_req,
@@ -48,6 +48,7 @@
 
   reg         od_en;
   reg         inv_mode;
+  reg         pol_inv;
   reg  [3:0]  start_lines;
   reg  [7:0]  width8;
   reg  [11:0] height;
@@ -55,7 +56,7 @@
 
   reg         cfg_dirty;
   reg         cfg_req_q;
-  reg  [41:0] cfg_hold_q;
+  reg  [42:0] cfg_hold_q;
   reg         access_req_q;
   reg  [43:0] access_hold_q;
 
@@ -165,10 +166,12 @@
     if (apb_rst) begin
       od_en       <= 1'b0;
       inv_mode    <= 1'b0;
+      pol_inv     <= 1'b0;
       start_lines <= START_LINES_DEFAULT;
     end else if (write_ctrl) begin
       od_en       <= apb_pwdata[0];
       inv_mode    <= apb_pwdata[1];
+      pol_inv     <= apb_pwdata[2];
       start_lines <= apb_pwdata[11:8];
     end
   end
@@ -250,7 +253,7 @@
   );
 
   always @(posedge cfg_clock) begin
-    cfg_hold_q <= {od_en, inv_mode, start_lines_used, width8_used, height_used, line_period};
+    cfg_hold_q <= {pol_inv, od_en, inv_mode, start_lines_used, width8_used, height_used, line_period};
   end
 
   // ----------------------------------------------------------------------
@@ -260,7 +263,7 @@
   wire [31:0] read_data;
 
   assign read_data = apb_pwrite                 ? 32'd0 :
-                     hit_ctrl                   ? {20'd0, start_lines, 6'd0, inv_mode, od_en} :
+                     hit_ctrl                   ? {20'd0, start_lines, 5'd0, pol_inv, inv_mode, od_en} :
                      hit_geom                   ? {4'd0, height, 8'd0, width8} :
                      hit_period                 ? {16'd0, line_period} :
                      (hit_status & access_done) ? {23'd0, access_result[6], 2'd0, access_result[5:0]} :
diff -ru a/rtl/cfg_cdc.v b/rtl/cfg_cdc.v
--- a/rtl/cfg_cdc.v
+++ b/rtl/cfg_cdc.v
@@ -9,7 +9,7 @@
   input         scan_en,
 
   input         cfg_req,
-  input  [41:0] cfg_hold,
+  input  [42:0] cfg_hold,
   output        cfg_ack,
 
   input         access_req,
@@ -19,6 +19,7 @@
 
   output        cfg_od_en,
   output        cfg_inv_mode,
+  output        cfg_pol_inv,
   output [3:0]  cfg_start_lines,
   output [7:0]  cfg_width8,
   output [11:0] cfg_height,
@@ -43,7 +44,7 @@
   // Defaults
   // ----------------------------------------------------------------------
 
-  localparam [41:0] SHADOW_DEFAULT = {1'b0, 1'b0, 4'd4, 8'd135, 12'd2460, 16'd2999};
+  localparam [42:0] SHADOW_DEFAULT = {1'b0, 1'b0, 1'b0, 4'd4, 8'd135, 12'd2460, 16'd2999};
 
   localparam [1:0]  KIND_STATUS_READ  = 2'd0;
   localparam [1:0]  KIND_STATUS_CLEAR = 2'd1;
@@ -54,7 +55,7 @@
 
   reg         cfg_armed;
   reg         cfg_ack_q;
-  reg  [41:0] shadow;
+  reg  [42:0] shadow;
 
   reg         access_armed;
   reg         access_owed;
@@ -264,6 +265,7 @@
 
   assign cfg_od_en       = shadow[41];
   assign cfg_inv_mode    = shadow[40];
+  assign cfg_pol_inv     = shadow[42];
   assign cfg_start_lines = shadow[39:36];
   assign cfg_width8      = shadow[35:28];
   assign cfg_height      = shadow[27:16];
diff -ru a/rtl/dsi_unpack.v b/rtl/dsi_unpack.v
--- a/rtl/dsi_unpack.v
+++ b/rtl/dsi_unpack.v
@@ -16,6 +16,7 @@
 
   input         cfg_od_en,
   input         cfg_inv_mode,
+  input         cfg_pol_inv,
   input  [3:0]  cfg_start_lines,
   input  [7:0]  cfg_width8,
   input  [11:0] cfg_height,
@@ -40,6 +41,7 @@
   output [7:0]  frm_width8,
   output [11:0] frm_height,
   output        frm_inv_mode,
+  output        frm_pol_inv,
   output [15:0] frm_line_period,
   output [3:0]  frm_start_lines,
   output        fm_restart,
@@ -100,6 +102,7 @@
   reg  [11:0]  frame_height;
   reg  [8:0]   frame_beats;
   reg          frame_inv_mode;
+  reg          frame_pol_inv;
   reg  [15:0]  frame_line_period;
   reg  [3:0]   frame_start_lines;
   reg          use_prev;
@@ -433,6 +436,7 @@
     frame_height      <= cfg_height;
     frame_beats       <= cfg_beats;
     frame_inv_mode    <= cfg_inv_mode;
+    frame_pol_inv     <= cfg_pol_inv;
     frame_line_period <= cfg_line_period;
     frame_start_lines <= cfg_start_lines;
   end
@@ -618,6 +622,7 @@
   assign frm_width8       = frame_width8;
   assign frm_height       = frame_height;
   assign frm_inv_mode     = frame_inv_mode;
+  assign frm_pol_inv      = frame_pol_inv;
   assign frm_line_period  = frame_line_period;
   assign frm_start_lines  = frame_start_lines;
   assign fm_restart       = restart;
diff -ru a/rtl/ring_hub.v b/rtl/ring_hub.v
--- a/rtl/ring_hub.v
+++ b/rtl/ring_hub.v
@@ -12,6 +12,7 @@
   input         w_fof,
   input         w_lof,
   input         frm_inv_mode,
+  input         frm_pol_inv,
   input  [15:0] frm_line_period,
   input  [3:0]  frm_start_lines,
   output        ring_ok,
@@ -20,6 +21,7 @@
   output        desc_fof,
   output        desc_lof,
   output        desc_inv_mode,
+  output        desc_pol_inv,
   output [15:0] desc_line_period,
   output [3:0]  desc_start_lines,
   output [4:0]  desc_count,
@@ -287,6 +289,7 @@
   wire [31:0]  desc_new;
   wire [511:0] desc_entries;
   wire [31:0]  desc_head;
+  wire [15:0]  desc_pol_entries;
 
   assign desc_write = w_valid & w_last;
   assign desc_new   = {frm_start_lines, frm_line_period, frm_inv_mode, line_lof | w_lof, line_fof | w_fof, line_words};
@@ -307,6 +310,7 @@
   generate
     for (i = 0; i < 16; i = i + 1) begin : g_desc
       reg  [31:0] entry;
+      reg         entry_pol_inv;
       wire        entry_clk;
 
       clock_gate u_gate (
@@ -318,10 +322,12 @@
       );
 
       always @(posedge entry_clk) begin
-        entry <= desc_new;
+        entry         <= desc_new;
+        entry_pol_inv <= frm_pol_inv;
       end
 
       assign desc_entries[32*i+31:32*i] = entry;
+      assign desc_pol_entries[i]         = entry_pol_inv;
     end
   endgenerate
 
@@ -347,6 +353,7 @@
   assign desc_inv_mode    = desc_head[11];
   assign desc_line_period = desc_head[27:12];
   assign desc_start_lines = desc_head[31:28];
+  assign desc_pol_inv     = desc_pol_entries[desc_read_ptr];
   assign desc_count       = desc_stored;
   assign desc_lof_stored  = lof_stored != 5'd0;
 
diff -ru a/rtl/scan_ctrl.v b/rtl/scan_ctrl.v
--- a/rtl/scan_ctrl.v
+++ b/rtl/scan_ctrl.v
@@ -12,6 +12,7 @@
   input         desc_fof,
   input         desc_lof,
   input         desc_inv_mode,
+  input         desc_pol_inv,
   input  [15:0] desc_line_period,
   input  [3:0]  desc_start_lines,
   input  [4:0]  desc_count,
@@ -127,6 +128,7 @@
 
   reg         frame_pol;
   reg         frame_inv_mode;
+  reg         frame_pol_inv;
   reg  [1:0]  line_index;
 
   wire        line_pol;
@@ -135,17 +137,19 @@
     if (rst) begin
       frame_pol      <= 1'b0;
       frame_inv_mode <= 1'b0;
+      frame_pol_inv  <= 1'b0;
       line_index     <= 2'd0;
     end else if (frame_start) begin
       frame_pol      <= ~frame_pol;
       frame_inv_mode <= desc_inv_mode;
+      frame_pol_inv  <= desc_pol_inv;
       line_index     <= 2'd0;
     end else if (line_start) begin
       line_index     <= line_index + 2'd1;
     end
   end
 
-  assign line_pol = frame_pol ^ (frame_inv_mode ? line_index[1] : line_index[0]);
+  assign line_pol = frame_pol ^ frame_pol_inv ^ (frame_inv_mode ? line_index[1] : line_index[0]);
 
   // ------------------------------------------------------------------
   // Scan reads
diff -ru a/rtl/tcon_pixel.v b/rtl/tcon_pixel.v
--- a/rtl/tcon_pixel.v
+++ b/rtl/tcon_pixel.v
@@ -103,7 +103,7 @@
   // ------------------------------------------------------------------
 
   wire        cfg_req;
-  wire [41:0] cfg_hold;
+  wire [42:0] cfg_hold;
   wire        cfg_ack;
   wire        access_req;
   wire [43:0] access_hold;
@@ -112,6 +112,7 @@
 
   wire        cfg_od_en;
   wire        cfg_inv_mode;
+  wire        cfg_pol_inv;
   wire [3:0]  cfg_start_lines;
   wire [7:0]  cfg_width8;
   wire [11:0] cfg_height;
@@ -169,6 +170,7 @@
     .access_result    (access_result),
     .cfg_od_en        (cfg_od_en),
     .cfg_inv_mode     (cfg_inv_mode),
+    .cfg_pol_inv      (cfg_pol_inv),
     .cfg_start_lines  (cfg_start_lines),
     .cfg_width8       (cfg_width8),
     .cfg_height       (cfg_height),
@@ -205,6 +207,7 @@
   wire [7:0]  frm_width8;
   wire [11:0] frm_height;
   wire        frm_inv_mode;
+  wire        frm_pol_inv;
   wire [15:0] frm_line_period;
   wire [3:0]  frm_start_lines;
   wire        fm_restart;
@@ -221,6 +224,7 @@
     .dsi_sol          (dsi_sol),
     .cfg_od_en        (cfg_od_en),
     .cfg_inv_mode     (cfg_inv_mode),
+    .cfg_pol_inv      (cfg_pol_inv),
     .cfg_start_lines  (cfg_start_lines),
     .cfg_width8       (cfg_width8),
     .cfg_height       (cfg_height),
@@ -241,6 +245,7 @@
     .frm_width8       (frm_width8),
     .frm_height       (frm_height),
     .frm_inv_mode     (frm_inv_mode),
+    .frm_pol_inv      (frm_pol_inv),
     .frm_line_period  (frm_line_period),
     .frm_start_lines  (frm_start_lines),
     .fm_restart       (fm_restart),
@@ -390,6 +395,7 @@
   wire        desc_fof;
   wire        desc_lof;
   wire        desc_inv_mode;
+  wire        desc_pol_inv;
   wire [15:0] desc_line_period;
   wire [3:0]  desc_start_lines;
   wire [4:0]  desc_count;
@@ -423,6 +429,7 @@
     .w_fof            (w_fof),
     .w_lof            (w_lof),
     .frm_inv_mode     (frm_inv_mode),
+    .frm_pol_inv      (frm_pol_inv),
     .frm_line_period  (frm_line_period),
     .frm_start_lines  (frm_start_lines),
     .ring_ok          (ring_ok),
@@ -431,6 +438,7 @@
     .desc_fof         (desc_fof),
     .desc_lof         (desc_lof),
     .desc_inv_mode    (desc_inv_mode),
+    .desc_pol_inv     (desc_pol_inv),
     .desc_line_period (desc_line_period),
     .desc_start_lines (desc_start_lines),
     .desc_count       (desc_count),
@@ -451,6 +459,7 @@
     .desc_fof         (desc_fof),
     .desc_lof         (desc_lof),
     .desc_inv_mode    (desc_inv_mode),
+    .desc_pol_inv     (desc_pol_inv),
     .desc_line_period (desc_line_period),
     .desc_start_lines (desc_start_lines),
     .desc_count       (desc_count),
