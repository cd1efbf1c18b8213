import os

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import argparse
import csv
import math
import multiprocessing
import sys
import time
from dataclasses import dataclass, replace

import numpy as np

import stage_render
from make_cases import GOOD
from position_model import FRAME_SIZE, PERIOD, decode_frame, default_templates
from stage_render import View, render, uniform

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENTATION_SETS = (8, 4)
NOISE = 4.0                   # grey levels, as the model's decode sweep
DRAWS = 16                    # hash draws a frame

# A word is right when both axes lie within half a cell of the stage point
# and the yaw within two degrees. A word with X and Y exchanged is off by
# about 90 degrees, so it is also counted as swapped.
POSITION_LIMIT = 0.5
YAW_LIMIT = 2.0


# PLANS

@dataclass
class Plan:
    name: str
    dot: tuple                # diameter range, cells
    pitch: tuple              # imaged pitch range, pixels a cell
    register: tuple           # PITCH against the imaged pitch, percent; a pair is a range
    blur: tuple               # sigma, pixels; a pair is a range
    yaw: tuple                # |yaw| range, degrees
    edge_share: float         # share of frames with |yaw| drawn in 44 to 45
    dot_edges: tuple
    pitch_edges: tuple
    register_edges: tuple
    blur_edges: tuple
    yaw_edges: tuple
    end_share: float = 0.25   # share of each factor's draws at the two ends of its range


def survey_plan():
    return Plan("survey", dot=(0.26, 0.50), pitch=(4.4, 5.6), register=(-8, -5, -2, 0, 2, 5, 8),
                blur=(0.0, 0.5, 0.75, 1.0), yaw=(0.0, 44.0), edge_share=0.1,
                dot_edges=(0.26, 0.30, 0.34, 0.38, 0.42, 0.46, 0.50),
                pitch_edges=(4.4, 4.6, 4.8, 5.0, 5.2, 5.4, 5.6),
                register_edges=None, blur_edges=None,
                yaw_edges=(0.0, 15.0, 30.0, 40.0, 44.0, 44.5, 45.0))


def ends(values):
    return values[0], values[-1]


def check_plan(arguments):
    d0, d1 = ends(arguments.dot)
    p0, p1 = ends(arguments.pitch)
    t = arguments.register
    s = arguments.blur
    y = arguments.yaw
    dot_edges = tuple(round(d0 + (d1 - d0) * k / 2, 4) for k in range(3))
    pitch_edges = tuple(round(p0 + (p1 - p0) * k / 4, 4) for k in range(5))
    return Plan("check", dot=(d0, d1), pitch=(p0, p1), register=(-t, t), blur=(0.0, s),
                yaw=(0.0, y), edge_share=0.0, dot_edges=dot_edges, pitch_edges=pitch_edges,
                register_edges=(-t, -t / 2, 0.0, t / 2, t), blur_edges=(0.0, s / 2, s),
                yaw_edges=(0.0, *(v for v in (15.0, 30.0, 40.0) if v < y), y),
                end_share=getattr(arguments, "end_share", 0.25))


def edge_plan(arguments):
    d0, d1 = ends(arguments.dot)
    p0, p1 = ends(arguments.pitch)
    t = arguments.register
    s = arguments.blur
    return Plan("edge", dot=(d0, d1), pitch=(p0, p1), register=(-t, t), blur=(0.0, s),
                yaw=(43.0, 45.0), edge_share=0.0, dot_edges=(d0, d1), pitch_edges=(p0, p1),
                register_edges=(-t, t), blur_edges=(0.0, s),
                yaw_edges=(43.0, 44.0, 44.5, 44.75, 44.9, 44.95, 45.0))


# FRAME DRAWS

def pick(draw, values):
    return values[min(int(draw * len(values)), len(values) - 1)]


def span(draw, bounds):
    low, high = bounds
    return low + (high - low) * draw


def span_with_ends(draw, bounds, share=0.25):
    if draw < share / 2:
        return bounds[0]
    if draw < share:
        return bounds[1]
    return span((draw - share) / (1 - share), bounds)


def frame_parameters(plan, seed, number):
    draws = uniform(seed, np.arange(DRAWS, dtype=np.uint64) + np.uint64(DRAWS * number))
    if plan.register_edges is None:
        dot = span(draws[0], plan.dot)
        pitch = span(draws[1], plan.pitch)
        register = pick(draws[2], plan.register)
        blur = pick(draws[3], plan.blur)
    else:
        # Part of the draws of each factor sit at the ends of its range, where
        # the wrong words of the survey begin. Blur 0 is the model's own frame.
        dot = span_with_ends(draws[0], plan.dot, plan.end_share)
        pitch = span_with_ends(draws[1], plan.pitch, plan.end_share)
        register = span_with_ends(draws[2], plan.register, plan.end_share)
        blur = span_with_ends(draws[3], plan.blur, plan.end_share)
    if draws[4] < plan.edge_share:
        size = 44.0 + draws[5]
    else:
        size = span(draws[5], plan.yaw)
    yaw = size if draws[6] < 0.5 else -size
    stage_x = PERIOD * draws[7]
    stage_y = PERIOD * draws[8]
    setting = max(1, min(0xFFFF, int(math.floor(256 * pitch * (1 + register / 100) + 0.5))))
    view = View(stage_x, stage_y, yaw, pitch=pitch, noise=NOISE, seed=int(seed * 1000003 + number) & 0xFFFFFFFF,
                dot_radius=dot / 2)
    return view, dot, register, blur, setting


# RENDERING

def blurred_frame(view, sigma):
    if sigma <= 0:
        return render(view)
    reach = int(math.ceil(4 * sigma))
    taps = np.exp(-0.5 * (np.arange(-reach, reach + 1) / sigma) ** 2)
    taps /= taps.sum()

    # The renderer draws FRAME_SIZE pixels about the frame centre. Widen it for
    # one call, so that the blur near the frame edge sees the stage beyond it
    # rather than a reflection.
    stage_render.FRAME_SIZE = FRAME_SIZE + 2 * reach
    try:
        wide = render(replace(view, noise=0.0)).astype(np.float64)
    finally:
        stage_render.FRAME_SIZE = FRAME_SIZE
    rows = np.apply_along_axis(lambda line: np.convolve(line, taps, mode="valid"), 1, wide)
    pixels = np.apply_along_axis(lambda line: np.convolve(line, taps, mode="valid"), 0, rows)

    # noise as the renderer draws it, after the blur
    if view.noise > 0:
        index = np.arange(FRAME_SIZE * FRAME_SIZE * 4, dtype=np.uint64)
        draws = uniform(view.seed, index).reshape(FRAME_SIZE, FRAME_SIZE, 4).sum(axis=2) - 2.0
        pixels = pixels + draws * view.noise / math.sqrt(4.0 / 12.0)
    return np.clip(np.floor(pixels + 0.5), 0, 255).astype(np.int64)


# DECODE AND JUDGE

TEMPLATE_SETS = {orientations: default_templates(orientations) for orientations in ORIENTATION_SETS}


def wrapped(value, period):
    return (value + period / 2) % period - period / 2


def judge(view, result):
    word = result.word
    error_x = wrapped(word.x / 65536 - view.stage_x, PERIOD)
    error_y = wrapped(word.y / 65536 - view.stage_y, PERIOD)
    error_yaw = wrapped(word.yaw_signed * 180 / 32768 - view.yaw, 360.0)
    right = abs(error_x) < POSITION_LIMIT and abs(error_y) < POSITION_LIMIT and abs(error_yaw) < YAW_LIMIT
    swapped = abs(abs(error_yaw) - 90.0) < YAW_LIMIT
    return right, swapped, max(abs(error_x), abs(error_y)), abs(error_yaw)


def run_frame(task):
    plan, seed, number = task
    view, dot, register, blur, setting = frame_parameters(plan, seed, number)
    frame = blurred_frame(view, blur)
    records = []
    for orientations in ORIENTATION_SETS:
        result = decode_frame(frame, TEMPLATE_SETS[orientations], replace(GOOD, pitch=setting))
        right, swapped, position_error, yaw_error = judge(view, result)
        margins = (result.x_vote.margin, result.y_vote.margin)
        records.append((orientations, result.fit.ok, margins, right, swapped, position_error, yaw_error))
    return number, (view.stage_x, view.stage_y, view.yaw, view.pitch, dot, register, blur, setting), records


# TALLY

COLUMNS = ("plan", "orientations", "dot_low", "dot_high", "pitch_low", "pitch_high", "register_low",
           "register_high", "blur_low", "blur_high", "yaw_low", "yaw_high", "frames", "fit_ok",
           "margins_2", "margins_2_wrong", "margins_2_swapped", "margins_low", "margins_low_wrong",
           "worst_position_error", "worst_yaw_error")


def locate(value, edges):
    for k in range(len(edges) - 1):
        if value < edges[k + 1]:
            return k
    return len(edges) - 2


def cell_key(plan, orientations, parameters):
    _, _, yaw, pitch, dot, register, blur, _ = parameters
    dot_bin = locate(dot, plan.dot_edges)
    pitch_bin = locate(pitch, plan.pitch_edges)
    yaw_bin = locate(abs(yaw), plan.yaw_edges)
    if plan.register_edges is None:
        register_bounds = (register, register)
        blur_bounds = (blur, blur)
    else:
        k = locate(register, plan.register_edges)
        register_bounds = plan.register_edges[k:k + 2]
        k = locate(blur, plan.blur_edges)
        blur_bounds = plan.blur_edges[k:k + 2]
    return (plan.name, orientations, *plan.dot_edges[dot_bin:dot_bin + 2], *plan.pitch_edges[pitch_bin:pitch_bin + 2],
            *register_bounds, *blur_bounds, *plan.yaw_edges[yaw_bin:yaw_bin + 2])


def count_word(counts, ok, margins, right, swapped, position_error, yaw_error):
    # True for a wrong word with both margins at 2 or more
    counts[0] += 1
    if not ok:
        return False
    counts[1] += 1
    if min(margins) < 2:
        counts[5] += 1
        counts[6] += int(not right)
        return False
    counts[2] += 1
    if right:
        counts[7] = max(counts[7], position_error)
        counts[8] = max(counts[8], yaw_error)
        return False
    counts[3] += 1
    counts[4] += int(swapped)
    return True


def tally(plan, outcomes):
    cells = {}
    wrong = []
    for number, parameters, records in outcomes:
        for orientations, ok, margins, right, swapped, position_error, yaw_error in records:
            counts = cells.setdefault(cell_key(plan, orientations, parameters), [0, 0, 0, 0, 0, 0, 0, 0.0, 0.0])
            if count_word(counts, ok, margins, right, swapped, position_error, yaw_error):
                wrong.append((number, orientations, parameters, margins, swapped))
    return cells, wrong


def write_cells(output, command, columns, cells):
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w", newline="") as handle:
        handle.write(f"# Generated by {command}. Do not edit.\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        for key in sorted(cells):
            counts = cells[key]
            writer.writerow([*(f"{value:g}" if isinstance(value, float) else value for value in key), *counts[:7],
                             f"{counts[7]:.4f}", f"{counts[8]:.3f}"])


# SUMMARY TABLES

def summary(cells, factor, rows):
    names = ("dot_low", "pitch_low", "register_low", "blur_low", "yaw_low")
    place = 2 + 2 * names.index(factor)
    totals = {}
    for key, counts in cells.items():
        if not rows(key):
            continue
        label = (key[1], key[place], key[place + 1])
        entry = totals.setdefault(label, [0, 0, 0, 0, 0])
        for k in range(5):
            entry[k] += counts[k]
    lines = [f"{'O':>2} {factor[:-4]:>14} {'frames':>7} {'fit ok':>7} {'margin 2':>9} {'wrong':>6} {'swapped':>8}"]
    for (orientations, low, high), entry in sorted(totals.items()):
        band = f"{low:g}" if low == high else f"{low:g} to {high:g}"
        lines.append(f"{orientations:>2} {band:>14} {entry[0]:>7} {entry[1]:>7} {entry[2]:>9} {entry[3]:>6} {entry[4]:>8}")
    return "\n".join(lines)


def sharp_square(key):
    return key[8] == 0 and key[9] == 0 and key[10] == 0 and key[11] <= 44.0


# NOISE AND LEVELS
# Pixel noise here is a bound: each pixel gets its own uniform draw within
# +-bound grey levels after the blur, and the result is rounded and clamped.
# In the column form every pixel of a column gets the same draw instead.
# The light and dark levels are offsets from 200 and 50.

LIGHT = 200
DARK = 50


@dataclass
class NoisePlan:
    geometry: Plan
    bounds: tuple             # noise bounds, grey levels, one picked a frame
    levels: float             # light and dark offsets within +-levels
    level_ends: bool          # a quarter of the offsets at the ends of the range
    samples: tuple            # samples a pixel on each axis, one picked a frame
    level_edges: tuple
    setting: int              # PITCH for every frame, or None to follow the imaged pitch
    pairs: tuple = None       # (light, dark) offsets, one pair picked a frame, in place of the range
    form: str = "pixel"       # pixel or column


def noise_plan(arguments):
    levels = arguments.levels
    step = max(5.0, levels / 4)
    edges = tuple(round(-levels + step * k, 4) for k in range(int(round(2 * levels / step)) + 1)) if levels else (0.0, 0.0)
    light = getattr(arguments, "light", None)
    dark = getattr(arguments, "dark", None)
    pairs = None
    if light:
        if len(light) != len(dark):
            raise SystemExit("--light and --dark need the same number of levels")
        pairs = tuple((float(bright - LIGHT), float(dim - DARK)) for bright, dim in zip(light, dark))
    return NoisePlan(check_plan(arguments), tuple(arguments.noise), levels, arguments.level_ends,
                     tuple(arguments.samples), edges,
                     None if arguments.setting is None else int(arguments.setting, 16),
                     pairs, getattr(arguments, "noise_form", "pixel"))


def noisy_frame(view, sigma, bound, seed, form="pixel"):
    pixels = blurred_frame(replace(view, noise=0.0), sigma).astype(np.float64)
    if bound > 0 and form == "column":
        draws = uniform(seed ^ 0xC01F, np.arange(FRAME_SIZE, dtype=np.uint64))
        pixels = pixels + bound * (2.0 * draws[np.newaxis, :] - 1.0)
    elif bound > 0:
        index = np.arange(FRAME_SIZE * FRAME_SIZE, dtype=np.uint64)
        draws = uniform(seed ^ 0x4E015E, index).reshape(FRAME_SIZE, FRAME_SIZE)
        pixels = pixels + bound * (2.0 * draws - 1.0)
    return np.clip(np.floor(pixels + 0.5), 0, 255).astype(np.int64)


def noise_parameters(plan, seed, number):
    view, dot, register, blur, setting = frame_parameters(plan.geometry, seed, number)
    draws = uniform(seed, np.arange(DRAWS, dtype=np.uint64) + np.uint64(DRAWS * number))
    bound = pick(draws[9], plan.bounds)
    limits = (-plan.levels, plan.levels)
    if plan.pairs:
        light, dark = pick(draws[10], plan.pairs)
    elif plan.level_ends:
        light = span_with_ends(draws[10], limits, plan.geometry.end_share)
        dark = span_with_ends(draws[11], limits, plan.geometry.end_share)
    else:
        light = span(draws[10], limits)
        dark = span(draws[11], limits)
    samples = pick(draws[12], plan.samples)
    if plan.setting is not None:
        setting = plan.setting
        register = 100.0 * (setting / 256 / view.pitch - 1)
    view = replace(view, noise=0.0, light=int(round(LIGHT + light)), dark=int(round(DARK + dark)),
                   supersample=samples)
    return view, dot, register, blur, setting, bound, view.light - LIGHT, view.dark - DARK, samples


def run_noise_frame(task):
    plan, seed, number = task
    view, dot, register, blur, setting, bound, light, dark, samples = noise_parameters(plan, seed, number)
    frame = noisy_frame(view, blur, bound, view.seed, plan.form)
    records = []
    for orientations in ORIENTATION_SETS:
        result = decode_frame(frame, TEMPLATE_SETS[orientations], replace(GOOD, pitch=setting))
        right, swapped, position_error, yaw_error = judge(view, result)
        margins = (result.x_vote.margin, result.y_vote.margin)
        records.append((orientations, result.fit.ok, margins, right, swapped, position_error, yaw_error,
                        result.word.quality))
    parameters = (view.stage_x, view.stage_y, view.yaw, view.pitch, dot, register, blur, setting, bound, light,
                  dark, samples)
    return number, parameters, records


NOISE_COLUMNS = ("plan", "orientations", "noise", "light_low", "light_high", "dark_low", "dark_high", "samples",
                 "frames", "fit_ok", "margins_2", "margins_2_wrong", "margins_2_swapped", "margins_low",
                 "margins_low_wrong", "worst_position_error", "worst_yaw_error")


def noise_key(plan, orientations, parameters):
    bound, light, dark, samples = parameters[8:12]
    name = "noise" if plan.form == "pixel" else f"noise_{plan.form}"
    if plan.pairs:
        return (name, orientations, bound, float(light), float(light), float(dark), float(dark), samples)
    edges = plan.level_edges
    k = locate(light, edges)
    m = locate(dark, edges)
    return (name, orientations, bound, *edges[k:k + 2], *edges[m:m + 2], samples)


INDEXED_FLOORS = (16, 24, 32, 48, 64, 96)


def noise_tally(plan, outcomes):
    cells = {}
    wrong = []
    floors = {}
    for number, parameters, records in outcomes:
        for orientations, ok, margins, right, swapped, position_error, yaw_error, quality in records:
            counts = cells.setdefault(noise_key(plan, orientations, parameters), [0, 0, 0, 0, 0, 0, 0, 0.0, 0.0])
            if count_word(counts, ok, margins, right, swapped, position_error, yaw_error):
                wrong.append((number, orientations, parameters, margins, swapped, quality))
            if not ok or min(margins) < 2:
                continue
            for floor in INDEXED_FLOORS:
                entry = floors.setdefault((orientations, floor), [0, 0, 0.0, 0.0])
                if quality & 0xFF >= floor:
                    entry[0] += 1
                    entry[1] += int(not right)
                    if right:
                        entry[2] = max(entry[2], position_error)
                        entry[3] = max(entry[3], yaw_error)
    return cells, wrong, floors


def noise_summary(cells, label, place):
    totals = {}
    for key, counts in cells.items():
        group = (key[1], key[place] if isinstance(place, int) else place(key))
        entry = totals.setdefault(group, [0, 0, 0, 0, 0, 0])
        for k in range(6):
            entry[k] += counts[k]
    lines = [f"{'O':>2} {label:>14} {'frames':>7} {'fit ok':>7} {'margin 2':>9} {'wrong':>6} {'swapped':>8} {'margin<2':>9}"]
    for (orientations, value), entry in sorted(totals.items()):
        lines.append(f"{orientations:>2} {value:>14{'' if isinstance(value, str) else 'g'}} {entry[0]:>7} {entry[1]:>7} {entry[2]:>9} {entry[3]:>6} "
                     f"{entry[4]:>8} {entry[5]:>9}")
    return "\n".join(lines)


def run_noise_plan(arguments, command):
    plan = noise_plan(arguments)
    start = time.time()
    tasks = [(plan, arguments.seed, number) for number in range(arguments.frames)]
    with multiprocessing.Pool(arguments.workers) as pool:
        outcomes = list(pool.imap_unordered(run_noise_frame, tasks, chunksize=8))
    outcomes.sort()
    elapsed = time.time() - start
    cells, wrong, floors = noise_tally(plan, outcomes)

    output = arguments.output or os.path.join(REPOSITORY, "build", "model", "operating_range_noise.csv")
    write_cells(output, command, NOISE_COLUMNS, cells)

    print(f"noise: {arguments.frames} frames, each decoded at ORIENTATIONS {ORIENTATION_SETS}, "
          f"{elapsed:.0f} s on {arguments.workers} workers")
    print(f"wrong words with both margins 2 or more: {len(wrong)}")
    for number, orientations, parameters, margins, swapped, quality in wrong:
        stage_x, stage_y, yaw, pitch, dot, register, blur, setting, bound, light, dark, samples = parameters
        print(f"  frame {number} O {orientations} stage {stage_x:.3f} {stage_y:.3f} yaw {yaw:.3f} pitch {pitch:.4f} "
              f"dot {dot:.3f} PITCH 0x{setting:04X} ({register:+.2f}%) blur {blur:.3f} noise {bound:g} "
              f"light {LIGHT + light} dark {DARK + dark} samples {samples} margins {margins[0]} {margins[1]} "
              f"quality 0x{quality:04X}{' swapped' if swapped else ''}")
    print()
    print(noise_summary(cells, "noise", 2))
    print()
    print(f"{'O':>2} {'indexed from':>14} {'margin 2':>9} {'wrong':>6} {'worst error of right words':>27}")
    for (orientations, floor), (count, bad, position_error, yaw_error) in sorted(floors.items()):
        print(f"{orientations:>2} {floor:>14} {count:>9} {bad:>6} {position_error:>11.4f} cell {yaw_error:>6.3f} degree")
    print()
    print(noise_summary(cells, "samples", 7))
    if plan.pairs:
        print()
        print(noise_summary(cells, "light/dark", lambda key: f"{LIGHT + key[3]:g}/{DARK + key[5]:g}"))
    elif plan.levels:
        print()
        print(noise_summary(cells, "light from", 3))
        print()
        print(noise_summary(cells, "dark from", 5))
        print()
        print(noise_summary(cells, "level offset", lambda key: max(abs(key[3]), abs(key[4]), abs(key[5]), abs(key[6]))))
    return 0


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", choices=("survey", "check", "edge", "noise", "frames", "frame"))
    parser.add_argument("--frames", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--dot", type=float, nargs="+", default=(0.40, 0.44))
    parser.add_argument("--pitch", type=float, nargs="+", default=(4.8, 5.2))
    parser.add_argument("--register", type=float, default=5.0)
    parser.add_argument("--blur", type=float, default=0.5)
    parser.add_argument("--yaw", type=float, default=44.0)
    parser.add_argument("--noise", type=float, nargs="+", default=(0.0,))
    parser.add_argument("--levels", type=float, default=0.0)
    parser.add_argument("--level-ends", action="store_true")
    parser.add_argument("--light", type=int, nargs="+", default=None)
    parser.add_argument("--dark", type=int, nargs="+", default=None)
    parser.add_argument("--noise-form", choices=("pixel", "column"), default="pixel")
    parser.add_argument("--end-share", type=float, default=0.25)
    parser.add_argument("--stage", type=float, nargs=2, default=None)
    parser.add_argument("--offsets", type=float, nargs=FRAME_SIZE, default=None)
    parser.add_argument("--samples", type=int, nargs="+", default=(16,))
    parser.add_argument("--setting", default=None)
    parser.add_argument("--output", default=None)
    arguments = parser.parse_args()

    if arguments.plan == "frames":
        return known_frames()
    if arguments.plan == "frame":
        return one_frame(arguments)
    if arguments.plan == "noise":
        return run_noise_plan(arguments, "python3 model/operating_range.py " + " ".join(sys.argv[1:]))
    plan = {"survey": survey_plan, "check": lambda: check_plan(arguments),
            "edge": lambda: edge_plan(arguments)}[arguments.plan]()
    command = "python3 model/operating_range.py " + " ".join(sys.argv[1:])

    start = time.time()
    tasks = [(plan, arguments.seed, number) for number in range(arguments.frames)]
    with multiprocessing.Pool(arguments.workers) as pool:
        outcomes = list(pool.imap_unordered(run_frame, tasks, chunksize=8))
    outcomes.sort()
    elapsed = time.time() - start
    cells, wrong = tally(plan, outcomes)

    output = arguments.output or os.path.join(REPOSITORY, "build", "model", f"operating_range_{plan.name}.csv")
    write_cells(output, command, COLUMNS, cells)

    print(f"{plan.name}: {arguments.frames} frames, each decoded at ORIENTATIONS {ORIENTATION_SETS}, "
          f"{elapsed:.0f} s on {arguments.workers} workers")
    print(f"wrong words with both margins 2 or more: {len(wrong)}")
    for number, orientations, parameters, margins, swapped in wrong:
        stage_x, stage_y, yaw, pitch, dot, register, blur, setting = parameters
        print(f"  frame {number} O {orientations} stage {stage_x:.3f} {stage_y:.3f} yaw {yaw:.3f} pitch {pitch:.4f} "
              f"dot {dot:.3f} PITCH 0x{setting:04X} ({register:+g}%) blur {blur:.3f} margins {margins[0]} {margins[1]}"
              f"{' swapped' if swapped else ''}")
    for factor in ("dot_low", "pitch_low", "register_low", "blur_low"):
        print()
        print(summary(cells, factor, lambda key: key[11] <= 44.0 or plan.name == "edge"))
    print()
    print(summary(cells, "yaw_low", lambda key: True))
    if plan.name == "survey":
        for factor in ("dot_low", "pitch_low"):
            print()
            print("sharp, PITCH equal to the imaged pitch, |yaw| up to 44")
            print(summary(cells, factor, sharp_square))
    return 0


# KNOWN FRAMES

def known_frames():
    frames = (("375.071, 63.950", View(375.071, 63.950, 0.0, pitch=5.36, dot_radius=0.22), 0x0500),
              ("722.137, 950.638", View(722.137, 950.638, 0.0, pitch=5.273, dot_radius=0.22), 0x0546))
    for label, view, setting in frames:
        for supersample in (16, 8, 4):
            frame = render(replace(view, supersample=supersample))
            for orientations in ORIENTATION_SETS:
                result = decode_frame(frame, TEMPLATE_SETS[orientations], replace(GOOD, pitch=setting))
                right, _, _, _ = judge(view, result)
                word = result.word
                print(f"stage {label} pitch {view.pitch:g} PITCH 0x{setting:04X} samples {supersample:2d} "
                      f"O {orientations}: x {word.x / 65536:8.3f} y {word.y / 65536:8.3f} quality "
                      f"0x{word.quality:04X} corners {result.peaks.count:3d} indexed {result.fit.indexed:3d} "
                      f"a {result.fit.ax / 8192:.3f} b {result.fit.by / 8192:.3f} {'right' if right else 'wrong'}")
    noise_frames()
    return 0


def noise_frames():
    # Frame 12774 of the sharp plan at seed 14, with its noise draw scaled from 0 to 12
    arguments = argparse.Namespace(dot=(0.44, 0.44), pitch=(4.81, 4.99), register=5.0, blur=0.0, yaw=34.0,
                                   noise=(10, 12, 15), levels=0.0, level_ends=False, samples=(4,), setting="0500")
    plan = noise_plan(arguments)
    view, dot, register, blur, setting, bound, light, dark, samples = noise_parameters(plan, 14, 12774)
    for bound in (0, 4, 6, 8, 10, 12):
        frame = noisy_frame(view, blur, bound, view.seed)
        result = decode_frame(frame, TEMPLATE_SETS[8], replace(GOOD, pitch=setting))
        right, _, _, _ = judge(view, result)
        word = result.word
        print(f"stage {view.stage_x:.3f}, {view.stage_y:.3f} yaw {view.yaw:.3f} pitch {view.pitch:.4f} "
              f"PITCH 0x{setting:04X} samples {samples} noise {bound:2d} O 8: x {word.x / 65536:8.3f} "
              f"y {word.y / 65536:8.3f} quality 0x{word.quality:04X} corners {result.peaks.count:3d} "
              f"indexed {result.fit.indexed:3d} b {result.fit.bx / 8192:.3f} {result.fit.by / 8192:.3f} "
              f"{'right' if right else 'wrong'}")


# ONE FRAME
# Every setting of the frame is given. --offsets adds a fixed offset to each
# pixel column, after any drawn noise.

def one_frame(arguments):
    if arguments.stage is None:
        raise SystemExit("frame needs --stage X Y")
    pitch = arguments.pitch[0]
    setting = int(round(256 * pitch)) if arguments.setting is None else int(arguments.setting, 16)
    light = LIGHT if arguments.light is None else arguments.light[0]
    dark = DARK if arguments.dark is None else arguments.dark[0]
    view = View(*arguments.stage, arguments.yaw, pitch=pitch, light=light, dark=dark, seed=arguments.seed,
                dot_radius=arguments.dot[0] / 2, supersample=arguments.samples[0])
    bound = arguments.noise[0]
    frame = noisy_frame(view, arguments.blur, bound, view.seed, arguments.noise_form)
    if arguments.offsets is not None:
        frame = np.clip(frame + np.rint(arguments.offsets).astype(np.int64)[np.newaxis, :], 0, 255)
    print(f"stage {view.stage_x:.4f} {view.stage_y:.4f} yaw {view.yaw:+.4f} pitch {pitch:g} PITCH 0x{setting:04X} "
          f"dot {arguments.dot[0]:g} blur {arguments.blur:g} light {light} dark {dark} samples {view.supersample} "
          f"noise {bound:g} {arguments.noise_form}{' column offsets' if arguments.offsets is not None else ''}")
    for orientations in ORIENTATION_SETS:
        result = decode_frame(frame, TEMPLATE_SETS[orientations], replace(GOOD, pitch=setting))
        right, swapped, position_error, yaw_error = judge(view, result)
        word = result.word
        print(f"  O {orientations}: x {word.x / 65536:8.3f} y {word.y / 65536:8.3f} yaw {word.yaw_signed * 180 / 32768:+8.3f} "
              f"quality 0x{word.quality:04X} corners {result.peaks.count:3d} indexed {result.fit.indexed:3d} "
              f"{'right' if right else 'swapped' if swapped else 'wrong'} (off {position_error:.3f} cell, "
              f"{yaw_error:.3f} degree)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
