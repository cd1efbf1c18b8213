import argparse
import os
import subprocess
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import make_frame_period as generator  # noqa: E402
from position_model import Corner, correlate, find_corners  # noqa: E402

REPOSITORY = generator.REPOSITORY
LOWEST = 1
HIGHEST = 55  # the peak finder's positions run from 1 to 55
PITCHES = (0x0200, 0x0C00)
STEPS = (0, 16)


# MAPS
# A map is its PITCH and a dictionary from (px, py) to (dx, dy, polarity,
# orientation). The peak finder keeps corners at least two positions apart
# on both axes, so no two corners may be neighbours, diagonals included.
class Map:
    def __init__(self, pitch, corners):
        self.pitch = pitch
        self.corners = dict(corners)

    def copy(self):
        return Map(self.pitch, self.corners)

    def corner_list(self):
        listed = []
        for (px, py), (dx, dy, polarity, orientation) in sorted(self.corners.items(), key=lambda item: item[0][::-1]):
            listed.append(Corner(px, py, dx, dy, 32 * (px + 4) + dx, 32 * (py + 4) + dy, polarity, orientation, 0))
        return listed

    def free(self, position, ignore=None):
        px, py = position
        if not (LOWEST <= px <= HIGHEST and LOWEST <= py <= HIGHEST):
            return False
        for nx in range(px - 1, px + 2):
            for ny in range(py - 1, py + 2):
                if (nx, ny) != ignore and (nx, ny) in self.corners:
                    return False
        return True


def map_from_corners(pitch, corners):
    return Map(pitch, {(c.px, c.py): (c.dx, c.dy, c.polarity, c.orientation) for c in corners})


def start_map(name, orientations):
    if os.path.isfile(name):
        return read_map(name)
    variant = generator.variants(orientations)[name]
    if variant.corners is not None:
        return map_from_corners(variant.pitch, variant.corners)
    frame = variant.frame
    if frame is None:
        frame = np.zeros((64, 64), dtype=np.int64)
        for x, y in variant.pixels:
            frame[y][x] = generator.LIGHT
    entries = correlate(frame, variant.terms, variant.score_shift).entries
    corners = find_corners(entries, variant.threshold).corners
    if any(corner.dx not in STEPS or corner.dy not in STEPS for corner in corners):
        sys.exit(f"{name}: its corners have steps that the map format cannot hold")
    return map_from_corners(variant.pitch, corners)


def read_map(path):
    pitch = None
    corners = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "pitch":
                pitch = int(words[1], 0)
            elif words[0] == "orientations":
                continue
            else:
                px, py, dx, dy, polarity, orientation = (int(word) for word in words)
                corners[(px, py)] = (dx, dy, polarity, orientation)
    if pitch is None or not corners:
        sys.exit(f"{path}: no pitch or no corners")
    return Map(pitch, corners)


def write_map(path, board, orientations, header):
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write(f"pitch 0x{board.pitch:04x}\norientations {orientations}\n")
        handle.write("# px py dx dy polarity orientation\n")
        for corner in board.corner_list():
            handle.write(f"{corner.px} {corner.py} {corner.dx} {corner.dy} {corner.polarity} {corner.orientation}\n")


# The map must give exactly its own corners back through the model's peak
# finder, or the bench would count a different frame.
def consistent(board):
    corners = board.corner_list()
    if not corners:
        return False
    entries = generator.map_of(corners)
    found = find_corners(entries, generator.CORNER_THRESHOLD).corners
    return [corner.word for corner in found] == [corner.word for corner in corners]


# MUTATIONS
# Each returns a short description, or None where it does not apply.
def flip_polarity(board, random, orientations):
    position = pick(board, random)
    dx, dy, polarity, orientation = board.corners[position]
    board.corners[position] = (dx, dy, 1 - polarity, orientation)
    return f"polarity {position}"


def turn(board, random, orientations):
    position = pick(board, random)
    dx, dy, polarity, orientation = board.corners[position]
    new = int(random.integers(orientations - 1))
    new += int(new >= orientation)
    board.corners[position] = (dx, dy, polarity, new)
    return f"orientation {position} {new}"


def step(board, random, orientations):
    position = pick(board, random)
    dx, dy, polarity, orientation = board.corners[position]
    if random.random() < 0.5:
        dx = 16 - dx
    else:
        dy = 16 - dy
    board.corners[position] = (dx, dy, polarity, orientation)
    return f"step {position} {dx} {dy}"


def region(board, random, orientations):
    x0, x1 = sorted(int(value) for value in random.integers(LOWEST, HIGHEST + 1, 2))
    y0, y1 = sorted(int(value) for value in random.integers(LOWEST, HIGHEST + 1, 2))
    inside = [p for p in board.corners if x0 <= p[0] <= x1 and y0 <= p[1] <= y1]
    if not inside:
        return None
    kind = int(random.integers(3))
    value = int(random.integers(orientations))
    for position in inside:
        dx, dy, polarity, orientation = board.corners[position]
        if kind == 0:
            polarity = 1 - polarity
        elif kind == 1:
            orientation = value
        else:
            dx, dy = (0, 0) if value % 2 else (16, 16)
        board.corners[position] = (dx, dy, polarity, orientation)
    return f"region {('polarity', 'orientation', 'steps')[kind]} x {x0}-{x1} y {y0}-{y1}"


def copy_row(board, random, orientations):
    rows = sorted({p[1] for p in board.corners})
    if len(rows) < 2:
        return None
    source, target = (int(rows[k]) for k in random.choice(len(rows), 2, replace=False))
    changed = 0
    for (px, py), value in list(board.corners.items()):
        if py == source and (px, target) in board.corners:
            board.corners[(px, target)] = value
            changed += 1
    return f"copy row {source} to {target}" if changed else None


def move(board, random, orientations):
    position = pick(board, random)
    offset = ((1, 0), (-1, 0), (0, 1), (0, -1))[int(random.integers(4))]
    target = (position[0] + offset[0], position[1] + offset[1])
    if not board.free(target, ignore=position):
        return None
    board.corners[target] = board.corners.pop(position)
    return f"move {position} to {target}"


def remove(board, random, orientations):
    if len(board.corners) < 2:
        return None
    position = pick(board, random)
    del board.corners[position]
    return f"remove {position}"


def add(board, random, orientations):
    for _ in range(20):
        target = tuple(int(value) for value in random.integers(LOWEST, HIGHEST + 1, 2))
        if board.free(target):
            board.corners[target] = (int(random.choice(STEPS)), int(random.choice(STEPS)),
                                     int(random.integers(2)), int(random.integers(orientations)))
            return f"add {target}"
    return None


# A row or column moved by one position along itself, dropping a corner that
# would leave the range.
def shift_line(board, random, orientations):
    axis = int(random.integers(2))
    lines = sorted({p[1 - axis] for p in board.corners})
    line = int(lines[int(random.integers(len(lines)))])
    offset = 1 if random.random() < 0.5 else -1
    members = {p: v for p, v in board.corners.items() if p[1 - axis] == line}
    trial = board.copy()
    for position in members:
        del trial.corners[position]
    for position, value in members.items():
        target = (position[0] + offset, position[1]) if axis == 0 else (position[0], position[1] + offset)
        if trial.free(target):
            trial.corners[target] = value
    board.corners = trial.corners
    return f"shift {'row' if axis == 0 else 'column'} {line} by {offset}"


def repitch(board, random, orientations):
    change = int(random.choice((-64, -16, 16, 64)))
    pitch = min(max(board.pitch + change, PITCHES[0]), PITCHES[1])
    if pitch == board.pitch:
        return None
    board.pitch = pitch
    return f"pitch 0x{pitch:04x}"


MUTATIONS = ((flip_polarity, 4), (turn, 3), (step, 3), (region, 1), (copy_row, 0.5), (move, 1), (remove, 0.3),
             (add, 0.5), (shift_line, 0.3), (repitch, 0.4))


def pick(board, random):
    positions = sorted(board.corners)
    return positions[int(random.integers(len(positions)))]


def mutate(board, random, orientations):
    weights = np.array([weight for _, weight in MUTATIONS])
    while True:
        child = board.copy()
        done = []
        count = 1 + min(int(random.geometric(0.5)) - 1, 5)
        for _ in range(count):
            mutation = MUTATIONS[int(random.choice(len(MUTATIONS), p=weights / weights.sum()))][0]
            description = mutation(child, random, orientations)
            if description is not None:
                done.append(description)
        if done and consistent(child):
            return child, "; ".join(done)


# BENCH
# Each slot is a variant of the frame period benches in the search's own
# folder, which make frame-period never clears.
def write_slot(board, folder, name, orientations, description):
    variant = generator.Variant(description, board.pitch, corners=board.corner_list())
    generator.write_variant(name, variant, orientations, folder)


def run_slots(build, names, orientations):
    targets = [f"{build}/k{orientations}/{name}.handover.verdict" for name in names]
    runs = [subprocess.Popen(["make", "--no-print-directory", f"PERIOD_BUILD={build}", target], cwd=REPOSITORY,
                             stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True) for target in targets]
    results = []
    for name, run in zip(names, runs):
        _, errors = run.communicate()
        log = os.path.join(REPOSITORY, build, f"k{orientations}", f"{name}.handover.log")
        if run.returncode != 0 or not os.path.isfile(log):
            sys.exit(f"the hand-over bench did not run for {name}: {errors.strip()}")
        with open(log) as handle:
            lines = handle.read().splitlines()
        figures = [int(line.split()[-1]) for line in lines if line.startswith("FIGURE handover_period_cycles")]
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if not figures:
            sys.exit(f"the hand-over bench gave no period for {name}: {failures[:2]}")
        results.append((figures[0], failures))
    return results


# SEARCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--generations", type=int, required=True)
    parser.add_argument("--jobs", type=int, required=True, help="children of a generation, run side by side")
    parser.add_argument("--orientations", type=int, default=8)
    parser.add_argument("--start", default="drawn_111", help="a generator variant, or a map file")
    parser.add_argument("--stop-above", type=int, default=5000)
    parser.add_argument("--output", default=None)
    arguments = parser.parse_args()
    orientations = arguments.orientations
    build = arguments.output or f"build/unit/period_search/seed{arguments.seed}"
    folder = os.path.join(REPOSITORY, build, f"k{orientations}")
    os.makedirs(folder, exist_ok=True)
    random = np.random.default_rng(arguments.seed)
    command = " ".join(sys.argv)

    names = [f"slot{slot}" for slot in range(arguments.jobs)]
    board = start_map(arguments.start, orientations)
    if not consistent(board):
        sys.exit(f"{arguments.start}: the map does not give its own corners")
    write_slot(board, folder, names[0], orientations, f"start {arguments.start}")
    best, failures = run_slots(build, names[:1], orientations)[0]
    if failures and best <= arguments.stop_above:
        sys.exit(f"the start map fails the bench: {failures[0]}")

    log_path = os.path.join(folder, "search.log")
    log = open(log_path, "w")
    log.write(f"# {command}\n# generation, best period, children's periods, accepted change\n")
    log.write(f"0 {best} {best} start {arguments.start}\n")
    log.flush()
    started = time.time()

    def keep(generation, note):
        header = (f"best map of {command}, {best} cycles at generation {generation}, "
                  f"{len(board.corners)} corners{note}")
        write_map(os.path.join(folder, "best.txt"), board, orientations, header)
        write_slot(board, folder, "best", orientations, header)
        with open(os.path.join(folder, "best_period.txt"), "w") as handle:
            handle.write(f"{best} {generation}\n")

    keep(0, "")
    for generation in range(1, arguments.generations + 1):
        children = []
        for name in names:
            child, description = mutate(board, random, orientations)
            write_slot(child, folder, name, orientations, description)
            children.append((child, description))
        results = run_slots(build, names, orientations)

        # Ties go to the child of the lowest slot, and a child as good as the
        # current map replaces it, so the search can cross level ground.
        # A map that fails for another cause than its period is kept aside
        # and never taken.
        scores = []
        for slot, (period, failures) in enumerate(results):
            if failures and period <= arguments.stop_above:
                failed = f"failed_{generation}_{slot}.txt"
                write_map(os.path.join(folder, failed), children[slot][0], orientations,
                          f"generation {generation} of {command}: {failures[0]}")
                print(f"generation {generation}: the bench failed a map, kept as {failed}: {failures[0]}",
                      flush=True)
                period = -1
            scores.append(period)
        choice = max(range(len(scores)), key=lambda k: (scores[k], -k))
        period = scores[choice]
        accepted = ""
        if period >= best:
            improved = period > best
            board, best = children[choice][0], period
            accepted = children[choice][1]
            if improved:
                keep(generation, "")
        log.write(f"{generation} {best} {','.join(str(score) for score in scores)} {accepted}\n")
        log.flush()
        if best > arguments.stop_above:
            keep(generation, f", more than {arguments.stop_above}")
            print(f"generation {generation}: {best} cycles, more than {arguments.stop_above}; "
                  f"the map is in {build}/k{orientations}/best.txt")
            sys.exit(2)
        if generation % 100 == 0:
            print(f"generation {generation}: best {best} cycles, {time.time() - started:.0f} s", flush=True)
    print(f"best {best} cycles after {arguments.generations} generations; the map is in "
          f"{build}/k{orientations}/best.txt")


if __name__ == "__main__":
    main()
