import argparse
import importlib.util
import os
import sys
from dataclasses import dataclass

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from position_model import (FRAME_SIZE, POSITIONS, Corner, correlate, default_templates, find_corners,  # noqa: E402
                            frame_beats, template_words)
from stage_render import uniform  # noqa: E402

COMMAND = "python3 tests/unit/frame_period/make_frame_period.py"

LIGHT = 200
CORNER_THRESHOLD = 100
PIXEL_THRESHOLD = 128
GRID = 28  # odd positions 1 to 55 on each axis


def fitter_period_frames():
    path = os.path.join(REPOSITORY, "tests", "cases", "fitter_period", "make_fitter_period.py")
    spec = importlib.util.spec_from_file_location("make_fitter_period", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@dataclass
class Variant:
    description: str
    pitch: int
    pixels: list = None      # frame pixels at LIGHT, for both benches
    polarity: list = None    # the corners that the pixels must give
    frame: object = None     # or a whole frame
    corners: list = None     # or the corners of a map, for the hand-over bench alone
    terms: object = None
    score_shift: int = 0
    threshold: int = CORNER_THRESHOLD


# PIXEL PATTERNS
# A frame of isolated pixels at LIGHT with two templates of one term each,
# +p(0, 0) at the positive orientation and -p(du, dv) at the negative one,
# the positive below the negative so that it wins a tie. A pixel at (x, y)
# then gives a positive corner at (x, y) and a negative one at (x - du,
# y - dv).
def row_pixels():
    return [(x, y) for y in range(1, 62, 4) for x in range(1, 62, 2)]


def column_pixels():
    return [(x, y) for y in range(1, 64, 2) for x in range(1, 62, 4)]


def two_terms(orientations, positive, negative, offset):
    terms = np.zeros((orientations, 8, 8), dtype=np.int64)
    terms[positive, 0, 0] = 1
    terms[negative, offset[1], offset[0]] = -1
    return terms


# A polarity map on the 28 x 28 odd positions (+1 or -1). A negative corner
# at q needs its pixel at q + (du, dv), which must then hold a positive
# corner or lie past position 55.
def pixels_of(polarity, offset):
    du, dv = offset
    pixels = set()
    for j in range(GRID):
        for i in range(GRID):
            if polarity[j][i] > 0:
                pixels.add((2 * i + 1, 2 * j + 1))
            else:
                pixels.add((2 * i + 1 + du, 2 * j + 1 + dv))
    return sorted(pixels)


def pattern(rule):
    return [[rule(i, j) for i in range(GRID)] for j in range(GRID)]


def random_polarity(seed, offset):
    draws = uniform(seed, np.arange(GRID * GRID, dtype=np.uint64)).reshape(GRID, GRID)
    polarity = [[1 if draws[j][i] < 0.5 else -1 for i in range(GRID)] for j in range(GRID)]
    # In raster order, so that a corner forced positive is never made negative later.
    di, dj = offset[0] // 2, offset[1] // 2
    for j in range(GRID):
        for i in range(GRID):
            if polarity[j][i] < 0 and i + di < GRID and j + dj < GRID:
                polarity[j + dj][i + di] = 1
    return polarity


# MAPS FROM CORNERS
# Scores rise by one from corner to corner in raster order, so that a
# neighbour entry that carries a half-pixel step never beats the next corner
# to its right or below. A corner at dx = 16 has its right neighbour equal to
# it and one at dx = 0 repeats its left neighbour on its right, and likewise
# for dy below it.
def map_of(corners):
    entries = np.zeros((POSITIONS, POSITIONS), dtype=np.int64)
    ordered = sorted(corners, key=lambda corner: (corner.py, corner.px))
    for number, corner in enumerate(ordered):
        if corner.dx not in (0, 16) or corner.dy not in (0, 16):
            sys.exit("a corner step the map cannot give")
        score = 200 + number
        entries[corner.py, corner.px] = (score << 5) | (corner.polarity << 4) | corner.orientation
        left = entries[corner.py, corner.px - 1] >> 5
        up = entries[corner.py - 1, corner.px] >> 5
        entries[corner.py, corner.px + 1] = (score if corner.dx == 16 else left) << 5
        entries[corner.py + 1, corner.px] = (score if corner.dy == 16 else up) << 5
    return entries


# Corners on every odd position with a polarity pattern, each taking the
# anchor's orientation or one other and half-pixel steps at random, drawn
# from the renderer's hash.
def drawn_corners(seed, orientations):
    draws = uniform(seed, np.arange(6 * GRID * GRID + 3, dtype=np.uint64))
    style = int(draws[-1] * 4)
    anchor = int(draws[-2] * orientations)
    other = int(draws[-3] * orientations)
    corners = []
    for j in range(GRID):
        for i in range(GRID):
            n = 6 * (GRID * j + i)
            rule = (int(draws[n] * 2), j % 2, i % 2, (i + j) % 2)
            orientation = anchor if (i + j == 0 or draws[n + 1] < 0.7) else other
            dx = 16 if draws[n + 2] < draws[n + 4] * 0.5 else 0
            dy = 16 if draws[n + 3] < draws[n + 4] * 0.5 else 0
            px = 2 * i + 1
            py = 2 * j + 1
            corners.append(Corner(px, py, dx, dy, 32 * (px + 4) + dx, 32 * (py + 4) + dy, rule[style], orientation,
                                  0))
    names = ("random", "rows", "columns", "checker")
    return names[style], corners


# SEARCHED MAPS AND FRAMES
# The period search writes its best maps and frames as text: the PITCH, the
# orientation count, then a line per corner (px py dx dy polarity
# orientation), or a line per pixel at LIGHT (pixel x y) and per template
# term (term orientation v u value).
SEARCHED = os.path.join(HERE, "searched")


def read_searched(path):
    pitch = None
    orientations = None
    corners = []
    pixels = []
    terms = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "pitch":
                pitch = int(words[1], 0)
            elif words[0] == "orientations":
                orientations = int(words[1])
            elif words[0] == "pixel":
                pixels.append((int(words[1]), int(words[2])))
            elif words[0] == "term":
                terms.append(tuple(int(word) for word in words[1:]))
            else:
                px, py, dx, dy, polarity, orientation = (int(word) for word in words)
                corners.append(Corner(px, py, dx, dy, 32 * (px + 4) + dx, 32 * (py + 4) + dy, polarity, orientation,
                                      0))
    if pitch is None or orientations is None or not (corners or pixels) or (corners and (pixels or terms)):
        sys.exit(f"{path}: a PITCH, an orientation count and either corners or pixels are needed")
    if corners:
        return orientations, Variant("", pitch, corners=sorted(corners, key=lambda corner: (corner.py, corner.px)))
    template = np.zeros((orientations, 8, 8), dtype=np.int64)
    for orientation, v, u, value in terms:
        template[orientation, v, u] = value
    frame = np.zeros((64, 64), dtype=np.int64)
    for x, y in pixels:
        frame[y][x] = LIGHT
    return orientations, Variant("", pitch, frame=frame, terms=template)


def write_searched(path, header, pitch, orientations, corners=None, pixels=None, terms=None):
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write(f"pitch 0x{pitch:04x}\norientations {orientations}\n")
        if corners is not None:
            handle.write("# px py dx dy polarity orientation\n")
            for corner in sorted(corners, key=lambda corner: (corner.py, corner.px)):
                handle.write(f"{corner.px} {corner.py} {corner.dx} {corner.dy} {corner.polarity} "
                             f"{corner.orientation}\n")
        else:
            for x, y in sorted(pixels, key=lambda pixel: (pixel[1], pixel[0])):
                handle.write(f"pixel {x} {y}\n")
            for orientation, v, u in zip(*np.nonzero(terms)):
                handle.write(f"term {orientation} {v} {u} {int(terms[orientation, v, u])}\n")


# VARIANTS
def variants(orientations):
    middle = (orientations // 2 - 1, orientations // 2)
    table = {}

    def pixel_variant(name, description, source, offset, pitch, orientation_pair=middle):
        polarity = None if isinstance(source[0], tuple) else source
        pixels = source if polarity is None else pixels_of(source, offset)
        terms = two_terms(orientations, orientation_pair[0], orientation_pair[1], offset)
        table[name] = Variant(description, pitch, pixels=pixels, polarity=polarity, terms=terms)

    rows = pattern(lambda i, j: 1 if j % 2 == 0 else -1)
    columns = pattern(lambda i, j: 1 if i % 2 == 0 else -1)
    checker = pattern(lambda i, j: 1 if (i + j) % 2 == 0 else -1)
    row_pairs = pattern(lambda i, j: 1 if (j // 2) % 2 == 0 else -1)
    column_pairs = pattern(lambda i, j: 1 if (i // 2) % 2 == 0 else -1)

    pixel_variant("rows", "rows of alternating polarity", row_pixels(), (6, 6), 0x06C0)
    pixel_variant("rows_700", "rows of alternating polarity", row_pixels(), (6, 6), 0x0700)
    pixel_variant("columns", "columns of alternating polarity", column_pixels(), (6, 0),
                  0x04C0 if orientations == 8 else 0x0420, (orientations - 1, orientations - 2))
    for pitch in (0x0200, 0x0400, 0x0500, 0x0600, 0x0700, 0x0800, 0x0A00, 0x0C00):
        pixel_variant(f"rows_{pitch:03x}", "rows of alternating polarity", rows, (6, 6), pitch)
        pixel_variant(f"columns_{pitch:03x}", "columns of alternating polarity", columns, (6, 0), pitch)
    for pitch in (0x0500, 0x06C0, 0x0800, 0x0A00):
        pixel_variant(f"checker_{pitch:03x}", "polarity alternating along rows and columns", checker, (6, 0), pitch)
        pixel_variant(f"row_pairs_{pitch:03x}", "polarity changing every second row", row_pairs, (0, 4), pitch)
        pixel_variant(f"column_pairs_{pitch:03x}", "polarity changing every second column", column_pairs, (4, 0),
                      pitch)
    # Steps turned by about 30 degrees, which give the longest periods of these patterns.
    steep = (1, orientations // 2 + 1) if orientations == 8 else (0, 1)
    for pitch in (0x0800, 0x0A00):
        pixel_variant(f"columns_steep_{pitch:03x}", "columns of alternating polarity, steps turned", columns, (6, 0),
                      pitch, steep)
    for pitch in (0x06C0, 0x0800):
        pixel_variant(f"checker_steep_{pitch:03x}", "polarity alternating along rows and columns, steps turned",
                      checker, (6, 0), pitch, steep)
    pixel_variant("rows_tilted", "rows of alternating polarity, anchor at orientation 0", rows, (6, 6), 0x06C0,
                  (0, 1))
    pixel_variant("rows_folded", "rows of alternating polarity, negative corners folded", rows, (6, 6), 0x06C0,
                  (0, orientations - 1))

    # The negative corners of the first pixel row lie six rows above it.
    for first_row in (11, 19, 31, 39):
        late = [(x, y) for x, y in row_pixels() if y >= first_row + 6]
        for pitch in (0x06C0, 0x0700):
            pixel_variant(f"rows_from_{first_row}_{pitch:03x}",
                          f"rows of alternating polarity from map row {first_row}", late, (6, 6), pitch)
    for seed in (1, 2, 3):
        for pitch in (0x0500, 0x06C0, 0x0700):
            pixel_variant(f"random_{seed}_{pitch:03x}", f"random polarity, seed {seed}",
                          random_polarity(seed, (6, 6)), (6, 6), pitch)

    # Uniform random pixels with the default templates, as the fitter period
    # cases draw them, and the fitter period's corner lists as maps.
    cases = fitter_period_frames()
    for seed in cases.RANDOM_SEEDS:
        table[f"uniform_{seed}"] = Variant(f"uniform random pixels, seed {seed}, default templates", cases.PITCH,
                                           frame=cases.random_frame(seed), terms=default_templates(orientations),
                                           score_shift=cases.SCORE_SHIFT, threshold=cases.CORNER_THRESHOLD)
    anchor = orientations // 2 - 1
    for pitch in (0x0500, 0x06C0):
        table[f"deep_{pitch:03x}"] = Variant("the fitter period's corners on every odd position, matches 28 entries "
                                             "deep", pitch, corners=cases.worst_corners(anchor))
    # Seeds 101 and 111 give the longest periods of seeds 1 to 120 at PITCH 0x6C0.
    drawn = [(seed, (0x0500, 0x06C0, 0x0800, 0x0A00)[seed % 4]) for seed in range(1, 13)] + [(101, 0x06C0),
                                                                                            (111, 0x06C0)]
    for seed, pitch in drawn:
        style, corners = drawn_corners(seed, orientations)
        table[f"drawn_{seed}"] = Variant(f"every odd position, {style} polarity, orientations and half-pixel steps "
                                         f"drawn with seed {seed}", pitch, corners=corners)
    for first_row in cases.LATE_ROWS:
        table[f"late_{first_row}"] = Variant(f"the fitter period's odd positions of rows {first_row} to 55",
                                             cases.PITCH, corners=cases.late_corners(first_row, anchor))

    # The period search's best maps and frames, at their own orientation count.
    if os.path.isdir(SEARCHED):
        for file_name in sorted(os.listdir(SEARCHED)):
            count, variant = read_searched(os.path.join(SEARCHED, file_name))
            if count == orientations:
                name = os.path.splitext(file_name)[0]
                variant.description = f"{name} of the period search"
                table[name] = variant

    # The longest searched map, given by a frame of pixels.
    count, variant = read_searched(os.path.join(SEARCHED, "searched_seed1.txt"))
    if count == orientations:
        frame, terms = realized_frame("pixels_seed1", variant.corners, orientations)
        table["pixels_seed1"] = Variant("the corners of searched_seed1 from pixels of many levels, one template of "
                                        "two terms", variant.pitch, frame=frame, terms=terms,
                                        threshold=REALIZED_THRESHOLD)
    return table


# PIXELS FROM A MAP
# One template, +1 at (0, 0) and -1 at (u, v) = (7, 5), gives position q the
# signed sum F(q) - F(q + (7, 5)), so its sign sets the polarity and the pixels
# of each chain q, q + (7, 5), ... follow from the sums along it. The map is
# first written with scores of REALIZED_THRESHOLD + px + py, which keep every
# corner above the entries that must not beat it and stay within 8-bit
# differences. Entries that neighbour no corner on an axis may take any sum
# below the scores around them, and that slack keeps each chain's pixels in
# 0 to 255. Corner orientations all become the anchor's, which folds no
# polarity at ORIENTATIONS 8.
REALIZED_OFFSET = (7, 5)
REALIZED_THRESHOLD = 40


def realized_sums(corners):
    scores = np.zeros((POSITIONS, POSITIONS), dtype=np.int64)
    fixed = np.zeros((POSITIONS, POSITIONS), dtype=bool)
    signs = {}
    for corner in sorted(corners, key=lambda corner: (corner.py, corner.px)):
        px, py = corner.px, corner.py
        score = REALIZED_THRESHOLD + px + py
        scores[py, px] = score
        signs[(px, py)] = -1 if corner.polarity else 1
        left = scores[py, px - 1]
        up = scores[py - 1, px]
        scores[py, px + 1] = score if corner.dx == 16 else left
        scores[py + 1, px] = score if corner.dy == 16 else up
        for nx, ny in ((px - 1, py), (px + 1, py), (px, py - 1), (px, py + 1)):
            fixed[ny, nx] = True

    allowed = {}
    for py in range(POSITIONS):
        for px in range(POSITIONS):
            score = int(scores[py, px])
            if (px, py) in signs:
                allowed[(px, py)] = [signs[(px, py)] * score]
            elif fixed[py, px]:
                allowed[(px, py)] = sorted({score, -score})
            else:
                bound = REALIZED_THRESHOLD - 1
                for ny in range(py - 1, py + 2):
                    for nx in range(px - 1, px + 2):
                        if (nx, ny) in signs:
                            later = (ny, nx) > (py, px)
                            bound = min(bound, int(scores[ny, nx]) - int(later))
                allowed[(px, py)] = list(range(-bound, bound + 1))
    return allowed


def realized_frame(name, corners, orientations):
    du, dv = REALIZED_OFFSET
    allowed = realized_sums(corners)
    frame = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
    last = POSITIONS - 1
    for y0 in range(last + 1):
        for x0 in range(last + 1):
            if x0 >= du and y0 >= dv:
                continue
            chain = []
            x, y = x0, y0
            while x <= last and y <= last:
                chain.append((x, y))
                x, y = x + du, y + dv

            # feasible pixel values from the far end of the chain back
            feasible = [np.ones(256, dtype=bool)]
            for position in reversed(chain):
                later = np.nonzero(feasible[0])[0]
                here = np.zeros(256, dtype=bool)
                for total in allowed[position]:
                    values = later + total
                    here[values[(values >= 0) & (values < 256)]] = True
                feasible.insert(0, here)
            if not feasible[0].any():
                sys.exit(f"{name}: no pixels give the sums of the chain from ({x0}, {y0})")

            # each pixel as near mid-scale as the rest of the chain allows
            options = np.nonzero(feasible[0])[0]
            value = int(options[np.argmin(np.abs(options - 128))])
            frame[y0, x0] = value
            for step, position in enumerate(chain):
                values = [value - total for total in allowed[position]
                          if 0 <= value - total < 256 and feasible[step + 1][value - total]]
                value = min(values, key=lambda candidate: abs(candidate - 128))
                frame[y0 + (step + 1) * dv, x0 + (step + 1) * du] = value

    terms = np.zeros((orientations, 8, 8), dtype=np.int64)
    terms[corners[0].orientation, 0, 0] = 1
    terms[corners[0].orientation, dv, du] = -1
    found = find_corners(correlate(frame, terms, 0).entries, REALIZED_THRESHOLD).corners
    if [(c.cx, c.cy, c.polarity) for c in found] != [(c.cx, c.cy, c.polarity) for c in corners]:
        sys.exit(f"{name}: the frame gives {len(found)} corners, not the {len(corners)} of its map")
    return frame, terms


def write_hex(path, header, values, digits=8):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}. Do not edit.\n")
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


# Writes the frame (if any), the map, the corners and the settings of a
# variant, and gives its summary line and whether it has a frame.
def write_variant(name, variant, orientations, output):
    if variant.corners is None:
        frame = variant.frame
        if frame is None:
            frame = np.zeros((64, 64), dtype=np.int64)
            for x, y in variant.pixels:
                frame[y][x] = LIGHT
        entries = correlate(frame, variant.terms, variant.score_shift).entries
    else:
        frame = None
        entries = map_of(variant.corners)
    corners = find_corners(entries, variant.threshold).corners
    if variant.corners is not None:
        wanted = [corner.word for corner in variant.corners]
        if [corner.word for corner in corners] != wanted:
            sys.exit(f"{name}: the map gives {len(corners)} corners, not the {len(wanted)} listed")
    if variant.polarity is not None:
        wanted = {(2 * i + 1, 2 * j + 1): int(variant.polarity[j][i] < 0) for j in range(GRID) for i in range(GRID)}
        if {(corner.px, corner.py): corner.polarity for corner in corners} != wanted:
            sys.exit(f"{name}: the frame gives {len(corners)} corners, not the {len(wanted)} of its pattern")
    if any(corner.dx or corner.dy for corner in corners) and variant.pixels is not None:
        sys.exit(f"{name}: a corner off its position")
    first_row = min(corner.py for corner in corners)
    settings = [(variant.score_shift << 4) | 1, (PIXEL_THRESHOLD << 16) | variant.threshold, variant.pitch,
                len(corners)]
    terms = variant.terms if variant.terms is not None else np.zeros((orientations, 8, 8), dtype=np.int64)
    settings += template_words(terms)
    summary = (f"{name}: {variant.description}, {len(corners)} corners from map row {first_row}, PITCH "
               f"0x{variant.pitch:04x}, ORIENTATIONS {orientations}")
    if frame is not None:
        write_hex(os.path.join(output, f"{name}.frame.hex"), f"{summary}; a beat a line", frame_beats(frame))
    write_hex(os.path.join(output, f"{name}.map.hex"), f"{summary}; map entries by row, then column",
              entries.reshape(-1), 4)
    write_hex(os.path.join(output, f"{name}.corners.hex"),
              f"{summary}; the corners in raster order, {{5'b0, cx, cy, polarity, orientation}}",
              [corner.word for corner in corners])
    write_hex(os.path.join(output, f"{name}.settings.hex"),
              f"{summary}; CONTROL, THRESHOLD, PITCH, corners, then the TEMPLATE words", settings)
    return summary, frame is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orientations", type=int, default=8)
    parser.add_argument("--output", required=True)
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    orientations = arguments.orientations
    output = arguments.output
    os.makedirs(output, exist_ok=True)

    frames = []
    maps = []
    for name, variant in variants(orientations).items():
        if arguments.only and name not in arguments.only:
            continue
        summary, has_frame = write_variant(name, variant, orientations, output)
        if has_frame:
            frames.append(name)
        maps.append(name)
        print(summary)

    with open(os.path.join(output, "frames.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in frames))
    with open(os.path.join(output, "maps.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in maps))


if __name__ == "__main__":
    main()
