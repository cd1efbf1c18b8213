import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from position_model import (STORE_DEPTH, Corner, correlate, default_templates, find_corners,  # noqa: E402
                            fit_lattice, template_words, templates_from_words)
from stage_render import uniform  # noqa: E402

COMMAND = "python3 tests/cases/fitter_period/make_fitter_period.py"

# reset values of CONTROL.score_shift, THRESHOLD and PITCH
SCORE_SHIFT = 3
CORNER_THRESHOLD = 0x50
PIXEL_THRESHOLD = 0x80
PITCH = 0x0500
RANDOM_SEEDS = (1, 2, 3, 4)
GRID = 28  # odd positions 1 to 55 on each axis
LATE_ROWS = (39, 29, 45)  # first map rows of the late frames


def random_frame(seed):
    draws = uniform(seed, np.arange(64 * 64, dtype=np.uint64))
    return np.floor(draws * 256).astype(np.int64).reshape(64, 64)


def random_corners(seed, templates):
    entries = correlate(random_frame(seed), templates, SCORE_SHIFT).entries
    return find_corners(entries, CORNER_THRESHOLD).corners


# WORST CASE
# Corners stand on every odd map position, the most that non-maximum
# suppression lets through. Row 0 is a chain: a corner matches the one two
# positions to its left, whose polarity differs. Below it, even rows carry one
# polarity each, alternating, and a corner matches the corner four pixels above
# it through +b, about 28 entries deep in the indexed store, and then runs the
# pending store. Odd rows sit half a pixel low with the polarity of the row
# below, so that most of their corners match nothing and keep the pending
# store full. The few that do are indexed in cascades, which add searches of
# the pending store. frames.svh gives the entries compared.
def worst_corners(orientation):
    corners = []
    for row in range(GRID):
        for column in range(GRID):
            px = 2 * column + 1
            py = 2 * row + 1
            if row == 0:
                polarity = (column // 2) % 2
            elif row % 2 == 0:
                polarity = (row // 2) % 2
            else:
                polarity = ((row + 1) // 2) % 2
            dy = 16 if row % 2 else 0
            corners.append(Corner(px, py, 0, dy, 32 * (px + 4), 32 * (py + 4) + dy, polarity, orientation, 0))
    return corners


# LATE START
# The same 28 corners a row on the odd map rows from first_row to 55 only, so
# that the first corner comes late in the sweep and the fitter never waits for
# the next row. Polarity changes every three corners along a row and from row
# to row, and every other row sits half a pixel low. Every corner is then
# indexed and accumulated, and about a third of them wait in the pending store
# first, which costs the indexer the most cycles a corner.
def late_corners(first_row, orientation):
    corners = []
    for py in range(first_row, 2 * GRID, 2):
        row = (py - first_row) // 2
        for column in range(GRID):
            px = 2 * column + 1
            polarity = (column // 3 + row) % 2
            dy = 16 if row % 2 else 0
            corners.append(Corner(px, py, 0, dy, 32 * (px + 4), 32 * (py + 4) + dy, polarity, orientation, 0))
    return corners


# Entries that the index rule compares, store by store, over the frame, and
# the corners indexed from the pending store.
def search_lengths(corners, fit, orientations):
    ax, ay, bx, by = fit.predicted
    steps = ((ax, ay), (-ax, -ay), (bx, by), (-bx, -by))
    tolerance = fit.tolerance
    anchor = fit.anchor_orientation

    def seen(corner):
        return corner.polarity ^ int(2 * abs(corner.orientation - anchor) > orientations)

    def matches(corner, other):
        if seen(corner) == seen(other):
            return False
        dx = corner.cx - other.cx
        dy = corner.cy - other.cy
        return any(abs(dx - sx) <= tolerance and abs(dy - sy) <= tolerance for sx, sy in steps)

    indexed = []
    pending = []
    indexed_compares = 0
    pending_compares = 0
    from_pending = 0
    for number, corner in enumerate(corners):
        queue = []
        if number == 0:
            queue.append(corner)
        else:
            found = False
            for other in reversed(indexed[-STORE_DEPTH:]):
                indexed_compares += 1
                if matches(corner, other):
                    found = True
                    break
            if found:
                queue.append(corner)
            else:
                pending = (pending + [corner])[-STORE_DEPTH:]
        indexed.extend(queue)
        while queue:
            source = queue.pop(0)
            pending_compares += len(pending)
            joined = [waiting for waiting in pending if matches(waiting, source)]
            pending = [waiting for waiting in pending if waiting not in joined]
            indexed.extend(joined)
            queue.extend(joined)
            from_pending += len(joined)
    return indexed_compares, pending_compares, from_pending


def word32(value):
    return value & 0xFFFFFFFF


def write_hex(path, header, values):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}. Do not edit.\n")
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{word32(value):08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orientations", type=int, default=8)
    parser.add_argument("--output", default=HERE)
    arguments = parser.parse_args()
    orientations = arguments.orientations

    templates = templates_from_words(template_words(default_templates(orientations)), orientations)
    frames = [(f"uniform random pixels, seed {seed}", random_corners(seed, templates)) for seed in RANDOM_SEEDS]
    frames.append(("every odd position, longest searches", worst_corners(orientations // 2 - 1)))
    for first_row in LATE_ROWS:
        frames.append((f"odd positions of rows {first_row} to 55", late_corners(first_row, orientations // 2 - 1)))

    corner_words = []
    index_words = []
    fit_words = []
    first = []
    counts = []
    lines = []
    for name, corners in frames:
        fit = fit_lattice(corners, PITCH, orientations)
        index = {(corner.cx, corner.cy): (i, j) for corner, i, j in fit.indices}
        if len(index) != len(fit.indices) or len({(c.cx, c.cy) for c in corners}) != len(corners):
            sys.exit(f"{name}: two corners share a position")
        if any(abs(i) > 63 or abs(j) > 63 for i, j in index.values()):
            sys.exit(f"{name}: an index beyond 7 bits")
        first.append(len(corner_words))
        counts.append(len(corners))
        for corner in corners:
            corner_words.append(corner.word)
            word = corner.py << 26
            if (corner.cx, corner.cy) in index:
                i, j = index[(corner.cx, corner.cy)]
                word |= (1 << 16) | ((i & 0xFF) << 8) | (j & 0xFF)
            index_words.append(word)
        ok = fit.ok
        solved = [fit.ox, fit.oy, fit.ax, fit.ay, fit.bx, fit.by, fit.u, fit.v, fit.polarity] if ok else [0] * 9
        fit_words.extend([int(ok)] + solved + [fit.n, PIXEL_THRESHOLD, PITCH, fit.anchor_orientation,
                                                fit.indexed, 0])
        indexed_compares, pending_compares, from_pending = search_lengths(corners, fit, orientations)
        lines.append(f"// frame {len(lines)}: {name}, {len(corners)} corners, {fit.indexed} indexed, n {fit.n}, "
                     f"{'fit passes' if ok else 'fit fails'}, {indexed_compares} indexed and "
                     f"{pending_compares} pending entries compared, {from_pending} indexed from the pending store")

    output = arguments.output
    os.makedirs(output, exist_ok=True)
    write_hex(os.path.join(output, "corners.hex"), "one corner a line, {5'b0, cx, cy, polarity, orientation}",
              corner_words)
    write_hex(os.path.join(output, "indices.hex"),
              "one a corner, {py[5:0], 9'b0, indexed, i[7:0], j[7:0]}, its map row and the model's indices",
              index_words)
    write_hex(os.path.join(output, "fits.hex"), "16 a frame, as in the cases' fits.hex", fit_words)
    with open(os.path.join(output, "frames.svh"), "w") as handle:
        handle.write(f"// Generated by {COMMAND}. Do not edit.\n")
        handle.write(f"// Score shift {SCORE_SHIFT}, corner threshold {CORNER_THRESHOLD}, pitch 0x{PITCH:04x}, "
                     f"the default templates.\n")
        handle.write("\n".join(lines) + "\n\n")
        handle.write(f"localparam int PERIOD_FRAMES = {len(frames)};\n")
        handle.write(f"localparam int PERIOD_ORIENTATIONS = {orientations};\n")
        handle.write(f"localparam int PERIOD_CORNERS = {len(corner_words)};\n")
        handle.write(f"localparam int PERIOD_FIRST [PERIOD_FRAMES] = '{{{', '.join(map(str, first))}}};\n")
        handle.write(f"localparam int PERIOD_COUNT [PERIOD_FRAMES] = '{{{', '.join(map(str, counts))}}};\n")
    print("\n".join(line[3:] for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
