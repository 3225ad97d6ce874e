--- a/model/creek_model.py
+++ b/model/creek_model.py
@@ -23,11 +23,14 @@
 TABLE_NCO = 2
 TABLE_ALIGN = 3
 
+REGISTER_ID = 0x0000
 REGISTER_CONTROL = 0x0001
 REGISTER_TID_WINDOW = 0x0003
 REGISTER_FIELD_WINDOW = 0x0004
 REGISTER_FIELD_CONFIG = 0x0005
 
+ID_VALUE = 0x4352_4B02  # low byte is the design revision
+
 
 # INTEGER HELPERS
 def round_half_away(value):
@@ -344,7 +347,14 @@
     return saturate(merged, 0, POSITION_MAX)
 
 
+def is_clamped(merged):
+    return merged != position_word(merged)
+
+
+# A clamped position is never consistent, whatever the readers' spread.
 def is_consistent(value_a, value_b, cons_limit):
+    if is_clamped(merge(value_a, value_b)):
+        return False
     return abs(value_a - value_b) <= cons_limit
 
 
@@ -384,6 +394,7 @@
     reader_b: ReaderResult
     merged: int
     sv_pos: int
+    clamped: bool
     consistent: bool
 
     @property
@@ -452,6 +463,7 @@
         reader_b=reader_b,
         merged=merged,
         sv_pos=position_word(merged),
+        clamped=is_clamped(merged),
         consistent=is_consistent(reader_a.value, reader_b.value, config.cons_limit),
     )
 
--- a/model/generate.py
+++ b/model/generate.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import dataclasses
 import functools
 import math
 import os
@@ -12,7 +13,8 @@
 import creek_model as model  # noqa: E402
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-CASES = os.path.join(REPOSITORY, "tests", "cases")
+# The patched copy of release 1.1 sits under the build folder, so its case folder is given.
+CASES = os.environ.get("CREEK_CASES", os.path.join(REPOSITORY, "tests", "cases"))
 
 MAGIC = 0x4352_4545_4B00_0001
 END_WORD = 0xE0F0_E0F0_E0F0_E0F0
@@ -21,6 +23,7 @@
 FLAG_CAPTURE = 4
 FLAG_ABORTED = 8
 FLAG_IGNORED = 16
+FLAG_CLAMPED = 32
 
 
 # RANDOM NUMBERS
@@ -236,6 +239,8 @@
     capture: bool = False
     gap: Optional[int] = None
     notes: list = field(default_factory=list)
+    revision: int = 1
+    offsets: dict = field(default_factory=dict)  # zone entries whose offset puts the merged value on a target
 
     @property
     def tables(self):
@@ -369,8 +374,61 @@
         Pulse(1, 2, y_b=123456.2, y_a=123456.1, noise=0.6, note="readers 0.1 track apart"),
         Pulse(1, 2, y_b=123456.2, y_a=123456.17, noise=0.6, note="readers 0.03 track apart"),
     ]
-    return CaseSet("ends", "both ends of the track range and inconsistent readers",
-                   config, entries, pulses, seed=505, gap=16)
+    return CaseSet("ends_r2", "both ends of the track range and inconsistent readers",
+                   config, entries, pulses, seed=505, gap=16, revision=2,
+                   notes=[CLAMP_NOTE])
+
+
+CLAMP_NOTE = ("Flag bit 5 (clamped) marks a merged value outside 0 to 2^32 - 1, whose consistent "
+              "flag is 0 from revision 2 on.")
+
+
+# MERGED VALUES AT THE CLAMP EDGES
+# Each wedge has a zone of its own, whose offset is solved so that the merged value lands on
+# the wanted figure. The offset moves both readers' values alike and plays no part in the signal.
+def edges_set():
+    config = model.Config(tid_start=24, tid_len=20, tid_level=18, f1_start=46, f2_start=66,
+                          field_len=16, chevron_k=0, cons_limit=300)
+    top = (1 << 20) - 1
+    word = 1 << 32
+    targets = [
+        (0.20, 0.20, 0x4000, 0, "merged 0, not clamped"),
+        (0.20, 0.20, 0x4000, -1, "merged -1, clamped to 0"),
+        (0.20, 0.35, 0x4000, 0, "merged 0, readers apart"),
+        (top + 0.30, top + 0.30, 0x4000, word - 1, "merged 0xFFFFFFFF, not clamped"),
+        (top + 0.30, top + 0.30, 0x4000, word, "merged 2^32, clamped to 0xFFFFFFFF"),
+        (top + 0.15, top + 0.30, 0x4000, word - 1, "merged 0xFFFFFFFF, readers apart"),
+        (0.20, 0.35, 0x4000, -1, "merged -1, readers apart"),
+        (top + 0.30, top + 0.30, 0x8000, 2 * word, "merged 2^33, clamped to 0xFFFFFFFF"),
+        (top + 0.30, top + 0.30, 0xFFFF, 4 * word, "merged 2^34, clamped to 0xFFFFFFFF"),
+    ]
+    entries = {}
+    pulses = []
+    offsets = {}
+    for number, (y_a, y_b, slope, target, note) in enumerate(targets):
+        zone = 8 + number
+        track = 0 if y_b < 1 else top
+        entries[(2, zone)] = zone_entry(4, slope=slope, offset=0, step=0x2000 + 0x35 * number)
+        offsets[(2, zone)] = target
+        pulses.append(Pulse(2, zone, y_b=y_b, y_a=y_a, track=track, noise=0.6, note=note))
+    return CaseSet("edges_r2", "merged values exactly at both ends of the position word and beyond them",
+                   config, entries, pulses, seed=515, gap=12, revision=2, offsets=offsets,
+                   notes=[CLAMP_NOTE, "Offsets are solved so that each wedge's merged value is the one in its note."])
+
+
+def solve_offsets(case_set):
+    if not case_set.offsets:
+        return case_set
+    provisional = build_wedges(case_set)
+    entries = dict(case_set.entries)
+    for wedge in provisional:
+        address = (wedge.pulse.head, wedge.pulse.zone)
+        if address in case_set.offsets and wedge.result is not None:
+            offset = case_set.offsets[address] - wedge.result.merged
+            if not -(1 << 31) <= offset < 1 << 31:
+                raise ValueError("offset %d of zone %d does not fit 32 bits" % (offset, wedge.pulse.zone))
+            entries[address] = dataclasses.replace(entries[address], offset=offset)
+    return dataclasses.replace(case_set, entries=entries, offsets={})
 
 
 def capture_set():
@@ -692,6 +750,7 @@
     sets = [basic_set(), separations_set(), fraction_set(), workload_set(), ends_set(),
             capture_set(), aborts_set(), cordic_set(), weights_set()]
     sets += [basic_set(iterations) for iterations in (11, 12, 13, 14)]
+    sets.append(solve_offsets(edges_set()))
     return sets
 
 
@@ -745,9 +804,13 @@
 # OUTPUT
 def header_lines(case_set, wedges, words):
     counts = counters(wedges)
-    return [
-        "Generated by model/generate.py, do not edit.",
-        "Regenerate from the repository root with: python3 model/generate.py",
+    if case_set.revision == 1:
+        origin = ["Generated by model/generate.py, do not edit.",
+                  "Regenerate from the repository root with: python3 model/generate.py"]
+    else:
+        origin = ["Generated by model/generate.py of release 1.1 (model patched by eco/model.patch), do not edit.",
+                  "Regenerate from the repository root with: make eco_cases"]
+    return origin + [
         "Set %s: %s." % (case_set.name, case_set.title),
         "Expected results for CORDIC_ITERATIONS = %d." % case_set.iterations,
         "%d wedges, %d cycles with the gate high, %d words." % (
@@ -799,6 +862,7 @@
             flags = FLAG_POSITION
             flags |= FLAG_CONSISTENT if result.consistent else 0
             flags |= FLAG_CAPTURE if case_set.capture else 0
+            flags |= FLAG_CLAMPED if result.clamped else 0
             expected = [result.sv_pos << 32 | int(result.consistent),
                          reader_spread(result) << 32 | result.track,
                          result.capture_a, result.capture_b]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -34,8 +34,8 @@
     return model.gray_to_binary(model.detect_gray(words_a, words_b, frac, level, follow_fraction))
 
 
-BENCH_SETS = ("basic", "separations", "fraction", "workload", "ends", "capture", "aborts", "cordic",
-              "weights")
+BENCH_SETS = ("basic", "separations", "fraction", "workload", "ends_r2", "capture", "aborts", "cordic",
+              "weights", "edges_r2")
 
 
 def read_case_file(path):
@@ -215,6 +215,27 @@
         self.assertTrue(model.is_consistent(100, 356, 256))
         self.assertFalse(model.is_consistent(100, 357, 256))
 
+    def test_clamped_positions_are_inconsistent(self):
+        top = model.POSITION_MAX
+        self.assertTrue(model.is_consistent(-1, 0, 256))
+        self.assertTrue(model.is_consistent(-200, 200, 400))
+        self.assertFalse(model.is_consistent(-200, 200, 399))
+        self.assertFalse(model.is_consistent(-1, -2, 256))
+        self.assertFalse(model.is_consistent(-1, -1, 0xFFFF))
+        self.assertTrue(model.is_consistent(top - 1, top + 1, 256))
+        self.assertTrue(model.is_consistent(top, top, 0))
+        self.assertFalse(model.is_consistent(top, top + 1, 256))
+        self.assertFalse(model.is_consistent(top + 1, top + 1, 0xFFFF))
+        self.assertFalse(model.is_consistent(1 << 34, 1 << 34, 0xFFFF))
+        self.assertFalse(model.is_clamped(0))
+        self.assertFalse(model.is_clamped(top))
+        self.assertTrue(model.is_clamped(-1))
+        self.assertTrue(model.is_clamped(top + 1))
+
+    def test_identification(self):
+        self.assertEqual(model.ID_VALUE >> 8, 0x43524B)
+        self.assertEqual(model.ID_VALUE & 0xFF, 2)
+
     def test_saturation_at_both_ends(self):
         self.assertEqual(model.position_word(-1), 0)
         self.assertEqual(model.position_word(-(1 << 40)), 0)
@@ -502,6 +523,7 @@
                                                 iterations=case_set.iterations)
                 self.assertEqual(header >> 32 & 0x7FFF, result.last)
                 self.assertEqual(flags >> 1 & 1, int(result.consistent))
+                self.assertEqual(flags >> 5 & 1, int(result.clamped))
                 spread = abs(result.reader_a.value - result.reader_b.value)
                 self.assertEqual(expected, [result.sv_pos << 32 | int(result.consistent),
                                             spread << 32 | result.track, result.capture_a, result.capture_b])
@@ -512,11 +534,23 @@
         def results(name):
             return [w.result for w in wedges[name] if w.result is not None]
 
-        ends = results("ends")
+        ends = results("ends_r2")
         self.assertIn(0, [r.sv_pos for r in ends])
         self.assertIn(model.POSITION_MAX, [r.sv_pos for r in ends])
         self.assertIn(False, [r.consistent for r in ends])
         self.assertIn((1 << 20) - 1, [r.track for r in ends])
+        self.assertEqual([r.merged < 0 for r in ends if r.clamped], [True, False])
+
+        # Both ends of the word, unclamped with either flag and clamped by one, and bits 32 to 34
+        # of the merged value set one at a time.
+        edges = results("edges_r2")
+        top = model.POSITION_MAX
+        seen = {(r.merged, r.consistent) for r in edges}
+        self.assertTrue({(0, True), (0, False), (-1, False), (top, True), (top, False), (top + 1, False)} <= seen)
+        self.assertTrue(any(r.clamped and abs(r.reader_a.value - r.reader_b.value) <= 300 for r in edges))
+        self.assertTrue(any(r.merged == 0 and min(r.reader_a.value, r.reader_b.value) < 0 for r in edges))
+        self.assertTrue(any(r.merged == top and max(r.reader_a.value, r.reader_b.value) > top for r in edges))
+        self.assertEqual({r.merged for r in edges if r.clamped}, {-1, top + 1, 1 << 33, 1 << 34})
 
         captured = [value for r in results("capture") for reader in (r.reader_a, r.reader_b)
                     for value in (reader.i1, reader.q1, reader.i2, reader.q2)]
