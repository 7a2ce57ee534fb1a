diff -ruN a/tb/tcon_pixel_tb.sv b/tb/tcon_pixel_tb.sv
--- a/tb/tcon_pixel_tb.sv
+++ b/tb/tcon_pixel_tb.sv
@@ -19,6 +19,11 @@
   bit          lof;
   bit          use_prev;
   bit          inv_mode;
+  bit          pol_inv;
+  bit          alt_valid;
+  bit          alt_inv;
+  bit          alt_pol_inv;
+  bit          alt_is_new;
   int          line_period;
   int          start_lines;
   logic [23:0] pixel[];
@@ -253,6 +258,15 @@
   logic [31:0] reg_period = 32'd2999;
   int          settle_until = 0;
   int          last_sof_cycle = -100000;
+  bit          cfg_pol_inv = 0;
+
+  // Settings writes that may meet a frame start
+  localparam int MEET_WINDOW = 250;
+  bit          meet_watch = 0;
+  logic [31:0] ctrl_before = 32'h0000_0400;
+  int          ctrl_write_cycle = -100000;
+  int          meet_old = 0;
+  int          meet_new = 0;
 
   function automatic int cfg_width();
     int w8;
@@ -351,6 +365,10 @@
   int          fr_start_lines = 4;
   bit          fr_od_en = 0;
   bit          fr_inv = 0;
+  bit          fr_pol_inv = 0;
+  bit          fr_alt_valid = 0;
+  logic [31:0] fr_alt_ctrl;
+  bit          fr_alt_is_new = 0;
   bit          fr_use_prev = 0;
   bit          fr_complete = 0;
   int          fr_lines = 0;
@@ -403,6 +421,13 @@
   logic [24:0] motion_frames [0:767];
   logic [64:0] motion_expect [0:287];
   logic [1:0]  motion_pol [0:11];
+  bit          pol_run = 0;
+  logic [32:0] pol_settings [0:23];
+  logic [24:0] pol_frames [0:2559];
+  logic [64:0] pol_expect [0:959];
+  logic [1:0]  pol_file [0:39];
+  int          pol_word = 0;
+  int          pol_line = 0;
   int          model_set = 0;
   int          model_ref_line = 0;
   int          model_word = 0;
@@ -422,6 +447,11 @@
     r.lof         = (fr_lines == fr_height - 1);
     r.use_prev    = fr_use_prev;
     r.inv_mode    = fr_inv;
+    r.pol_inv     = fr_pol_inv;
+    r.alt_valid   = fr_alt_valid;
+    r.alt_inv     = fr_alt_ctrl[1];
+    r.alt_pol_inv = fr_alt_ctrl[2];
+    r.alt_is_new  = fr_alt_is_new;
     r.line_period = fr_period;
     r.start_lines = fr_start_lines;
     r.pixel       = new[fr_width];
@@ -544,6 +574,16 @@
     fr_start_lines = int'(reg_ctrl[11:8]);
     fr_od_en       = reg_ctrl[0];
     fr_inv         = reg_ctrl[1];
+    fr_pol_inv     = reg_ctrl[2];
+    fr_alt_valid   = 0;
+    if (meet_watch && cycle - ctrl_write_cycle < MEET_WINDOW) begin
+      // the copy of the last CTRL write may still be on its way
+      fr_alt_valid  = 1;
+      fr_alt_ctrl   = ctrl_before;
+      fr_alt_is_new = 0;
+      if (((ctrl_before ^ reg_ctrl) & ~32'h0000_0006) != 0)
+        fail("bench: a frame start meets a CTRL write that changes more than INV_MODE and POL_INV");
+    end
     fr_use_prev    = ref_prev_valid && fr_od_en && prev_codes != null &&
                      prev_codes.width == fr_width && prev_codes.height == fr_height;
     if (cycle < settle_until && cycle > settle_mark)
@@ -676,6 +716,11 @@
   bit          scan_frame_pol = 0;
   int          scan_n = 0;
   bit          scan_inv = 0;
+  bit          scan_pol_inv = 0;
+  bit          scan_alt_valid = 0;
+  bit          scan_alt_inv = 0;
+  bit          scan_alt_pol_inv = 0;
+  bit          scan_alt_is_new = 0;
   int          scan_eff = 1;
   int          scan_prev_start = 0;
   int          checked_lines = 0;
@@ -738,7 +783,8 @@
     int words, bad, gap, need;
     logic [23:0] seen_px;
     logic [7:0] ev, sb;
-    bit expected_pol;
+    bit expected_pol, alt_pol;
+    string other_set;
     if (exp_lines.size() == 0) begin
       fail($sformatf("sd_: line of %0d beats started at cycle %0d with no input line to match", sd_words.size(), sd_line_start));
       return;
@@ -756,6 +802,11 @@
       scan_frame_pol = !scan_frame_pol;
       scan_n = 0;
       scan_inv = r.inv_mode;
+      scan_pol_inv = r.pol_inv;
+      scan_alt_valid = r.alt_valid;
+      scan_alt_inv = r.alt_inv;
+      scan_alt_pol_inv = r.alt_pol_inv;
+      scan_alt_is_new = r.alt_is_new;
       scan_eff = (r.line_period > words + 2) ? r.line_period : words + 2;
       need = (r.start_lines > 1) ? r.start_lines : 1;
       if (sd_start_completed < r.seq + need && sd_start_lof_frame < r.frame_id)
@@ -771,9 +822,34 @@
     scan_prev_start = sd_line_start;
     if (r.lof && r.index > 0 && sd_start_completed > r.seq + 1)
       behind_count++;
-    expected_pol = scan_frame_pol ^ (scan_inv ? scan_n[1] : scan_n[0]);
+    expected_pol = scan_frame_pol ^ scan_pol_inv ^ (scan_inv ? scan_n[1] : scan_n[0]);
+
+    // A frame that met a settings copy takes one whole set, which its first differing line tells
+    if (scan_alt_valid) begin
+      alt_pol = scan_frame_pol ^ scan_alt_pol_inv ^ (scan_alt_inv ? scan_n[1] : scan_n[0]);
+      if (sd_line_pol == alt_pol && sd_line_pol != expected_pol) begin
+        scan_inv = scan_alt_inv;
+        scan_pol_inv = scan_alt_pol_inv;
+        expected_pol = alt_pol;
+        scan_alt_valid = 0;
+        if (scan_alt_is_new)
+          meet_new++;
+        else
+          meet_old++;
+      end else if (sd_line_pol == expected_pol && sd_line_pol != alt_pol) begin
+        scan_alt_valid = 0;
+        if (scan_alt_is_new)
+          meet_old++;
+        else
+          meet_new++;
+      end
+    end
+    other_set = "";
+    if (scan_alt_valid)
+      other_set = $sformatf(", nor %0d of INV_MODE %0d, POL_INV %0d", alt_pol, scan_alt_inv, scan_alt_pol_inv);
     if (sd_line_pol != expected_pol)
-      fail($sformatf("sd_pol: line %0d of frame %0d has polarity %0d, expected %0d", r.index, r.frame_id, sd_line_pol, expected_pol));
+      fail($sformatf("sd_pol: line %0d of frame %0d has polarity %0d, expected %0d (INV_MODE %0d, POL_INV %0d)%s",
+                     r.index, r.frame_id, sd_line_pol, expected_pol, scan_inv, scan_pol_inv, other_set));
 
     // Pixels
     bad = 0;
@@ -796,6 +872,22 @@
       end
     end
 
+    // Model files of the polarity sense
+    if (pol_run) begin
+      if (pol_line < 40 && sd_line_pol != pol_file[pol_line][0])
+        fail($sformatf("sd_pol: line %0d (frame %0d, line %0d) is %0d, the model's polarity file has %0d",
+                       pol_line, r.frame_id, r.index, sd_line_pol, pol_file[pol_line][0]));
+      for (int k = 0; k < sd_words.size(); k++) begin
+        if (pol_word < 960 && sd_words[k] !== pol_expect[pol_word][63:0]) begin
+          if (bad < 8)
+            fail($sformatf("sd_data: word %0d is %016h, the model's polarity-sense file has %016h", pol_word, sd_words[k], pol_expect[pol_word][63:0]));
+          bad++;
+        end
+        pol_word++;
+      end
+      pol_line++;
+    end
+
     // Reference model files
     if (model_run) begin
       if (model_line < 12 && sd_line_pol != ((model_set == 0) ? model_pol[model_line][0] : motion_pol[model_line][0]))
@@ -1153,8 +1245,11 @@
     if (result == 0 && waits != 0 && !fresh)
       fail($sformatf("apb: write of %03h took %0d wait states, expected none", addr, waits));
     if (result == 0) begin
-      if (addr == ADDR_CTRL)
-        reg_ctrl = data & 32'h0000_0F03;
+      if (addr == ADDR_CTRL) begin
+        ctrl_before = reg_ctrl;
+        ctrl_write_cycle = cyc;
+        reg_ctrl = data & 32'h0000_0F07;
+      end
       if (addr == ADDR_GEOM)
         reg_geom = data & 32'h0FFF_00FF;
       if (addr == ADDR_PERIOD)
@@ -1247,7 +1342,7 @@
 
   task automatic set_cfg(input bit od_en, input bit inv_mode, input int start_lines,
                          input int width8, input int height, input int line_period);
-    reg_write(ADDR_CTRL, {20'd0, 4'(start_lines), 6'd0, inv_mode, od_en});
+    reg_write(ADDR_CTRL, {20'd0, 4'(start_lines), 5'd0, cfg_pol_inv, inv_mode, od_en});
     reg_write(ADDR_GEOM, {4'd0, 12'(height), 8'd0, 8'(width8)});
     reg_write(ADDR_PERIOD, 32'(line_period));
   endtask
@@ -1276,6 +1371,8 @@
       p = motion_frames[frame_seed * 256 + y * 64 + k / 3][23:0];
     else if (source == 3)
       p = (frame_seed % 2 == 0) ? 24'h404040 : 24'h909090;
+    else if (source == 4)
+      p = pol_frames[frame_seed + y * 64 + k / 3][23:0];
     else
       p = texture(frame_seed, k / 3, y);
     return p[8 * (2 - (k % 3)) +: 8];
@@ -1692,7 +1789,7 @@
     logic [31:0] value;
     // unused fields and errors
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    reg_read_check(ADDR_CTRL, 32'h0000_0F03);
+    reg_read_check(ADDR_CTRL, 32'h0000_0F07);
     reg_write(ADDR_GEOM, 32'hFFFF_FFFF);
     reg_read_check(ADDR_GEOM, 32'h0FFF_00FF);
     reg_write(ADDR_PERIOD, 32'hFFFF_FFFF);
@@ -2169,6 +2266,326 @@
   endtask
 
   // ======================================================================
+  // Polarity sense
+  // ======================================================================
+
+  task automatic test_polarity();
+    bit missing;
+    int base, height;
+    logic [31:0] ctrl, geom, period;
+    for (int i = 0; i < 768; i++)
+      model_table[i] = {1'b1, 32'd0};
+    for (int i = 0; i < 24; i++)
+      pol_settings[i] = {1'b1, 32'd0};
+    for (int i = 0; i < 2560; i++)
+      pol_frames[i] = {1'b1, 24'd0};
+    for (int i = 0; i < 960; i++)
+      pol_expect[i] = {1'b1, 64'd0};
+    for (int i = 0; i < 40; i++)
+      pol_file[i] = 2'b10;
+    $readmemh("build/eco/pol_inv/src/tests/cases/model_table.hex", model_table);
+    $readmemh("build/eco/pol_inv/src/tests/cases/pol_inv_settings.hex", pol_settings);
+    $readmemh("build/eco/pol_inv/src/tests/cases/pol_inv_frames.hex", pol_frames);
+    $readmemh("build/eco/pol_inv/src/tests/cases/pol_inv_expect.hex", pol_expect);
+    $readmemh("build/eco/pol_inv/src/tests/cases/pol_inv_pol.hex", pol_file);
+    missing = 0;
+    for (int i = 0; i < 768; i++)
+      missing = missing | model_table[i][32];
+    for (int i = 0; i < 24; i++)
+      missing = missing | pol_settings[i][32];
+    for (int i = 0; i < 2560; i++)
+      missing = missing | pol_frames[i][24];
+    for (int i = 0; i < 960; i++)
+      missing = missing | pol_expect[i][64];
+    for (int i = 0; i < 40; i++)
+      missing = missing | pol_file[i][1];
+    if (missing) begin
+      fail("polarity: build/eco/pol_inv/src/tests/cases/pol_inv_*.hex or model_table.hex missing or short");
+      return;
+    end
+    load_table(1);
+
+    // frames of the model's case, each with its own settings
+    pol_run = 1;
+    base = 0;
+    for (int f = 0; f < 8; f++) begin
+      ctrl   = pol_settings[3 * f][31:0];
+      geom   = pol_settings[3 * f + 1][31:0];
+      period = pol_settings[3 * f + 2][31:0];
+      height = int'(geom[27:16]);
+      if (geom[7:0] != 8'd8) begin
+        fail($sformatf("polarity: frame %0d of the model's case is %0d pixels wide, the bench sends 64", f, 8 * geom[7:0]));
+        return;
+      end
+      if (f > 0)
+        wait_frame_started();
+      reg_write(ADDR_CTRL, ctrl);
+      reg_write(ADDR_GEOM, geom);
+      reg_write(ADDR_PERIOD, period);
+      for (int y = 0; y < height; y++)
+        push_line(4, base, y, 64, -1, y == 0, 1, 0, 0);
+      base += 64 * height;
+    end
+    drain(30000);
+    pol_run = 0;
+    if (pol_line != 40 || pol_word != 960)
+      fail($sformatf("polarity: %0d lines and %0d words compared with the model's files, expected 40 and 960", pol_line, pol_word));
+    check_status("polarity model", 1);
+    clear_status("polarity model");
+
+    pol_queued_phase();
+    pol_scan_copy_phase();
+  endtask
+
+  // Frames queued behind the last line of the frame before, with the sense and the mode changing
+  task automatic pol_queued_phase();
+    int heights[10] = '{2, 4, 1, 3, 4, 2, 3, 1, 4, 3};
+    bit inv[10]     = '{1, 0, 1, 1, 0, 0, 1, 0, 1, 0};
+    bit sense[10]   = '{1, 1, 0, 1, 0, 1, 1, 1, 0, 1};
+    behind_count = 0;
+    foreach (heights[f]) begin
+      if (f > 0)
+        wait_frame_started();
+      cfg_pol_inv = sense[f];
+      set_cfg(1, inv[f], (f % 3 == 0) ? 2 : 1, 8, heights[f], 700);
+      push_frame(1100 + f, 64, heights[f], 0);
+    end
+    drain(40000);
+    cfg_pol_inv = 0;
+    if (behind_count < 4)
+      fail($sformatf("polarity: only %0d frames were queued behind the last line of the frame before", behind_count));
+    check_status("polarity queued", 1);
+    clear_status("polarity queued");
+  endtask
+
+  // CTRL written in mid-frame at the input, while the scan is still lines behind: the frame
+  // in flight keeps its settings at the scan too, and the next frame takes the new ones
+  task automatic pol_scan_copy_phase();
+    int behind;
+    cfg_pol_inv = 0;
+    set_cfg(1, 0, 6, 8, 6, 300);
+    wait_cycles(600);
+    push_frame(1200, 64, 6, 0);
+    wait_frame_started();
+    for (int r = 0; r < 2; r++) begin
+      push_frame(1201 + 2 * r, 64, 6, 0);
+      wait_frame_started();
+      while (fr_lines < 2)
+        @(clk_tick);
+      behind = 0;
+      foreach (exp_lines[i])
+        if (exp_lines[i].frame_id < ref_frame_id)
+          behind++;
+      if (behind < 3)
+        fail($sformatf("bench: only %0d lines of the frames before are still to be sent at the CTRL write", behind));
+      cfg_pol_inv = !cfg_pol_inv;
+      reg_write(ADDR_CTRL, {20'd0, 4'd6, 5'd0, cfg_pol_inv, !reg_ctrl[1], 1'b1});
+      push_frame(1202 + 2 * r, 64, 6, 0);
+      wait_frame_started();
+    end
+    drain(40000);
+    cfg_pol_inv = 0;
+    check_status("polarity scan copy", 1);
+  endtask
+
+  // CTRL write without the settling wait, so that its copy can meet a frame start
+  task automatic meet_write(input logic [31:0] data);
+    logic [31:0] rd;
+    int result, waits;
+    bit down, up;
+    apb_access(1, ADDR_CTRL, data, rd, result, waits, down, up);
+    if (result != 0 || waits != 0) begin
+      fail($sformatf("apb: CTRL write returned result %0d after %0d wait states", result, waits));
+      return;
+    end
+    ctrl_before = reg_ctrl;
+    ctrl_write_cycle = cyc;
+    reg_ctrl = data & 32'h0000_0F07;
+
+    // a frame whose first line is still coming in may have been captured before the copy arrived
+    if (ref_aligned && fr_lines == 0) begin
+      if (fr_alt_valid)
+        fail("bench: two CTRL writes meet one frame start");
+      fr_alt_valid  = 1;
+      fr_alt_ctrl   = reg_ctrl;
+      fr_alt_is_new = 1;
+    end
+  endtask
+
+  // Frame starts swept across a CTRL write: a few well before and well after it, the rest
+  // three cycles apart across the arrival of its copy
+  task automatic test_pol_meet();
+    logic [31:0] sets[4];
+    int coarse[4] = '{-100, -60, 300, 380};
+    int start, offset;
+    // each pair differs in both fields, so that a mix differs from either set
+    sets = '{32'h0000_0201, 32'h0000_0207, 32'h0000_0203, 32'h0000_0205};
+    set_cfg(1, 0, 2, 8, 3, 40);
+    meet_watch = 1;
+    for (int half = 0; half < 2; half++) begin
+      reg_write(ADDR_CTRL, sets[2 * half]);
+      wait_cycles(600);
+      for (int k = 0; k < 38; k++) begin
+        wait_host_empty(20000);
+        wait_cycles(300);
+        offset = (k < 4) ? coarse[k] : 3 * (k - 4) + rnd_range(0, 2);
+        start = cyc + 40;
+        for (int y = 0; y < 3; y++)
+          push_line(0, 1300 + 40 * half + k, y, 64, -1, y == 0, 1, (y == 0) ? start + offset : 0, 0);
+        while (cyc < start)
+          @(clk_tick);
+        meet_write(sets[2 * half + (k + 1) % 2]);
+      end
+    end
+    drain(30000);
+    meet_watch = 0;
+    check_status("settings meet", 1);
+    $display("NOTE %0d frame starts met a CTRL copy: %0d took the old settings, %0d the new", meet_old + meet_new, meet_old, meet_new);
+    if (meet_old == 0 || meet_new == 0)
+      fail($sformatf("meet: the sweep did not cross the copy (%0d old, %0d new)", meet_old, meet_new));
+  endtask
+
+  // Reset pin released inside a pclk cycle, with the setup phase of an access in that cycle
+  task automatic reset_then_access(input bit core, input bit write, input logic [31:0] wdata,
+                                   output logic [31:0] rdata, output int result, output int waits);
+    #(rnd_range(1, 997) / 1000.0);
+    if (core) begin
+      rst_n = 0;
+      core_fall();
+    end else begin
+      presetn = 0;
+      a_track = 1;
+      a_fall_edges = 0;
+      a_rise_edges = 0;
+      reg_ctrl   = 32'h0000_0400;
+      reg_geom   = {4'd0, 12'd2460, 8'd0, 8'd135};
+      reg_period = 32'd2999;
+      st_may = st_may | st_must;
+      st_must = 0;
+      st_may[ST_UNDERFLOW] = 1;
+    end
+    settle_until = 32'h7FFF_FFFF;
+    #(40.0 + rnd_range(0, 12000) / 1000.0);
+    @(pclk_tick);
+    #(rnd_range(500, 8500) / 1000.0);
+    if (core)
+      rst_n = 1;
+    else
+      presetn = 1;
+    apb_psel    = 1;
+    apb_penable = 0;
+    apb_pwrite  = write;
+    apb_paddr   = ADDR_CTRL;
+    apb_pwdata  = wdata;
+    @(pclk_tick);
+    apb_penable <= 1;
+    waits = 0;
+    rdata = 0;
+    result = 2;
+    forever begin
+      @(pclk_tick);
+      if (s_pready) begin
+        rdata = s_prdata;
+        result = s_pslverr ? 1 : 0;
+        break;
+      end
+      waits++;
+      if (waits > 20) begin
+        fail($sformatf("apb: CTRL %s set up in the first cycle after the %s reset did not complete",
+                       write ? "write" : "read", core ? "core" : "APB"));
+        break;
+      end
+    end
+    apb_psel    <= 0;
+    apb_penable <= 0;
+  endtask
+
+  task automatic test_pol_reset();
+    logic [31:0] value, ctrl, expected;
+    int result, waits, t;
+    bit core, write;
+
+    // reset value and read back
+    reg_read_check(ADDR_CTRL, 32'h0000_0400);
+    reg_write(ADDR_CTRL, 32'h0000_0004);
+    reg_read_check(ADDR_CTRL, 32'h0000_0004);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFB);
+    reg_read_check(ADDR_CTRL, 32'h0000_0F03);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    reg_read_check(ADDR_CTRL, 32'h0000_0F07);
+    reg_write(ADDR_CTRL, 32'h0000_0406);
+    reg_read_check(ADDR_CTRL, 32'h0000_0406);
+
+    // traffic with the sense inverted, each reset alone in the middle of it
+    cfg_pol_inv = 1;
+    set_cfg(1, 1, 2, 8, 4, 40);
+    wr_stall_pct = 15;
+    rd_stall_pct = 15;
+    junk_max = 2;
+    host_stop = 0;
+    fork
+      host_frames_forever(64, 4, 10);
+    join_none
+    wait_cycles(1500);
+    for (int i = 0; i < 8; i++) begin
+      core  = (i % 2 == 0);
+      write = (i % 4 >= 2);
+      wait_cycles(rnd_range(300, 700));
+      if (core) begin
+        t = 0;
+        while (!s_sd_valid && t < 2000) begin
+          @(clk_tick);
+          t++;
+        end
+        if (t >= 2000)
+          fail("pol_reset: no sd_ line to reset into");
+        wait_cycles(rnd_range(0, 8));
+      end else begin
+        // APB reset once the frame in flight has taken its settings, before the next frame start
+        t = cyc;
+        while (last_sof_cycle < t && cyc - t < 4000)
+          @(clk_tick);
+        settle_until = 32'h7FFF_FFFF;
+        while (!(ref_aligned && fr_lines >= 1) && cyc - t < 8000)
+          @(clk_tick);
+        if (cyc - t >= 8000)
+          fail("pol_reset: no frame in flight to reset into");
+      end
+      ctrl = {20'd0, 4'd2, 5'd0, 1'b1, 1'(rnd_range(0, 1)), 1'b1};
+      reset_then_access(core, write, ctrl, value, result, waits);
+      if (result != 0)
+        fail($sformatf("apb: CTRL access in the first cycle after the %s reset returned result %0d", core ? "core" : "APB", result));
+      else if (core && waits != 0)
+        fail($sformatf("apb: CTRL access in the first cycle after the core reset took %0d wait states", waits));
+      if (result == 0 && write) begin
+        ctrl_before = reg_ctrl;
+        reg_ctrl = ctrl;
+      end else if (result == 0) begin
+        expected = core ? reg_ctrl : 32'h0000_0400;
+        if (value !== expected)
+          fail($sformatf("apb: CTRL read in the first cycle after the %s reset gave %08h, expected %08h", core ? "core" : "APB", value, expected));
+      end
+      if (!core) begin
+        // CTRL keeps what the reset or the access left
+        reg_write(ADDR_GEOM, {4'd0, 12'd4, 8'd0, 8'd8});
+        reg_write(ADDR_PERIOD, 32'd40);
+      end
+      reg_read_check(ADDR_CTRL, reg_ctrl);
+      settle_until = cyc + 600;
+      if (!reg_ctrl[2]) begin
+        // a few frames with the defaults, then the sense inverted again
+        wait_cycles(2500);
+        set_cfg(1, rnd_pct(50), 2, 8, 4, 40);
+      end
+    end
+    host_stop = 1;
+    drain(40000);
+    cfg_pol_inv = 0;
+    check_status("pol_reset", 1);
+    clear_status("pol_reset");
+  endtask
+
+  // ======================================================================
   // Main
   // ======================================================================
 
@@ -2219,6 +2636,9 @@
       "underflow": watchdog_ns = 160_000;
       "narrow":    watchdog_ns = 160_000;
       "short":     watchdog_ns = 170_000;
+      "polarity":  watchdog_ns = 200_000;
+      "pol_meet":  watchdog_ns = 160_000;
+      "pol_reset": watchdog_ns = 180_000;
       default:     watchdog_ns = 170_000;
     endcase
     fork
@@ -2231,7 +2651,7 @@
     join_none
 
     $display("NOTE test %s seed %0d clk %0d ps pclk phase %0d ps", test_name, seed, clk_ps, pclk_phase_ps);
-    init_run((test_name == "model") ? -1 : 0);
+    init_run((test_name == "model" || test_name == "polarity") ? -1 : 0);
     case (test_name)
       "workload":  test_workload();
       "model":     test_model();
@@ -2245,6 +2665,9 @@
       "short":     test_short_full();
       "random":    test_random(0);
       "mixed":     test_random(1);
+      "polarity":  test_polarity();
+      "pol_meet":  test_pol_meet();
+      "pol_reset": test_pol_reset();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     if (checked_lines == 0)
