--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -7,8 +7,9 @@
 
 import numpy as np
 
-from position_model import (PERIOD, POSITIONS, Settings, decode_frame, default_templates, frame_beats,
-                            log_table, orientation_angle, template_words, templates_from_words)
+from position_model import (CELLS, PERIOD, POSITIONS, Settings, decode_frame, decode_windows, default_templates,
+                            frame_beats, log_table, orientation_angle, sets_margin_flag, template_words,
+                            templates_from_words)
 from stage_render import View, lattice_corners, render
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -25,6 +26,7 @@
     good: bool = True
     settings: Settings = field(default_factory=lambda: GOOD)
     template_set: int = 0
+    margin: tuple = None          # (axis, vote margin) that flipped dots bring the frame to
 
 
 def case_list(orientations=7):
@@ -90,6 +92,16 @@
              template_set=2),
         Case("hold_few", View(320.9, 710.6, triple_yaw, patch=(320, 710, 1, 2), field=125, noise=3.0, seed=37),
              "hold templates, a patch of two cells, the fit fails", good=False, template_set=2),
+        Case("margin_x1", View(350.2, 640.7, 3.0), "dots flipped in light cells, x vote margin 1",
+             good=False, margin=("x", 1)),
+        Case("margin_y1", View(350.2, 640.7, 3.0), "dots flipped in dark cells, y vote margin 1",
+             good=False, margin=("y", 1)),
+        Case("margin_x2", View(350.2, 640.7, 3.0), "dots flipped in light cells, x vote margin 2",
+             good=False, margin=("x", 2)),
+        Case("margin_y2", View(350.2, 640.7, 3.0), "dots flipped in dark cells, y vote margin 2",
+             good=False, margin=("y", 2)),
+        Case("margin_y0", View(350.2, 640.7, 3.0), "dots flipped in dark cells, the y vote ties",
+             good=False, margin=("y", 0)),
     ]
 
 
@@ -126,13 +138,58 @@
     return value & 0xFFFFFFFF
 
 
+def flip_dots(frame, templates, settings, axis, target):
+    """The frame with the sampled pixel of some cells turned over, so that the vote of one axis
+    (x from the light cells, y from the dark ones) wins by exactly the target margin."""
+    table = log_table()
+    result = decode_frame(frame, templates, settings, table)
+    fit = result.fit
+    cells = result.cells
+    light = 1 if axis == "x" else 0
+    side = 0 if axis == "x" else 1
+    flipped = np.array(frame, copy=True)
+    margin = (result.x_vote.margin, result.y_vote.margin)[side]
+
+    # cells in raster order, each kept where the margin stays at or above the target
+    for rj in range(CELLS):
+        for ri in range(CELLS):
+            if margin == target:
+                break
+            if cells.light[rj][ri] != light or not cells.valid[rj][ri]:
+                continue
+            cells.bits[rj][ri] ^= 1
+            trial = decode_windows(cells, fit, table)[side].margin
+            if not target <= trial < margin:
+                cells.bits[rj][ri] ^= 1
+                continue
+            margin = trial
+            i = fit.ic - 6 + ri
+            j = fit.jc - 6 + rj
+            x = (2 * fit.ox + (2 * i + 1) * fit.ax + (2 * j + 1) * fit.bx) >> 14
+            y = (2 * fit.oy + (2 * i + 1) * fit.ay + (2 * j + 1) * fit.by) >> 14
+            flipped[y, x] = 50 if flipped[y, x] >= settings.pixel_threshold else 200
+
+    # The flips move scores near the corners, so the whole frame is decoded again.
+    check = decode_frame(flipped, templates, settings, table)
+    if (check.x_vote.margin, check.y_vote.margin)[side] != target:
+        raise ValueError(f"no {axis} margin of {target} from flipped dots")
+    return flipped
+
+
+def case_frame(case, templates):
+    frame = render(case.view)
+    if case.margin is not None:
+        frame = flip_dots(frame, templates, case.settings, *case.margin)
+    return frame
+
+
 def expected_words(result):
     ok = result.fit.ok
     word = result.word
     return [word.x, word.y, (word.yaw << 16) | word.quality, result.map.signature,
             result.peaks.signature, result.corner_count_register, result.map.frame_orientation,
             int(ok), result.x_vote.value if ok else 0, result.y_vote.value if ok else 0,
-            result.x_vote.margin, result.y_vote.margin, 0, 0, 0, 0]
+            result.x_vote.margin, result.y_vote.margin, int(sets_margin_flag(word)), 0, 0, 0]
 
 
 def write_hex(path, values, digits):
@@ -201,7 +258,7 @@
     failures = []
 
     for number, case in enumerate(cases):
-        frame = render(case.view)
+        frame = case_frame(case, template_sets[case.template_set])
         result = decode_frame(frame, template_sets[case.template_set], case.settings)
         fit = result.fit
         word = result.word
@@ -422,6 +479,18 @@
 record for ``h = 0`` always equals the case's line in ``expected.hex``,
 because orientation 0 is the lowest index.
 
+Vote margins
+------------
+
+The ``margin_`` cases start from one frame of the default templates, in
+which both vote margins are above 40. The sampled pixel of some cells of one
+colour is turned over (to 50 where it was at least the pixel threshold, to
+200 otherwise), cell by cell in raster order, as long as the margin of that
+axis stays at or above its target, until it reaches it. Light cells carry the
+x windows and dark cells the y windows, so the other axis keeps its margin.
+The generator decodes the changed frame again and fails unless the margin is
+the target.
+
 Files
 -----
 
@@ -502,7 +571,9 @@
      - X0 and Y0, the winners of the votes
    * - 10, 11
      - x and y vote margins (unsaturated)
-   * - 12 to 15
+   * - 12
+     - 1 when the word sets STATUS.margin_flag
+   * - 13 to 15
      - 0
 
 .. list-table:: fits.hex
--- a/model/position_model.py
+++ b/model/position_model.py
@@ -718,3 +718,39 @@
         # Discarded frames are never swept, so they leave the history alone.
         frames, _ = ingest(stream)
         return [self.sweep(frame, templates, settings, table) for frame in frames]
+
+
+# MARGIN FLAG
+
+MARGIN_LIMIT = 2
+
+
+def sets_margin_flag(word):
+    # A failed fit leaves the word all zero, and such a word sets nothing.
+    if word.data == 0:
+        return False
+    x_margin = word.quality >> 12
+    y_margin = (word.quality >> 8) & 15
+    return x_margin < MARGIN_LIMIT or y_margin < MARGIN_LIMIT
+
+
+def clears_margin_flag(strobe, data):
+    return bool(strobe >> 3 & 1) and bool(data >> 24 & 1)
+
+
+class MarginFlag:
+    """STATUS.margin_flag, one clk cycle a step."""
+
+    def __init__(self):
+        self.value = 0
+
+    def step(self, word=None, strobe=0, data=0):
+        # A set and a clear in one cycle leave the flag set.
+        if word is not None and sets_margin_flag(word):
+            self.value = 1
+        elif clears_margin_flag(strobe, data):
+            self.value = 0
+        return self.value
+
+    def core_reset(self):
+        self.value = 0
--- a/model/test_position_model.py
+++ b/model/test_position_model.py
@@ -5,7 +5,7 @@
 import numpy as np
 
 import position_model as model
-from make_cases import GOOD, hold_groups, hold_templates, tie_templates
+from make_cases import GOOD, flip_dots, hold_groups, hold_templates, tie_templates
 from stage_render import SEQUENCE, View, lattice_corners, render
 
 TEMPLATES = model.default_templates(7)
@@ -314,6 +314,58 @@
         self.assertEqual(again.map.signature, model.correlate(triple, self.HOLD_SET, 3).signature)
 
 
+def quality_word(x_margin, y_margin, n=100):
+    return model.PositionWord(0x1234_5678, 0x0765_4321, 0x0100, (x_margin << 12) | (y_margin << 8) | n)
+
+
+class MarginFlag(unittest.TestCase):
+    def test_set_below_two_on_either_axis(self):
+        for x_margin, y_margin, sets in ((0, 15, True), (1, 15, True), (15, 1, True), (15, 0, True),
+                                         (1, 1, True), (2, 15, False), (15, 2, False), (2, 2, False),
+                                         (15, 15, False)):
+            with self.subTest(x=x_margin, y=y_margin):
+                self.assertEqual(model.sets_margin_flag(quality_word(x_margin, y_margin)), sets)
+
+    def test_failed_fit_sets_nothing(self):
+        self.assertFalse(model.sets_margin_flag(model.PositionWord()))
+        blank = decode(View(500.0, 500.0, 0.0, code="blank", noise=4.0))
+        self.assertFalse(model.sets_margin_flag(blank.word))
+
+    def test_decoded_words(self):
+        scrambled = decode(View(310.5, 420.25, 8.0, code="scrambled", seed=29))
+        self.assertTrue(model.sets_margin_flag(scrambled.word))
+        good = decode(View(512.3, 300.7, 0.0))
+        self.assertFalse(model.sets_margin_flag(good.word))
+
+    def test_flipped_dots_reach_each_margin(self):
+        view = View(350.2, 640.7, 3.0)
+        templates = model.default_templates(8)
+        frame = render(view)
+        for axis, target, sets in (("x", 1, True), ("y", 1, True), ("x", 2, False), ("y", 0, True)):
+            with self.subTest(axis=axis, target=target):
+                result = model.decode_frame(flip_dots(frame, templates, GOOD, axis, target), templates, GOOD)
+                margins = (result.x_vote.margin, result.y_vote.margin)
+                self.assertEqual(margins[0 if axis == "x" else 1], target)
+                self.assertGreaterEqual(margins[1 if axis == "x" else 0], 15)
+                self.assertEqual(model.sets_margin_flag(result.word), sets)
+
+    def test_sticky_clear_and_meeting(self):
+        low = quality_word(1, 15)
+        high = quality_word(15, 15)
+        flag = model.MarginFlag()
+        self.assertEqual(flag.step(word=high), 0)
+        self.assertEqual(flag.step(word=low), 1)
+        self.assertEqual(flag.step(word=high), 1)
+        self.assertEqual(flag.step(strobe=0b0111, data=1 << 24), 1)
+        self.assertEqual(flag.step(strobe=0b1111, data=0xFEFF_FFFF), 1)
+        self.assertEqual(flag.step(word=low, strobe=0b1000, data=1 << 24), 1)
+        self.assertEqual(flag.step(strobe=0b1000, data=1 << 24), 0)
+        self.assertEqual(flag.step(strobe=0b1000, data=1 << 24), 0)
+        flag.step(word=low)
+        flag.core_reset()
+        self.assertEqual(flag.value, 0)
+
+
 class PeakFinder(unittest.TestCase):
     def test_plateau_keeps_one(self):
         entries = np.zeros((57, 57), dtype=np.int64)
