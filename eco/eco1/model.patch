--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -3,12 +3,12 @@
 import os
 import sys
 import textwrap
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 import numpy as np
 
 from position_model import (PERIOD, POSITIONS, Settings, decode_frame, default_templates, frame_beats,
-                            log_table, template_words, templates_from_words)
+                            log_table, orientation_angle, template_words, templates_from_words)
 from stage_render import View, lattice_corners, render
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -30,6 +30,10 @@
 def case_list(orientations=7):
     middle = orientations // 2
     saturated = Settings(score_shift=0, corner_threshold=800, pixel_threshold=128, pitch=0x0500)
+    triple, pair = hold_groups(orientations)
+    triple_yaw = round(orientation_angle(triple[1], orientations) - 0.4, 1)
+    pair_yaw = round(orientation_angle(pair[0], orientations) + 0.9, 1)
+    seed_orientation = orientations - 2
     return [
         Case("yaw0_centre", View(512.30, 300.70, 0.0),
              "yaw 0, every corner of the valid area found, both polarities"),
@@ -79,11 +83,28 @@
              "yaw 44.5, corners split between the two edge bins"),
         Case("yaw_m44p9_split", View(801.6, 95.3, -44.9, noise=6.0, seed=31),
              "yaw -44.9 with noise, corners split between the two edge bins"),
+        Case("history_seed", View(612.4, 377.9, orientation_angle(seed_orientation, orientations)),
+             f"yaw of orientation {seed_orientation}, a history for the flat frame to hold", good=False),
+        Case("flat", View(500.0, 500.0, 0.0, code="blank", field=90), "every pixel 90, every position ties at 0",
+             good=False),
+        Case("hold_triple", View(415.35, 233.8, triple_yaw),
+             f"hold templates, orientations {triple[0]} to {triple[2]} tie at most corners", good=False,
+             template_set=2),
+        Case("hold_pair", View(188.6, 905.15, pair_yaw),
+             f"hold templates, orientations {pair[0]} and {pair[1]} tie at most corners", good=False,
+             template_set=2),
+        Case("hold_few", View(320.9, 710.6, triple_yaw, patch=(320, 710, 1, 2), field=125, noise=3.0, seed=37),
+             "hold templates, a patch of two cells, the fit fails", good=False, template_set=2),
     ]
 
 
 WORKLOAD = ("yaw0_centre", "yaw0p5", "yaw10", "yaw30", "yaw_m44", "noise10", "parity_x", "wrap_x")
 
+# Cases with a table of results for the tie hold on, one record for each history orientation
+HOLD_CASES = ("yaw0_centre", "yaw10", "yaw44", "tie", "history_seed", "flat", "hold_triple", "hold_pair",
+              "hold_few")
+HISTORY_VALUES = 8
+
 
 def tie_templates(templates):
     tied = templates.copy()
@@ -92,10 +113,34 @@
     return tied
 
 
+def hold_groups(orientations):
+    source = orientations // 2 - 1
+    return (source - 1, source, source + 1), (orientations - 2, orientations - 1)
+
+
+def hold_templates(templates):
+    # Copies give exact ties, and a negated copy ties with the opposite polarity.
+    held = templates.copy()
+    triple, pair = hold_groups(templates.shape[0])
+    held[triple[0]] = templates[triple[1]]
+    held[triple[2]] = -templates[triple[1]]
+    held[pair[1]] = -templates[pair[0]]
+    return held
+
+
 def word32(value):
     return value & 0xFFFFFFFF
 
 
+def expected_words(result):
+    ok = result.fit.ok
+    word = result.word
+    return [word.x, word.y, (word.yaw << 16) | word.quality, result.map.signature,
+            result.peaks.signature, result.corner_count_register, result.map.frame_orientation,
+            int(ok), result.x_vote.value if ok else 0, result.y_vote.value if ok else 0,
+            result.x_vote.margin, result.y_vote.margin, 0, 0, 0, 0]
+
+
 def write_hex(path, values, digits):
     with open(path, "w") as handle:
         for value in values:
@@ -145,8 +190,9 @@
 
     default_set = default_templates(orientations)
     tie_set = tie_templates(default_set)
-    template_sets = (templates_from_words(template_words(default_set), orientations),
-                     templates_from_words(template_words(tie_set), orientations))
+    hold_set = hold_templates(default_set)
+    template_sets = tuple(templates_from_words(template_words(templates), orientations)
+                          for templates in (default_set, tie_set, hold_set))
 
     cases = case_list(orientations)
     frames_hex = []
@@ -156,6 +202,7 @@
     corners_index_hex = []
     fits_hex = []
     cells_hex = []
+    hold_hex = []
     report = []
     failures = []
 
@@ -167,13 +214,20 @@
 
         frames_hex.extend(frame_beats(frame))
 
+        # history_seed must leave orientation ORIENTATIONS - 2 for the flat frame to hold
+        if case.name == "history_seed" and result.map.frame_orientation != orientations - 2:
+            raise ValueError(f"history_seed has frame orientation {result.map.frame_orientation}")
+
         # expected words
         ok = fit.ok
-        expected = [word.x, word.y, (word.yaw << 16) | word.quality, result.map.signature,
-                    result.peaks.signature, result.corner_count_register, result.map.frame_orientation,
-                    int(ok), result.x_vote.value if ok else 0, result.y_vote.value if ok else 0,
-                    result.x_vote.margin, result.y_vote.margin, 0, 0, 0, 0]
-        expected_hex.extend(expected)
+        expected_hex.extend(expected_words(result))
+
+        # tie hold on, for every history orientation
+        if case.name in HOLD_CASES:
+            held = replace(case.settings, tie_hold=1)
+            for history in range(HISTORY_VALUES):
+                hold_hex.extend(expected_words(decode_frame(frame, template_sets[case.template_set], held,
+                                                            history=history)))
 
         maps_hex.extend(int(entry) for entry in result.map.entries.reshape(-1))
 
@@ -204,6 +258,8 @@
     write_hex(os.path.join(output, "frames.hex"), frames_hex, 8)
     write_hex(os.path.join(output, "templates.hex"), template_words(default_set), 8)
     write_hex(os.path.join(output, "templates_tie.hex"), template_words(tie_set), 8)
+    write_hex(os.path.join(output, "templates_hold.hex"), template_words(hold_set), 8)
+    write_hex(os.path.join(output, "expected_hold.hex"), hold_hex, 8)
     write_hex(os.path.join(output, "expected.hex"), expected_hex, 8)
     write_hex(os.path.join(output, "maps.hex"), maps_hex, 4)
     write_hex(os.path.join(output, "corners.hex"), corners_hex, 8)
@@ -246,12 +302,16 @@
         return f"localparam int {name} [CASE_COUNT] = '{{{', '.join(str(value) for value in values)}}};"
 
     workload = [number for number, case in enumerate(cases) if case.name in WORKLOAD]
+    held = [case.name for case in cases if case.name in HOLD_CASES]
     lines = [
         f"// Generated by {COMMAND} --orientations {orientations}. Do not edit.",
         "",
         f"localparam int CASE_COUNT = {len(cases)};",
         f"localparam int CASE_ORIENTATIONS = {orientations};",
         "",
+        "// The bench reads the other case files from the folder of this one.",
+        "localparam string CASE_FILE = `__FILE__;",
+        "",
     ]
     lines += [f"localparam int {identifier(case.name)} = {number};" for number, case in enumerate(cases)]
     lines += [
@@ -261,6 +321,10 @@
         array("CASE_PIXEL_THRESHOLD", [case.settings.pixel_threshold for case in cases]),
         array("CASE_PITCH", [case.settings.pitch for case in cases]),
         array("CASE_TEMPLATE_SET", [case.template_set for case in cases]),
+        array("CASE_HOLD_SLOT", [held.index(case.name) if case.name in held else -1 for case in cases]),
+        "",
+        f"localparam int HOLD_CASE_COUNT = {len(held)};",
+        f"localparam int HISTORY_VALUES = {HISTORY_VALUES};",
         "",
         f"localparam int WORKLOAD_LENGTH = {len(workload)};",
         f"localparam int WORKLOAD [WORKLOAD_LENGTH] = '{{{', '.join(str(number) for number in workload)}}};",
@@ -288,8 +352,21 @@
     split_note = (f"In ``yaw44p5_split`` the corners split between the two edge orientations, "
                   f"whose polarity bits are inverted relative to each other; the fitter folds them, "
                   f"and {split['indexed']} corners get an index.")
+    triple, pair = hold_groups(orientations)
+    held = "\n".join(f"* ``{case.name}``" for case in cases if case.name in HOLD_CASES)
+    hold_note = (f"The hold templates are the default set with template {triple[0]} replaced by template "
+                 f"{triple[1]}, template {triple[2]} by template {triple[1]} negated and template {pair[1]} by "
+                 f"template {pair[0]} negated. Orientations {triple[0]} to {triple[2]} then tie at every position, "
+                 f"and so do {pair[0]} and {pair[1]}. A negated copy has the same score and the opposite polarity, "
+                 f"so a compare that takes the history orientation without its polarity gives another map. The "
+                 f"cases ``hold_triple`` and ``hold_pair`` are drawn where each group wins at most corners, and "
+                 f"``hold_few`` is a frame whose fit fails under the same templates. With the default "
+                 f"templates, ``history_seed`` is drawn at the angle of orientation {orientations - 2} and has that "
+                 f"frame orientation. Every pixel of ``flat`` is 90, so every S_k and every score is 0 and every "
+                 f"position ties. With the hold on, its whole map and its frame orientation take ``h``.")
     text = README.format(command=COMMAND, orientations=orientations, table="\n".join(table),
-                         workload=workload, threshold=GOOD.corner_threshold,
+                         workload=workload, threshold=GOOD.corner_threshold, held=held,
+                         hold_note=textwrap.fill(hold_note, 78), history_last=HISTORY_VALUES - 1,
                          entries=POSITIONS * POSITIONS, entries_plain=POSITIONS * POSITIONS, split_note=textwrap.fill(split_note, 78))
     with open(path, "w") as handle:
         handle.write(text)
@@ -324,7 +401,8 @@
 
 Every case uses score shift 3, corner threshold {threshold}, pixel threshold
 128 and pitch 0x0500 with the default templates, except ``tie`` (tie
-templates) and ``saturated`` (score shift 0, corner threshold 800). A bench
+templates), the ``hold_`` cases (hold templates) and ``saturated`` (score
+shift 0, corner threshold 800). A bench
 can therefore run the good cases back to back with no register writes between
 frames. The corner threshold of 80 is also the reset value, well below the
 weakest corner score of frames near +-45 degrees (about 160). The workload is
@@ -342,6 +420,21 @@
 good cases come first, up to ``noise10``, and the workload is taken from them.
 {split_note}
 
+Tie hold
+--------
+
+{hold_note}
+
+With the tie hold on, the results of a frame depend on the history
+orientation ``h``. ``expected_hold.hex`` gives them for every ``h`` from 0 to
+{history_last} and for these cases:
+
+{held}
+
+A bench follows ``h`` from frame to frame itself and picks the record. The
+record for ``h = 0`` always equals the case's line in ``expected.hex``,
+because orientation 0 is the lowest index.
+
 Files
 -----
 
@@ -365,6 +458,13 @@
      - 4 x ORIENTATIONS
      - the default set with template ORIENTATIONS div 2 + 1 replaced by
        template ORIENTATIONS div 2, so that the compare meets ties
+   * - ``templates_hold.hex``
+     - 4 x ORIENTATIONS
+     - the hold templates, see *Tie hold*
+   * - ``expected_hold.hex``
+     - 16 x 8 a held case, line 16 (8 s + h) + i
+     - as ``expected.hex``, with the tie hold on and history ``h``, for the
+       held case ``s`` (``CASE_HOLD_SLOT``)
    * - ``expected.hex``
      - 16 a case, line 16 f + i
      - see below
@@ -391,7 +491,8 @@
    * - ``cases.svh``
      - SystemVerilog
      - case count, ORIENTATIONS, one ``CASE_<NAME>`` index a case, the
-       settings of each case and the workload list
+       settings of each case, its slot in ``expected_hold.hex`` (-1 for
+       none), the workload list, and its own path as the bench sees it
 
 .. list-table:: expected.hex
    :header-rows: 1
--- a/model/position_model.py
+++ b/model/position_model.py
@@ -24,6 +24,7 @@
     corner_threshold: int = 0x100
     pixel_threshold: int = 0x80
     pitch: int = 0x0500
+    tie_hold: int = 0
 
 
 # INTEGER RULES
@@ -203,9 +204,10 @@
     entries: np.ndarray
     signature: int
     frame_orientation: int
+    history: int = 0
 
 
-def correlate(frame, templates, score_shift):
+def correlate(frame, templates, score_shift, tie_hold=0, history=0):
     pixels = np.asarray(frame, dtype=np.int64)
     windows = np.lib.stride_tricks.sliding_window_view(pixels, (WINDOW, WINDOW))
     sums = np.einsum("yxvu,kvu->yxk", windows, np.asarray(templates, dtype=np.int64))
@@ -214,6 +216,11 @@
     # argmax keeps the lowest index among equal scores
     best_orientation = np.argmax(scores, axis=2)
     best_score = np.take_along_axis(scores, best_orientation[..., None], axis=2)[..., 0]
+
+    # tie hold
+    if tie_hold and history < scores.shape[2]:
+        best_orientation = np.where(scores[..., history] == best_score, history, best_orientation)
+
     best_sum = np.take_along_axis(sums, best_orientation[..., None], axis=2)[..., 0]
     best_polarity = (best_sum < 0).astype(np.int64)
     entries = (best_score << 5) | (best_polarity << 4) | best_orientation
@@ -225,7 +232,7 @@
     first_best = int(np.argmax(best_score.reshape(-1)))
     frame_orientation = int(best_orientation.reshape(-1)[first_best])
     return MapResult(sums, scores, best_score, best_orientation, best_polarity,
-                     entries, signature, frame_orientation)
+                     entries, signature, frame_orientation, history)
 
 
 # PEAK FINDER
@@ -669,14 +676,14 @@
 _TABLE = None
 
 
-def decode_frame(frame, templates, settings, table=None):
+def decode_frame(frame, templates, settings, table=None, history=0):
     global _TABLE
     if table is None:
         if _TABLE is None:
             _TABLE = log_table()
         table = _TABLE
     orientations = len(templates)
-    correlation = correlate(frame, templates, settings.score_shift)
+    correlation = correlate(frame, templates, settings.score_shift, settings.tie_hold, history)
     peaks = find_corners(correlation.entries, settings.corner_threshold)
     fit = fit_lattice(peaks.corners, settings.pitch, orientations)
     if fit.ok:
@@ -688,3 +695,26 @@
         x_vote, y_vote = Vote(), Vote()
     word = position_word(fit, x_vote, y_vote)
     return FrameResult(correlation, peaks, fit, cells, x_vote, y_vote, word)
+
+
+# FRAME SEQUENCE
+
+class Decoder:
+    """Swept frames in order, with the tie hold's history between them."""
+
+    def __init__(self):
+        self.history = 0
+
+    def core_reset(self):
+        self.history = 0
+
+    def sweep(self, frame, templates, settings, table=None):
+        # A failed fit still leaves its frame orientation as the next history.
+        result = decode_frame(frame, templates, settings, table, self.history)
+        self.history = result.map.frame_orientation & 7
+        return result
+
+    def stream(self, stream, templates, settings, table=None):
+        # Discarded frames are never swept, so they leave the history alone.
+        frames, _ = ingest(stream)
+        return [self.sweep(frame, templates, settings, table) for frame in frames]
--- a/model/test_position_model.py
+++ b/model/test_position_model.py
@@ -1,10 +1,11 @@
 import math
 import unittest
+from dataclasses import replace
 
 import numpy as np
 
 import position_model as model
-from make_cases import GOOD, tie_templates
+from make_cases import GOOD, hold_groups, hold_templates, tie_templates
 from stage_render import SEQUENCE, View, lattice_corners, render
 
 TEMPLATES = model.default_templates(7)
@@ -190,6 +191,145 @@
         self.assertTrue((result.entries == 0).all())
 
 
+def entry_by_rule(sums, scores, tie_hold, history):
+    best = max(scores)
+    k = history if tie_hold and scores[history] == best else scores.index(best)
+    return (best << 5) | (int(sums[k] < 0) << 4) | k
+
+
+class TieHold(unittest.TestCase):
+    TEMPLATES = model.default_templates(8)
+    HOLD_SET = hold_templates(TEMPLATES)
+    TRIPLE_VIEW = View(415.35, 233.8, -6.0)
+    PAIR_VIEW = View(188.6, 905.15, 29.0)
+
+    def check_against_rule(self, frame, templates, history):
+        result = model.correlate(frame, templates, 3, 1, history)
+        mismatches = 0
+        for py in range(0, 57, 4):
+            for px in range(0, 57, 3):
+                sums = [int(value) for value in result.sums[py, px]]
+                scores = [int(value) for value in result.scores[py, px]]
+                if int(result.entries[py, px]) != entry_by_rule(sums, scores, 1, history):
+                    mismatches += 1
+        return mismatches
+
+    def test_groups_tie_everywhere(self):
+        triple, pair = hold_groups(8)
+        self.assertEqual((triple, pair), ((2, 3, 4), (6, 7)))
+        frame = render(self.TRIPLE_VIEW)
+        result = model.correlate(frame, self.HOLD_SET, 3)
+        scores = result.scores
+        self.assertTrue((scores[..., 2] == scores[..., 3]).all())
+        self.assertTrue((scores[..., 2] == scores[..., 4]).all())
+        self.assertTrue((scores[..., 6] == scores[..., 7]).all())
+        sums = result.sums
+        self.assertTrue((sums[..., 4] == -sums[..., 3]).all())
+
+    def test_entries_follow_the_rule(self):
+        for view in (self.TRIPLE_VIEW, self.PAIR_VIEW):
+            frame = render(view)
+            for history in range(8):
+                with self.subTest(view=view.yaw, history=history):
+                    self.assertEqual(self.check_against_rule(frame, self.HOLD_SET, history), 0)
+
+    def test_highest_index_hold_breaks_the_rule(self):
+        # A compare that takes the highest tied index must fail the check above,
+        # so that the check can tell the two rules apart.
+        original = model.correlate
+
+        def highest(frame, templates, score_shift, tie_hold=0, history=0):
+            reversed_set = templates[::-1]
+            result = original(frame, reversed_set, score_shift, tie_hold, len(templates) - 1 - history)
+            last = len(templates) - 1
+            result.sums = result.sums[..., ::-1]
+            result.scores = result.scores[..., ::-1]
+            result.best_orientation = last - result.best_orientation
+            result.entries = (result.entries & ~15) | result.best_orientation
+            return result
+
+        frame = render(self.TRIPLE_VIEW)
+        try:
+            model.correlate = highest
+            mismatches = self.check_against_rule(frame, self.HOLD_SET, 0)
+        finally:
+            model.correlate = original
+        self.assertGreater(mismatches, 100)
+
+    def test_hold_takes_history_and_its_polarity(self):
+        frame = render(self.TRIPLE_VIEW)
+        base = model.correlate(frame, self.HOLD_SET, 3)
+        held = model.correlate(frame, self.HOLD_SET, 3, 1, 4)
+        tied = base.best_orientation == 2
+        self.assertGreater(int(tied.sum()), 1000)
+        self.assertTrue((held.best_orientation[tied] == 4).all())
+        strong = tied & (base.best_score > 0)
+        self.assertTrue((held.best_polarity[strong] != base.best_polarity[strong]).all())
+        self.assertEqual(held.frame_orientation, 4)
+
+    def test_history_outside_the_tie_takes_the_lowest(self):
+        frame = render(self.PAIR_VIEW)
+        base = model.correlate(frame, self.HOLD_SET, 3)
+        held = model.correlate(frame, self.HOLD_SET, 3, 1, 3)
+        pair = (base.best_orientation == 6) & (base.scores[..., 3] < base.best_score)
+        self.assertGreater(int(pair.sum()), 500)
+        self.assertTrue((held.best_orientation[pair] == 6).all())
+
+    def test_off_and_history_zero_give_the_base_map(self):
+        frame = render(self.TRIPLE_VIEW)
+        base = model.correlate(frame, self.HOLD_SET, 3)
+        for tie_hold, history in ((0, 4), (0, 7), (1, 0)):
+            result = model.correlate(frame, self.HOLD_SET, 3, tie_hold, history)
+            self.assertEqual(result.signature, base.signature)
+
+    def test_flat_frame_keeps_the_history(self):
+        # Every position of the flat frame ties, position (0, 0) among them, so the frame
+        # orientation is h and the next frame holds it too.
+        held = replace(GOOD, tie_hold=1)
+        flat = render(View(500.0, 500.0, 0.0, code="blank", field=90))
+        decoder = model.Decoder()
+        seed = decoder.sweep(render(View(612.4, 377.9, model.orientation_angle(6, 8))), self.TEMPLATES, held)
+        self.assertEqual(seed.map.frame_orientation, 6)
+        for _ in range(2):
+            result = decoder.sweep(flat, self.TEMPLATES, held)
+            self.assertTrue((result.map.sums == 0).all())
+            self.assertTrue((result.map.entries == 6).all())
+            self.assertEqual(result.map.frame_orientation, 6)
+            self.assertEqual(decoder.history, 6)
+        self.assertEqual(model.decode_frame(flat, self.TEMPLATES, GOOD).map.frame_orientation, 0)
+
+    def test_history_across_frames(self):
+        held = replace(GOOD, tie_hold=1)
+        pair = render(self.PAIR_VIEW)
+        triple = render(self.TRIPLE_VIEW)
+        few = render(View(320.9, 710.6, -6.0, patch=(320, 710, 1, 2), field=125, noise=3.0, seed=37))
+        decoder = model.Decoder()
+        self.assertEqual(decoder.history, 0)
+        decoder.sweep(render(View(150.25, 880.4, 44.0)), self.TEMPLATES, GOOD)
+        self.assertEqual(decoder.history, 7)
+        first = decoder.sweep(pair, self.HOLD_SET, held)
+        self.assertEqual((first.map.history, first.map.frame_orientation), (7, 7))
+
+        # a failed fit still sets the history
+        failed = decoder.sweep(few, self.HOLD_SET, held)
+        self.assertFalse(failed.fit.ok)
+        self.assertEqual(decoder.history, 2)
+        after = decoder.sweep(pair, self.HOLD_SET, held)
+        self.assertEqual(after.map.history, 2)
+        self.assertNotEqual(after.map.signature, first.map.signature)
+
+        # a discarded frame is never swept
+        stream = model.beat_stream(triple)[:600] + model.beat_stream(pair)
+        results = decoder.stream(stream, self.HOLD_SET, held)
+        self.assertEqual(len(results), 1)
+        self.assertEqual(results[0].map.history, 6)
+
+        decoder.core_reset()
+        self.assertEqual(decoder.history, 0)
+        again = decoder.sweep(triple, self.HOLD_SET, held)
+        self.assertEqual(again.map.signature, model.correlate(triple, self.HOLD_SET, 3).signature)
+
+
 class PeakFinder(unittest.TestCase):
     def test_plateau_keeps_one(self):
         entries = np.zeros((57, 57), dtype=np.int64)
