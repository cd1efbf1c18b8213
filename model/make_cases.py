import argparse
import math
import os
import sys
import textwrap
from dataclasses import dataclass, field

import numpy as np

from position_model import (PERIOD, POSITIONS, Settings, decode_frame, default_templates, frame_beats,
                            log_table, template_words, templates_from_words)
from stage_render import View, lattice_corners, render

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 model/make_cases.py"

GOOD = Settings(score_shift=3, corner_threshold=80, pixel_threshold=128, pitch=0x0500)


@dataclass
class Case:
    name: str
    view: View
    purpose: str
    good: bool = True
    settings: Settings = field(default_factory=lambda: GOOD)
    template_set: int = 0


def case_list(orientations=7):
    middle = orientations // 2
    saturated = Settings(score_shift=0, corner_threshold=800, pixel_threshold=128, pitch=0x0500)
    return [
        Case("yaw0_centre", View(512.30, 300.70, 0.0),
             "yaw 0, every corner of the valid area found, both polarities"),
        Case("yaw0_aligned", View(200.0, 400.0, 0.0),
             "yaw 0, corners on pixel edges, equal left and right scores"),
        Case("yaw0_half", View(640.1, 128.9, 0.0),
             "yaw 0, corners half a pixel off, ties in the suppression"),
        Case("yaw0p5", View(333.33, 777.77, 0.5),
             "yaw 0.5, map rows split each lattice row, pending store"),
        Case("yaw10", View(85.42, 612.08, 10.0, noise=3.0, seed=5),
             "yaw 10, light noise"),
        Case("yaw30", View(930.6, 47.35, 30.0),
             "yaw 30, two orientations in the corner list"),
        Case("yaw_m44", View(458.77, 219.6, -44.0),
             "yaw -44, anchor at the edge bin"),
        Case("yaw44", View(150.25, 880.4, 44.0),
             "yaw 44, the other edge bin"),
        Case("yaw_m30_noise", View(777.1, 505.55, -30.0, noise=6.0, seed=9),
             "yaw -30 with noise"),
        Case("pitch5p15", View(262.8, 690.35, -12.0, pitch=5.15),
             "pitch 5.15 pixels against a nominal 5.0"),
        Case("wrap_x", View(1022.45, 512.5, -42.0),
             "X0 past 1,022 reads as 2, u is negative, x wraps up"),
        Case("wrap_y", View(600.2, 0.35, 0.0),
             "Y0 is 1,018, v above 5, y wraps down"),
        Case("wrap_both", View(0.6, 1022.7, -10.0),
             "both axes next to the wrap, x wraps down"),
        Case("parity_x", View(400.4, 250.6, 5.0),
             "parity pair, first frame"),
        Case("parity_x_minus_1", View(399.4, 250.6, 5.0),
             "parity pair, one cell to the left, the other cell parity"),
        Case("noise10", View(48.9, 333.0, 15.0, noise=10.0, seed=17),
             "yaw 15 with noise of 10 grey levels"),
        Case("blank", View(500.0, 500.0, 0.0, code="blank", noise=4.0, seed=21), "no corners, the fit fails",
             good=False),
        Case("few_corners", View(600.9, 300.6, 0.0, patch=(600, 300, 1, 2), field=125, noise=3.0, seed=23),
             "a patch of two cells on grey, too few corners, the fit fails", good=False),
        Case("patch_corners", View(600.9, 300.6, 0.0, patch=(600, 300, 2, 2), field=200, noise=3.0, seed=23),
             "a patch of four cells on white, just enough corners, the fit passes", good=False),
        Case("scrambled", View(310.5, 420.25, 8.0, code="scrambled", seed=29),
             "random dots on the checkerboard, low vote margins", good=False),
        Case("tie", View(700.3, 360.8, 2.0), f"template {middle + 1} equal to template {middle}, ties at every corner",
             good=False, template_set=1),
        Case("saturated", View(222.5, 111.2, 0.0), "score shift 0, scores saturate at 2,047, plateaus",
             good=False, settings=saturated),
        Case("yaw44p5_split", View(300.37, 600.81, 44.5),
             "yaw 44.5, corners split between the two edge bins"),
        Case("yaw_m44p9_split", View(801.6, 95.3, -44.9, noise=6.0, seed=31),
             "yaw -44.9 with noise, corners split between the two edge bins"),
    ]


WORKLOAD = ("yaw0_centre", "yaw0p5", "yaw10", "yaw30", "yaw_m44", "noise10", "parity_x", "wrap_x")


def tie_templates(templates):
    tied = templates.copy()
    middle = templates.shape[0] // 2
    tied[middle + 1] = templates[middle]
    return tied


def word32(value):
    return value & 0xFFFFFFFF


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def wrapped_error(decoded, truth):
    return (decoded - truth + PERIOD / 2) % PERIOD - PERIOD / 2


def case_figures(case, result):
    view = case.view
    word = result.word
    fit = result.fit
    truth = lattice_corners(view)
    found = [(c.cx / 32, c.cy / 32) for c in result.peaks.corners]
    missed = sum(1 for _, _, x, y in truth
                 if min((math.hypot(x - fx, y - fy) for fx, fy in found), default=99.0) > 1.0)
    figures = {
        "name": case.name,
        "true": (view.stage_x, view.stage_y, view.yaw),
        "ok": fit.ok,
        "reason": fit.reason,
        "decoded": (word.x / 65536, word.y / 65536, word.yaw_signed * 180 / 32768),
        "margins": (result.x_vote.margin, result.y_vote.margin),
        "corners": result.peaks.count,
        "indexed": fit.indexed,
        "n": fit.n,
        "lattice": len(truth),
        "missed": missed,
    }
    figures["error"] = (wrapped_error(figures["decoded"][0], view.stage_x),
                        wrapped_error(figures["decoded"][1], view.stage_y),
                        figures["decoded"][2] - view.yaw)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orientations", type=int, default=8)
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--report", default=os.path.join(REPOSITORY, "build", "model", "cases_report.txt"))
    arguments = parser.parse_args()
    orientations = arguments.orientations
    if not 4 <= orientations <= 10:
        parser.error("orientations must be 4 to 10")

    default_set = default_templates(orientations)
    tie_set = tie_templates(default_set)
    template_sets = (templates_from_words(template_words(default_set), orientations),
                     templates_from_words(template_words(tie_set), orientations))

    cases = case_list(orientations)
    frames_hex = []
    expected_hex = []
    maps_hex = []
    corners_hex = []
    corners_index_hex = []
    fits_hex = []
    cells_hex = []
    report = []
    failures = []

    for number, case in enumerate(cases):
        frame = render(case.view)
        result = decode_frame(frame, template_sets[case.template_set], case.settings)
        fit = result.fit
        word = result.word

        frames_hex.extend(frame_beats(frame))

        # expected words
        ok = fit.ok
        expected = [word.x, word.y, (word.yaw << 16) | word.quality, result.map.signature,
                    result.peaks.signature, result.corner_count_register, result.map.frame_orientation,
                    int(ok), result.x_vote.value if ok else 0, result.y_vote.value if ok else 0,
                    result.x_vote.margin, result.y_vote.margin, 0, 0, 0, 0]
        expected_hex.extend(expected)

        maps_hex.extend(int(entry) for entry in result.map.entries.reshape(-1))

        corners_index_hex.extend([len(corners_hex), result.peaks.count])
        corners_hex.extend(corner.word for corner in result.peaks.corners)

        solved = [fit.ox, fit.oy, fit.ax, fit.ay, fit.bx, fit.by, fit.u, fit.v, fit.polarity] if ok else [0] * 9
        fits_hex.extend(word32(value) for value in
                        [int(ok)] + solved + [fit.n, case.settings.pixel_threshold, case.settings.pitch,
                                              fit.anchor_orientation, fit.indexed, 0])

        bits, valid = result.cells.matrix_words()
        cells_hex.extend((bits >> (32 * w)) & 0xFFFFFFFF for w in range(6))
        cells_hex.extend((valid >> (32 * w)) & 0xFFFFFFFF for w in range(6))

        figures = case_figures(case, result)
        report.append(figures)
        if case.good:
            error_x, error_y, error_yaw = figures["error"]
            if not ok or abs(error_x) > 0.05 or abs(error_y) > 0.05 or abs(error_yaw) > 0.5:
                failures.append(f"{case.name}: decoded {figures['decoded']} against {figures['true']}")
            if case.view.yaw == 0.0 and figures["missed"]:
                failures.append(f"{case.name}: {figures['missed']} lattice corners not found")

    # files
    output = arguments.output
    os.makedirs(output, exist_ok=True)
    write_hex(os.path.join(output, "frames.hex"), frames_hex, 8)
    write_hex(os.path.join(output, "templates.hex"), template_words(default_set), 8)
    write_hex(os.path.join(output, "templates_tie.hex"), template_words(tie_set), 8)
    write_hex(os.path.join(output, "expected.hex"), expected_hex, 8)
    write_hex(os.path.join(output, "maps.hex"), maps_hex, 4)
    write_hex(os.path.join(output, "corners.hex"), corners_hex, 8)
    write_hex(os.path.join(output, "corners_index.hex"), corners_index_hex, 8)
    write_hex(os.path.join(output, "fits.hex"), fits_hex, 8)
    write_hex(os.path.join(output, "cells.hex"), cells_hex, 8)
    write_hex(os.path.join(output, "log_table.hex"), log_table(), 8)
    write_svh(os.path.join(output, "cases.svh"), cases, orientations)
    write_readme(os.path.join(output, "README.rst"), cases, report, orientations)

    lines = [format_figures(figures) for figures in report]
    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        print("\n".join(["good cases that do not decode:"] + failures), file=sys.stderr)
        return 1
    return 0


def format_figures(figures):
    x, y, yaw = figures["true"]
    dx, dy, dyaw = figures["decoded"]
    ex, ey, eyaw = figures["error"]
    status = "ok" if figures["ok"] else "fail (" + figures["reason"] + ")"
    return (f"{figures['name']:18s} true {x:8.3f} {y:8.3f} {yaw:6.2f}  decoded {dx:8.3f} {dy:8.3f} {dyaw:7.3f}  "
            f"error {ex:+.4f} {ey:+.4f} {eyaw:+.3f}  margins {figures['margins'][0]:2d} {figures['margins'][1]:2d}  "
            f"corners {figures['corners']:3d} indexed {figures['indexed']:3d} n {figures['n']:3d} "
            f"lattice {figures['lattice']:3d} missed {figures['missed']:3d}  {status}")


def identifier(name):
    return "CASE_" + name.upper()


def write_svh(path, cases, orientations):
    def array(name, values):
        return f"localparam int {name} [CASE_COUNT] = '{{{', '.join(str(value) for value in values)}}};"

    workload = [number for number, case in enumerate(cases) if case.name in WORKLOAD]
    lines = [
        f"// Generated by {COMMAND} --orientations {orientations}. Do not edit.",
        "",
        f"localparam int CASE_COUNT = {len(cases)};",
        f"localparam int CASE_ORIENTATIONS = {orientations};",
        "",
    ]
    lines += [f"localparam int {identifier(case.name)} = {number};" for number, case in enumerate(cases)]
    lines += [
        "",
        array("CASE_SCORE_SHIFT", [case.settings.score_shift for case in cases]),
        array("CASE_CORNER_THRESHOLD", [case.settings.corner_threshold for case in cases]),
        array("CASE_PIXEL_THRESHOLD", [case.settings.pixel_threshold for case in cases]),
        array("CASE_PITCH", [case.settings.pitch for case in cases]),
        array("CASE_TEMPLATE_SET", [case.template_set for case in cases]),
        "",
        f"localparam int WORKLOAD_LENGTH = {len(workload)};",
        f"localparam int WORKLOAD [WORKLOAD_LENGTH] = '{{{', '.join(str(number) for number in workload)}}};",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_readme(path, cases, report, orientations):
    rows = []
    for number, (case, figures) in enumerate(zip(cases, report)):
        view = case.view
        if view.code == "blank":
            where = "none"
        else:
            where = f"{view.stage_x:g}, {view.stage_y:g}"
        outcome = "decodes" if figures["ok"] else "fit fails"
        rows.append((str(number), f"``{case.name}``", where, f"{view.yaw:g}", f"{view.pitch:g}",
                     f"{view.noise:g}", case.purpose, outcome))
    header = ("f", "name", "stage X, Y", "yaw", "pitch", "noise", "what it checks", "fit")
    table = ["   * - " + "\n     - ".join(header)]
    table += ["   * - " + "\n     - ".join(row) for row in rows]
    workload = "\n".join(f"* ``{name}``" for name in WORKLOAD)
    split = next(figures for figures in report if figures["name"] == "yaw44p5_split")
    split_note = (f"In ``yaw44p5_split`` the corners split between the two edge orientations, "
                  f"whose polarity bits are inverted relative to each other; the fitter folds them, "
                  f"and {split['indexed']} corners get an index.")
    text = README.format(command=COMMAND, orientations=orientations, table="\n".join(table),
                         workload=workload, threshold=GOOD.corner_threshold,
                         entries=POSITIONS * POSITIONS, entries_plain=POSITIONS * POSITIONS, split_note=textwrap.fill(split_note, 78))
    with open(path, "w") as handle:
        handle.write(text)


README = """\
Test cases
==========

.. Generated by {command} --orientations {orientations}. Do not edit.

These files are written by the reference model from frames that its renderer
draws of the stage pattern code, and they are read by the testbenches with
``$readmemh``. Regenerate them all with::

    {command} --orientations {orientations}

The command takes a few seconds. It prints, and writes to
``build/model/cases_report.txt``, the decoded against the true position and
yaw of every case, the vote margins and the corner counts, and it fails when a
good case does not decode within 0.05 cell and 0.5 degree.

Frames
------

Every frame is drawn with light cells at 200 and dark cells at 50, dots of a
diameter of 0.4 cell, 16 x 16 samples a pixel, and noise that is the sum of
four uniform draws from a fixed hash, so that the files never depend on a
library's random generator. The renderer continues the checkerboard past
1,022 and gives cell X the bit ``m[X mod 1023]``, so that frames near the
wrap see a continuous pattern.

Every case uses score shift 3, corner threshold {threshold}, pixel threshold
128 and pitch 0x0500 with the default templates, except ``tie`` (tie
templates) and ``saturated`` (score shift 0, corner threshold 800). A bench
can therefore run the good cases back to back with no register writes between
frames. The corner threshold of 80 is also the reset value, well below the
weakest corner score of frames near +-45 degrees (about 160). The workload is
made of these frames:

{workload}

.. list-table::
   :header-rows: 1

{table}

Yaw is the direction of the stage X axis in the frame, from +x towards +y.
The stage position is the stage point under the frame centre, in cells. The
good cases come first, up to ``noise10``, and the workload is taken from them.
{split_note}

Files
-----

Every file holds one hexadecimal value a line, with signed values in 32-bit
two's complement. Case ``f`` is numbered as in the table above and in
``cases.svh``.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``frames.hex``
     - 1,024 a case, line 1024 f + n
     - beat n of the frame, pixel 4 (n mod 16) + k of row n div 16 in bits 8k+7:8k
   * - ``templates.hex``
     - 4 x ORIENTATIONS, line 4k + w
     - TEMPLATE[k][w] of the default set
   * - ``templates_tie.hex``
     - 4 x ORIENTATIONS
     - the default set with template ORIENTATIONS div 2 + 1 replaced by
       template ORIENTATIONS div 2, so that the compare meets ties
   * - ``expected.hex``
     - 16 a case, line 16 f + i
     - see below
   * - ``maps.hex``
     - {entries:,} a case, line {entries_plain} f + 57 py + px
     - map entry ``{{score, polarity, orientation}}``, four digits
   * - ``corners.hex``
     - one a corner, all cases in order
     - ``{{5'b0, cx, cy, polarity, orientation}}``
   * - ``corners_index.hex``
     - 2 a case
     - line 2f the first line of the case in ``corners.hex``, line 2f+1 its
       corner count
   * - ``fits.hex``
     - 16 a case
     - see below
   * - ``cells.hex``
     - 12 a case
     - words 0 to 5 the bit matrix, words 6 to 11 its valid mask, each 169
       bits with bit 0 in bit 0 of the first word
   * - ``log_table.hex``
     - 1,024, line w
     - the log table entry of window value w as the builder writes it
   * - ``cases.svh``
     - SystemVerilog
     - case count, ORIENTATIONS, one ``CASE_<NAME>`` index a case, the
       settings of each case and the workload list

.. list-table:: expected.hex
   :header-rows: 1

   * - word
     - contents
   * - 0, 1
     - x and y of the position word
   * - 2
     - ``{{yaw, quality}}``
   * - 3, 4
     - MAP_SIGNATURE and CORNER_SIGNATURE
   * - 5
     - CORNER_COUNT, ``{{8'b0, indexed (saturated), corners}}``
   * - 6
     - frame orientation
   * - 7
     - 1 when the fit passed
   * - 8, 9
     - X0 and Y0, the winners of the votes
   * - 10, 11
     - x and y vote margins (unsaturated)
   * - 12 to 15
     - 0

.. list-table:: fits.hex
   :header-rows: 1

   * - word
     - contents
   * - 0
     - 1 when the fit passed
   * - 1 to 8
     - ``ox``, ``oy``, ``ax``, ``ay``, ``bx``, ``by`` (after normalisation),
       ``u``, ``v``
   * - 9
     - anchor polarity after normalisation
   * - 10
     - ``n``, the accumulated corners
   * - 11, 12
     - pixel threshold and pitch of the frame
   * - 13
     - orientation of the anchor corner
   * - 14
     - corners that got an index, before the index range and the cap of 255
   * - 15
     - 0

When the fit fails, words 1 to 9 of ``fits.hex``, words 8 to 11 of
``expected.hex`` and all of ``cells.hex`` are 0, and a bench compares only
words 0, 10, 13 and 14 of the fit. Bits of the matrix whose sample is not
valid are 0 in ``cells.hex``, so a bench compares the bits under the mask.
"""


if __name__ == "__main__":
    sys.exit(main())
