diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -140,6 +140,40 @@
 
 
 # ----------------------------------------------------------------------
+# Polarity sense
+# ----------------------------------------------------------------------
+
+# inv_mode, pol_inv, start_lines, height, shift against the frame before
+# (None starts a new picture, which the next frame of the same height
+# is overdriven against)
+POL_INV_FRAMES = (
+    (0, 1, 4, 5, None),
+    (0, 1, 4, 5, 3),
+    (1, 1, 2, 4, None),
+    (1, 1, 2, 4, 5),
+    (0, 0, 1, 6, None),
+    (1, 0, 3, 6, 7),
+    (1, 1, 4, 5, None),
+    (0, 1, 2, 5, 2),
+)
+POL_INV_LINE_PERIOD = 64
+
+
+def pol_inv_case():
+    frames, registers = [], []
+    for number, (inv_mode, pol_inv, start_lines, height, shift) in enumerate(POL_INV_FRAMES):
+        if shift is None:
+            frames.append(textured_frame(0x9A1 + number, FRAME_WIDTH, height))
+        else:
+            frames.append(shifted_frame(frames[-1], shift, 0x51DE + number))
+        registers.append(model.register_words({
+            "od_en": 1, "inv_mode": inv_mode, "pol_inv": pol_inv, "start_lines": start_lines,
+            "width8": FRAME_WIDTH // 8, "height": height, "line_period": POL_INV_LINE_PERIOD}))
+    settings = [model.register_settings(*words) for words in registers]
+    return frames, registers, settings
+
+
+# ----------------------------------------------------------------------
 # Lane vectors
 # ----------------------------------------------------------------------
 
@@ -207,6 +241,17 @@
     write_hex(case_dir, "model_motion_expect.hex", result["words"], 16, [note])
     write_hex(case_dir, "model_motion_pol.hex", result["pol"], 1, [note])
 
+    # polarity sense over frames of both inversion modes
+    frames, registers, settings = pol_inv_case()
+    result = model.run(frames, settings, table)
+    command = "written by python3 model/gen_cases.py"
+    note = "W %d, %d frames, settings of each frame in pol_inv_settings.hex" % (FRAME_WIDTH, len(frames))
+    write_hex(case_dir, "pol_inv_settings.hex", [word for words in registers for word in words], 8,
+              [command, "CTRL, GEOM and LINE_PERIOD of each frame"])
+    write_hex(case_dir, "pol_inv_frames.hex", frame_pixels(frames), 6, [command, note])
+    write_hex(case_dir, "pol_inv_expect.hex", result["words"], 16, [command, note])
+    write_hex(case_dir, "pol_inv_pol.hex", result["pol"], 1, [command, note])
+
     # lane vectors
     vector_note = "{use_prev[3:0], in_new, in_dec_prev, in_dec_new, out_pixel}"
     write_hex(case_dir, "lane_identity_vectors.hex", lane_vectors(identity), 25,
diff -ruN a/model/tcon_model.py b/model/tcon_model.py
--- a/model/tcon_model.py
+++ b/model/tcon_model.py
@@ -16,6 +16,7 @@
 DEFAULT_SETTINGS = {
     "od_en": 0,
     "inv_mode": 0,
+    "pol_inv": 0,
     "start_lines": 4,
     "width8": MAX_WIDTH8,
     "height": 2460,
@@ -50,6 +51,7 @@
     return {
         "od_en": merged["od_en"] & 1,
         "inv_mode": merged["inv_mode"] & 1,
+        "pol_inv": merged["pol_inv"] & 1,
         "start_lines": merged["start_lines"] & 0xF,
         "width": width,
         "height": effective_height(merged["height"]),
@@ -57,6 +59,28 @@
     }
 
 
+def register_words(settings):
+    # CTRL, GEOM and LINE_PERIOD as written over APB
+    merged = dict(DEFAULT_SETTINGS)
+    merged.update(settings or {})
+    ctrl = ((merged["od_en"] & 1) | (merged["inv_mode"] & 1) << 1 | (merged["pol_inv"] & 1) << 2 |
+            (merged["start_lines"] & 0xF) << 8)
+    geom = (merged["width8"] & 0xFF) | (merged["height"] & 0xFFF) << 16
+    return ctrl, geom, merged["line_period"] & 0xFFFF
+
+
+def register_settings(ctrl, geom, line_period):
+    return {
+        "od_en": ctrl & 1,
+        "inv_mode": (ctrl >> 1) & 1,
+        "pol_inv": (ctrl >> 2) & 1,
+        "start_lines": (ctrl >> 8) & 0xF,
+        "width8": geom & 0xFF,
+        "height": (geom >> 16) & 0xFFF,
+        "line_period": line_period & 0xFFFF,
+    }
+
+
 # ----------------------------------------------------------------------
 # Pixels and channels
 # ----------------------------------------------------------------------
@@ -227,8 +251,8 @@
 # Scan polarity
 # ----------------------------------------------------------------------
 
-def line_polarity(frame_pol, inv_mode, line_index):
-    return frame_pol ^ ((line_index >> 1) & 1 if inv_mode else line_index & 1)
+def line_polarity(frame_pol, inv_mode, line_index, pol_inv=0):
+    return frame_pol ^ pol_inv ^ ((line_index >> 1) & 1 if inv_mode else line_index & 1)
 
 
 # ----------------------------------------------------------------------
@@ -265,6 +289,10 @@
         self.scan_line = 0
         self.epoch += 1
 
+    def apb_reset(self):
+        # registers and core shadow back to their defaults
+        self.settings = dict(DEFAULT_SETTINGS)
+
     def write_settings(self, **fields):
         self.settings.update(fields)
 
@@ -372,12 +400,13 @@
             "fof": index == 0,
             "lof": index == settings["height"] - 1,
             "inv_mode": settings["inv_mode"],
+            "pol_inv": settings["pol_inv"],
             "line_period": settings["line_period"],
             "start_lines": settings["start_lines"],
             "pixels": line["pixels"],
             "out": line["out"],
             "words": pack_line(line["out"]),
-            "pol": line_polarity(self.frame_pol, settings["inv_mode"], index),
+            "pol": line_polarity(self.frame_pol, settings["inv_mode"], index, settings["pol_inv"]),
         })
 
         if frame["lines_done"] == settings["height"]:
diff -ruN a/tests/test_pol_inv.py b/tests/test_pol_inv.py
--- a/tests/test_pol_inv.py
+++ b/tests/test_pol_inv.py
@@ -0,0 +1,160 @@
+# ----------------------------------------------------------------------
+# test_pol_inv.py     Model tests of the polarity sense field
+# ----------------------------------------------------------------------
+
+import filecmp
+import os
+import sys
+import tempfile
+import unittest
+
+ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
+sys.path.insert(0, os.path.join(ROOT, "model"))
+
+import gen_cases
+import tcon_model as model
+
+CASE_DIR = os.path.join(ROOT, "tests", "cases")
+
+
+def counting_line(width, start):
+    return [((start + x) * 0x010203) & 0xFFFFFF for x in range(width)]
+
+
+def frame(width, height):
+    return [counting_line(width, 17 * n) for n in range(height)]
+
+
+def settings(height, **fields):
+    result = {"od_en": 1, "inv_mode": 0, "pol_inv": 0, "start_lines": 4, "width8": 1, "height": height}
+    result.update(fields)
+    return result
+
+
+def read_case(name):
+    with open(os.path.join(CASE_DIR, name)) as handle:
+        return [int(line, 16) for line in handle if not line.startswith("//")]
+
+
+# ----------------------------------------------------------------------
+# Polarity
+# ----------------------------------------------------------------------
+
+class PolarityTest(unittest.TestCase):
+
+    def setUp(self):
+        self.table = gen_cases.realistic_table()
+
+    def test_default_is_off(self):
+        self.assertEqual(model.DEFAULT_SETTINGS["pol_inv"], 0)
+        self.assertEqual(model.frame_settings({})["pol_inv"], 0)
+
+    def test_inverted_one_line_mode(self):
+        result = model.run([frame(8, 4)] * 2, settings(4, pol_inv=1), self.table)
+        self.assertEqual(result["pol"], [0, 1, 0, 1, 1, 0, 1, 0])
+
+    def test_inverted_two_line_mode(self):
+        result = model.run([frame(8, 6)] * 2, settings(6, inv_mode=1, pol_inv=1), self.table)
+        self.assertEqual(result["pol"], [0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1])
+
+    def test_every_line_inverted(self):
+        for inv_mode in (0, 1):
+            frames = [frame(8, height) for height in (3, 5, 4)]
+            plain = model.run(frames, [settings(len(lines), inv_mode=inv_mode) for lines in frames], self.table)
+            inverted = model.run(frames, [settings(len(lines), inv_mode=inv_mode, pol_inv=1) for lines in frames],
+                                 self.table)
+            self.assertEqual(inverted["pol"], [1 - pol for pol in plain["pol"]])
+            self.assertEqual(inverted["words"], plain["words"])
+
+    def test_off_matches_release_1_0(self):
+        # the release 1.0 term, without the field
+        for inv_mode in (0, 1):
+            for frame_pol in (0, 1):
+                for line in range(8):
+                    release_1_0 = frame_pol ^ ((line >> 1) & 1 if inv_mode else line & 1)
+                    self.assertEqual(model.line_polarity(frame_pol, inv_mode, line), release_1_0)
+                    self.assertEqual(model.line_polarity(frame_pol, inv_mode, line, 0), release_1_0)
+
+    def test_field_held_for_frame(self):
+        tcon = model.TconModel(settings(4, pol_inv=1), self.table)
+        lines = frame(8, 4)
+        tcon.beats(model.frame_beats(lines)[:2 * 3])
+        tcon.write_settings(pol_inv=0, inv_mode=1)
+        tcon.beats(model.frame_beats(lines)[2 * 3:])
+        tcon.beats(model.frame_beats(lines))
+        self.assertEqual(tcon.sd_pols(), [0, 1, 0, 1, 0, 0, 1, 1])
+        self.assertEqual([line["pol_inv"] for line in tcon.lines], [1] * 4 + [0] * 4)
+
+    def test_resets(self):
+        # a core reset keeps the field, an APB reset returns it to 0
+        lines = frame(8, 2)
+        tcon = model.TconModel(settings(2, pol_inv=1), self.table)
+        tcon.beats(model.frame_beats(lines))
+        tcon.reset()
+        tcon.beats(model.frame_beats(lines))
+        tcon.apb_reset()
+        tcon.write_settings(width8=1, height=2)
+        tcon.beats(model.frame_beats(lines))
+        self.assertEqual(tcon.sd_pols(), [0, 1, 0, 1, 0, 1])
+        self.assertEqual(tcon.lines[-1]["pol_inv"], 0)
+
+
+# ----------------------------------------------------------------------
+# Registers
+# ----------------------------------------------------------------------
+
+class RegisterTest(unittest.TestCase):
+
+    def test_ctrl_bits(self):
+        ctrl, _, _ = model.register_words({"od_en": 1, "inv_mode": 1, "pol_inv": 1, "start_lines": 15})
+        self.assertEqual(ctrl, 0xF07)
+        ctrl, _, _ = model.register_words({"pol_inv": 1})
+        self.assertEqual(ctrl, 0x404)
+        self.assertEqual(model.register_words({})[0], 0x400)
+
+    def test_round_trip(self):
+        for words in ((0x405, 0x40008, 64), (0x202, 0x99C0087, 2999), (0x0F07, 0x0FFF00FF, 0xFFFF)):
+            self.assertEqual(model.register_words(model.register_settings(*words)), words)
+
+
+# ----------------------------------------------------------------------
+# Case files
+# ----------------------------------------------------------------------
+
+class CaseFileTest(unittest.TestCase):
+
+    def test_case_files_match_generator(self):
+        with tempfile.TemporaryDirectory() as scratch:
+            gen_cases.main(scratch)
+            names = sorted(os.listdir(scratch))
+            self.assertIn("pol_inv_pol.hex", names)
+            match, mismatch, errors = filecmp.cmpfiles(CASE_DIR, scratch, names, shallow=False)
+            self.assertEqual(mismatch + errors, [])
+
+    def test_pol_inv_case(self):
+        registers = read_case("pol_inv_settings.hex")
+        pols = read_case("pol_inv_pol.hex")
+        words = read_case("pol_inv_expect.hex")
+        pixels = read_case("pol_inv_frames.hex")
+        ctrl = registers[0::3]
+        heights = [(geom >> 16) & 0xFFF for geom in registers[1::3]]
+
+        # both inversion modes with the field set, and the field off in between
+        fields = {((value >> 1) & 1, (value >> 2) & 1) for value in ctrl}
+        self.assertEqual(fields, {(0, 0), (0, 1), (1, 0), (1, 1)})
+        self.assertEqual(len(pols), sum(heights))
+        self.assertEqual(len(words), 24 * sum(heights))
+        self.assertEqual(len(pixels), 64 * sum(heights))
+
+        # each line against the formula, frame_pol starting at 1
+        line = 0
+        for number, value in enumerate(ctrl):
+            frame_pol = 1 - number % 2
+            for n in range(heights[number]):
+                expected = frame_pol ^ ((value >> 2) & 1) ^ ((n >> 1) & 1 if (value >> 1) & 1 else n & 1)
+                self.assertEqual(pols[line], expected, "frame %d line %d" % (number, n))
+                line += 1
+
+
+if __name__ == "__main__":
+    unittest.main()
