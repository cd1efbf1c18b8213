import math
import unittest

import numpy as np

import position_model as model
from make_cases import GOOD, tie_templates
from stage_render import SEQUENCE, View, lattice_corners, render

TEMPLATES = model.default_templates(7)


def decode(view, settings=GOOD, templates=TEMPLATES):
    return model.decode_frame(render(view), templates, settings)


def position_error(result, view):
    x = result.word.x / 65536
    y = result.word.y / 65536
    error_x = (x - view.stage_x + 511.5) % 1023 - 511.5
    error_y = (y - view.stage_y + 511.5) % 1023 - 511.5
    error_yaw = result.word.yaw_signed * 180 / 32768 - view.yaw
    return error_x, error_y, error_yaw


def stage_bit(X, Y):
    return int(SEQUENCE[X % 1023] if (X + Y) % 2 == 0 else SEQUENCE[Y % 1023])


class IntegerRules(unittest.TestCase):
    def test_division_rounds_toward_zero(self):
        self.assertEqual(model.div(7, 2), 3)
        self.assertEqual(model.div(-7, 2), -3)
        self.assertEqual(model.div(7, -2), -3)
        self.assertEqual(model.div(-7, -2), 3)
        self.assertEqual(-7 >> 1, -4)

    def test_crc_is_crc32_mpeg2(self):
        crc = model.CRC_START
        for byte in b"123456789":
            crc = model.crc_update(crc, byte, 8)
        self.assertEqual(crc, 0x0376E6E7)


class SequenceAndTable(unittest.TestCase):
    def test_sequence_period(self):
        bits = model.sequence()
        self.assertEqual(len(bits), 1023)
        self.assertEqual(bits[:10], [1, 0, 0, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(sum(bits), 512)
        extended = bits + bits[:20]
        for n in range(1023 + 10 - 10):
            self.assertEqual(extended[n + 10], extended[n + 3] ^ extended[n])
        windows = {model.window_value(bits, p) for p in range(1023)}
        self.assertEqual(len(windows), 1023)
        self.assertNotIn(0, windows)

    def test_no_shorter_period(self):
        bits = model.sequence()
        for period in (3, 11, 31, 33, 93, 341):
            self.assertNotEqual(bits[period:] + bits[:period], bits)

    def test_log_table(self):
        bits = model.sequence()
        table = model.log_table()
        self.assertEqual(table[0], 0)
        for place in range(1023):
            self.assertEqual(table[model.window_value(bits, place)], (1 << 10) | place)


class Templates(unittest.TestCase):
    # tabulated COS_k and SIN_k
    TABLE = {
        4: ([13623, 16069, 16069, 13623], [-9102, -3196, 3196, 9102]),
        5: ([13255, 15582, 16384, 15582, 13255], [-9630, -5063, 0, 5063, 9630]),
        6: ([12998, 15137, 16244, 16244, 15137, 12998], [-9974, -6270, -2139, 2139, 6270, 9974]),
        7: ([12810, 14761, 15973, 16384, 15973, 14761, 12810], [-10215, -7109, -3646, 0, 3646, 7109, 10215]),
        8: ([12665, 14449, 15679, 16305, 16305, 15679, 14449, 12665],
            [-10394, -7723, -4756, -1606, 1606, 4756, 7723, 10394]),
    }

    def test_direction_table(self):
        for orientations, (cosines, sines) in self.TABLE.items():
            self.assertEqual(model.direction_table(orientations), (cosines, sines))

    def test_words_round_trip(self):
        for orientations in range(4, 11):
            templates = model.default_templates(orientations)
            words = model.template_words(templates)
            self.assertEqual(len(words), 4 * orientations)
            np.testing.assert_array_equal(model.templates_from_words(words, orientations), templates)

    def test_templates_are_balanced(self):
        for orientations in range(4, 11):
            for template in model.default_templates(orientations):
                self.assertEqual(int(template.sum()), 0)

    def test_yaw0_template(self):
        template = TEMPLATES[3]
        self.assertTrue((template[:4, :4] == 1).all())
        self.assertTrue((template[4:, 4:] == 1).all())
        self.assertTrue((template[:4, 4:] == -1).all())


class Ingest(unittest.TestCase):
    FRAME = np.arange(64 * 64).reshape(64, 64) % 251

    def test_good_frame(self):
        frames, discarded = model.ingest(model.beat_stream(self.FRAME))
        self.assertEqual(discarded, 0)
        np.testing.assert_array_equal(frames[0], self.FRAME)

    def test_marker_rules(self):
        good = model.beat_stream(self.FRAME)
        stray = [(0x11111111, False, False, True), (0x22222222, True, True, True)]
        restart = good[:100] + good
        missing_line_end = good[:15] + [(good[15][0], False, False, True)] + good[16:]
        early_line_end = good[:5] + [(good[5][0], False, True, True)] + good[6:]
        disabled = good[:300] + [(0, False, False, False)] + good[301:]

        frames, discarded = model.ingest(stray + good)
        self.assertEqual((len(frames), discarded), (1, 0))
        frames, discarded = model.ingest(restart)
        self.assertEqual((len(frames), discarded), (1, 1))
        np.testing.assert_array_equal(frames[0], self.FRAME)
        for broken in (missing_line_end, early_line_end, disabled):
            frames, discarded = model.ingest(broken + good)
            self.assertEqual((len(frames), discarded), (1, 1))

    def test_frame_start_with_line_end_is_dropped(self):
        good = model.beat_stream(self.FRAME)
        frames, discarded = model.ingest(good[:50] + [(0, True, True, True)] + good)
        self.assertEqual((len(frames), discarded), (1, 1))


class Correlator(unittest.TestCase):
    def test_both_polarities_at_yaw0(self):
        corner = np.full((8, 8), 50)
        corner[:4, :4] = 200
        corner[4:, 4:] = 200
        inverted = 250 - corner
        frame = np.full((64, 64), 125)
        frame[0:8, 0:8] = corner
        frame[0:8, 16:24] = inverted
        result = model.correlate(frame, TEMPLATES, 3)
        self.assertEqual(int(result.sums[0, 0, 3]), 4800)
        self.assertEqual(int(result.sums[0, 16, 3]), -4800)
        self.assertEqual(int(result.best_score[0, 0]), 600)
        self.assertEqual(int(result.best_score[0, 16]), 600)
        self.assertEqual((int(result.best_polarity[0, 0]), int(result.best_polarity[0, 16])), (0, 1))

    def test_every_corner_at_yaw0(self):
        view = View(512.3, 300.7, 0.0)
        result = decode(view)
        found = [(c.cx / 32, c.cy / 32) for c in result.peaks.corners]
        for _, _, x, y in lattice_corners(view):
            self.assertLess(min(math.hypot(x - fx, y - fy) for fx, fy in found), 0.5)
        polarities = {c.polarity for c in result.peaks.corners}
        self.assertEqual(polarities, {0, 1})

    def test_ties_take_the_lowest_orientation(self):
        tied = tie_templates(TEMPLATES)
        result = decode(View(700.3, 360.8, 2.0), templates=tied)
        orientations = {c.orientation for c in result.peaks.corners}
        self.assertIn(3, orientations)
        self.assertNotIn(4, orientations)
        scores = result.map.scores
        self.assertTrue((scores[..., 3] == scores[..., 4]).all())

    def test_sums_against_direct_loops(self):
        frame = (np.arange(64 * 64).reshape(64, 64) * 7919) % 256
        result = model.correlate(frame, TEMPLATES, 2)
        for px, py in ((0, 0), (56, 0), (0, 56), (13, 41), (56, 56)):
            for k in range(7):
                total = sum(int(TEMPLATES[k, v, u]) * int(frame[py + v, px + u])
                            for v in range(8) for u in range(8))
                self.assertEqual(int(result.sums[py, px, k]), total)
                self.assertEqual(int(result.scores[py, px, k]), min(abs(total) >> 2, 2047))

    def test_saturation(self):
        frame = np.zeros((64, 64), dtype=np.int64)
        frame[:4, :4] = 255
        frame[4:8, 4:8] = 255
        result = model.correlate(frame, TEMPLATES, 0)
        self.assertEqual(int(result.best_score[0, 0]), 2047)

    def test_frame_orientation_of_a_flat_frame(self):
        result = model.correlate(np.full((64, 64), 90), TEMPLATES, 3)
        self.assertEqual(result.frame_orientation, 0)
        self.assertTrue((result.entries == 0).all())


class PeakFinder(unittest.TestCase):
    def test_plateau_keeps_one(self):
        entries = np.zeros((57, 57), dtype=np.int64)
        entries[10, 10] = entries[10, 11] = 200 << 5
        entries[20, 20] = entries[21, 20] = 200 << 5
        corners = model.find_corners(entries, 10).corners
        self.assertEqual([(c.px, c.py) for c in corners], [(10, 10), (20, 20)])
        self.assertEqual((corners[0].dx, corners[0].dy), (16, 0))
        self.assertEqual((corners[1].dx, corners[1].dy), (0, 16))

    def test_threshold_and_border(self):
        entries = np.zeros((57, 57), dtype=np.int64)
        entries[0, 30] = 500 << 5
        entries[30, 56] = 500 << 5
        entries[30, 30] = 99 << 5
        self.assertEqual(model.find_corners(entries, 100).count, 0)
        self.assertEqual(model.find_corners(entries, 99).count, 1)


class Cordic(unittest.TestCase):
    def test_against_atan2(self):
        worst = 0
        for degrees in np.linspace(-45, 45, 181):
            for length in (30000, 40960, 45000):
                ax = int(round(length * math.cos(math.radians(degrees))))
                ay = int(round(length * math.sin(math.radians(degrees))))
                z, _ = model.cordic(ax, ay)
                z = z - 65536 if z & 0x8000 else z
                worst = max(worst, abs(z - math.atan2(ay, ax) * 32768 / math.pi))
        self.assertLess(worst, 4)

    def test_known_angles(self):
        self.assertEqual(model.cordic(40960, 0)[0], 0)
        z, _ = model.cordic(30000, 30000)
        self.assertLess(abs(z - 8192), 3)


class Decode(unittest.TestCase):
    def test_sweep_against_truth(self):
        positions = ((512.3, 300.7), (12.85, 990.4), (1022.6, 3.15))
        for yaw in (-44, -37, -30, -20, -10, -3, 0, 0.5, 4, 10, 20, 25, 30, 40, 44):
            for stage_x, stage_y in positions:
                view = View(stage_x, stage_y, yaw, noise=4.0, seed=int(yaw * 10) + 100)
                result = decode(view)
                with self.subTest(yaw=yaw, x=stage_x, y=stage_y):
                    self.assertTrue(result.fit.ok, result.fit.reason)
                    error_x, error_y, error_yaw = position_error(result, view)
                    self.assertLess(abs(error_x), 0.03)
                    self.assertLess(abs(error_y), 0.03)
                    self.assertLess(abs(error_yaw), 0.5)
                    self.assertGreaterEqual(min(result.x_vote.margin, result.y_vote.margin), 15)

    def test_parity_is_tied_to_the_stage(self):
        first = View(400.4, 250.6, 5.0)
        second = View(399.4, 250.6, 5.0)
        polarities = []
        for view in (first, second):
            result = decode(view)
            self.assertTrue(result.fit.ok)
            error_x, error_y, _ = position_error(result, view)
            self.assertLess(abs(error_x), 0.03)
            self.assertLess(abs(error_y), 0.03)
            self.assertEqual(result.fit.polarity, (result.x_vote.value + result.y_vote.value) % 2)
            polarities.append(result.fit.polarity)
        self.assertNotEqual(polarities[0], polarities[1])

    def test_frame_relative_parity_decodes_wrongly(self):
        # A variant that ignores the anchor polarity must fail on one frame of
        # the pair, so the parity test above can tell the two rules apart.
        original = model.cell_is_light
        wrong = []
        try:
            model.cell_is_light = lambda i, j, polarity: (i + j) % 2 == 0
            for view in (View(400.4, 250.6, 5.0), View(399.4, 250.6, 5.0)):
                result = decode(view)
                error_x, error_y, _ = position_error(result, view)
                wrong.append(abs(error_x) > 0.5 or abs(error_y) > 0.5)
        finally:
            model.cell_is_light = original
        self.assertEqual(sorted(wrong), [False, True])

    def test_dots_read_one_in_both_colours(self):
        view = View(640.1, 128.9, 12.0)
        result = decode(view)
        cells = result.cells
        seen = set()
        for rj in range(13):
            for ri in range(13):
                if not cells.valid[rj][ri]:
                    continue
                X = result.x_vote.value + result.fit.ic - 6 + ri
                Y = result.y_vote.value + result.fit.jc - 6 + rj
                self.assertEqual(cells.bits[rj][ri], stage_bit(X, Y))
                seen.add((cells.light[rj][ri], cells.bits[rj][ri]))
        self.assertEqual(seen, {(0, 0), (0, 1), (1, 0), (1, 1)})

    def test_wrap(self):
        for view in (View(1022.45, 512.5, -42.0), View(1.2, 0.35, 0.0)):
            result = decode(view)
            unwrapped = 65536 * result.x_vote.value + result.fit.u
            self.assertFalse(0 <= unwrapped < 1023 * 65536)
            error_x, error_y, _ = position_error(result, view)
            self.assertLess(abs(error_x), 0.03)
            self.assertLess(abs(error_y), 0.03)


class Failures(unittest.TestCase):
    def test_blank(self):
        result = decode(View(500.0, 500.0, 0.0, code="blank", noise=4.0))
        self.assertEqual(result.peaks.count, 0)
        self.assertFalse(result.fit.ok)
        self.assertEqual(result.word.data, 0)
        self.assertEqual(result.peaks.signature, model.CRC_START)

    def test_few_corners(self):
        result = decode(View(600.9, 300.6, 0.0, patch=(600, 300, 2, 2), field=125, noise=3.0, seed=23))
        self.assertGreater(result.fit.n, 0)
        self.assertLess(result.fit.n, 9)
        self.assertFalse(result.fit.ok)
        self.assertEqual(result.word.data, 0)

    def test_one_row_has_no_determinant(self):
        corners = [model.Corner(0, 0, 0, 0, 320 + 160 * k, 640, k % 2, 3, 500) for k in range(12)]
        fit = model.fit_lattice(corners, 0x0500, 7)
        self.assertEqual(fit.n, 12)
        self.assertFalse(fit.ok)
        self.assertEqual(fit.reason, "determinant not positive")

    def test_scrambled_dots_give_low_margins(self):
        result = decode(View(310.5, 420.25, 8.0, code="scrambled", seed=29))
        self.assertTrue(result.fit.ok)
        self.assertLessEqual(max(result.x_vote.margin, result.y_vote.margin), 2)


if __name__ == "__main__":
    unittest.main()
