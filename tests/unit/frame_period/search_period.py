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
FRAME = 64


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

    def variant(self, description):
        return generator.Variant(description, self.pitch, corners=self.corner_list())

    def write(self, path, orientations, header):
        generator.write_searched(path, header, self.pitch, orientations, corners=self.corner_list())

    # The map must give exactly its own corners back through the model's
    # peak finder, or the bench would count a different frame.
    def consistent(self):
        corners = self.corner_list()
        if not corners:
            return False
        entries = generator.map_of(corners)
        found = find_corners(entries, generator.CORNER_THRESHOLD).corners
        return [corner.word for corner in found] == [corner.word for corner in corners]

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


def start(name, orientations, space):
    if os.path.isfile(name):
        count, variant = generator.read_searched(name)
        if count != orientations:
            sys.exit(f"{name}: ORIENTATIONS {count}, not {orientations}")
    else:
        variant = generator.variants(orientations)[name]
    if space == "frame":
        if variant.frame is None and variant.pixels is None:
            sys.exit(f"{name}: a map without a frame")
        frame = variant.frame
        if frame is None:
            pixels = variant.pixels
        else:
            pixels = [(int(x), int(y)) for y, x in zip(*np.nonzero(frame))]
            if any(frame[y][x] != generator.LIGHT for x, y in pixels):
                sys.exit(f"{name}: pixels other than LIGHT")
        return Design(variant.pitch, pixels, variant.terms)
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




# FRAMES
# A frame is its PITCH, a set of pixels at LIGHT and the templates, one to
# three terms of -1 or +1 each, so that the block can be given it as it is.
class Design:
    def __init__(self, pitch, pixels, terms):
        self.pitch = pitch
        self.pixels = set(pixels)
        self.terms = np.array(terms, dtype=np.int64)

    def copy(self):
        return Design(self.pitch, self.pixels, self.terms)

    def frame(self):
        frame = np.zeros((FRAME, FRAME), dtype=np.int64)
        for x, y in self.pixels:
            frame[y][x] = generator.LIGHT
        return frame

    def variant(self, description):
        return generator.Variant(description, self.pitch, frame=self.frame(), terms=self.terms)

    def write(self, path, orientations, header):
        generator.write_searched(path, header, self.pitch, orientations, pixels=self.pixels, terms=self.terms)

    def corner_count(self):
        entries = correlate(self.frame(), self.terms, 0).entries
        return len(find_corners(entries, generator.CORNER_THRESHOLD).corners)

    def consistent(self):
        used = np.count_nonzero(self.terms.reshape(self.terms.shape[0], -1), axis=1)
        return self.pixels and used.max() <= 3 and self.corner_count() > 0

    @property
    def corners(self):
        return self.pixels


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


# Frame mutations.
# Half the toggles keep to the parity of a pixel already there, so that
# the corners stay on their lattice.
def toggle_pixel(design, random, orientations):
    if design.pixels and random.random() < 0.5:
        base = sorted(design.pixels)[int(random.integers(len(design.pixels)))]
        offset = 2 * random.integers(-3, 4, 2)
        pixel = (base[0] + int(offset[0]), base[1] + int(offset[1]))
        if not (0 <= min(pixel) and max(pixel) < FRAME):
            return None
    else:
        pixel = tuple(int(value) for value in random.integers(0, FRAME, 2))
    design.pixels ^= {pixel}
    return f"pixel {pixel}"


def move_pixel(design, random, orientations):
    pixel = sorted(design.pixels)[int(random.integers(len(design.pixels)))]
    offset = tuple(int(value) for value in random.integers(-2, 3, 2))
    target = (pixel[0] + offset[0], pixel[1] + offset[1])
    if offset == (0, 0) or target in design.pixels or not (0 <= min(target) and max(target) < FRAME):
        return None
    design.pixels = (design.pixels - {pixel}) | {target}
    return f"move pixel {pixel} to {target}"


# A band of pixel rows or columns moved by one or two pixels.
def shift_band(design, random, orientations):
    axis = int(random.integers(2))
    low, high = sorted(int(value) for value in random.integers(0, FRAME, 2))
    offset = int(random.choice((-2, -1, 1, 2)))
    moved = set()
    for pixel in design.pixels:
        if low <= pixel[1 - axis] <= high:
            pixel = (pixel[0] + offset, pixel[1]) if axis == 0 else (pixel[0], pixel[1] + offset)
        if 0 <= min(pixel) and max(pixel) < FRAME:
            moved.add(pixel)
    design.pixels = moved
    return f"shift {'rows' if axis == 0 else 'columns'} {low}-{high} by {offset}"


def set_term(design, random, orientations):
    k, v, u = int(random.integers(orientations)), int(random.integers(8)), int(random.integers(8))
    value = int(random.choice([value for value in (-1, 0, 1) if value != design.terms[k, v, u]]))
    design.terms[k, v, u] = value
    return f"term {k} ({u}, {v}) {value}"


def move_term(design, random, orientations):
    placed = list(zip(*np.nonzero(design.terms)))
    if not placed:
        return None
    k, v, u = (int(value) for value in placed[int(random.integers(len(placed)))])
    dv, du = ((0, 1), (0, -1), (1, 0), (-1, 0))[int(random.integers(4))]
    if not (0 <= v + dv < 8 and 0 <= u + du < 8) or design.terms[k, v + dv, u + du]:
        return None
    design.terms[k, v + dv, u + du] = design.terms[k, v, u]
    design.terms[k, v, u] = 0
    return f"move term {k} ({u}, {v}) by ({du}, {dv})"


# Equal scores go to the lower orientation, so an exchange changes the ties.
def swap_templates(design, random, orientations):
    first, second = (int(value) for value in random.choice(orientations, 2, replace=False))
    design.terms[[first, second]] = design.terms[[second, first]]
    return f"swap templates {first} {second}"


FRAME_MUTATIONS = ((toggle_pixel, 3), (move_pixel, 2), (shift_band, 0.5), (set_term, 1), (move_term, 1),
                   (swap_templates, 0.3), (repitch, 0.4))


def mutate(board, random, orientations, mutations=MUTATIONS):
    weights = np.array([weight for _, weight in mutations])
    while True:
        child = board.copy()
        done = []
        count = 1 + min(int(random.geometric(0.5)) - 1, 5)
        for _ in range(count):
            mutation = mutations[int(random.choice(len(mutations), p=weights / weights.sum()))][0]
            description = mutation(child, random, orientations)
            if description is not None:
                done.append(description)
        if done and child.consistent():
            return child, "; ".join(done)


# BENCH
# Each slot is a variant of the frame period benches in the search's own
# folder, which make frame-period never clears. The block bench gives two
# periods, between position words and between frame starts, and the longer
# one counts.
FIGURES = {"handover": ("handover_period_cycles",), "block": ("word_period_cycles", "sweep_period_cycles")}


def write_slot(board, folder, name, orientations, description):
    generator.write_variant(name, board.variant(description), orientations, folder)


def run_slots(build, names, orientations, bench):
    targets = [f"{build}/k{orientations}/{name}.{bench}.verdict" for name in names]
    runs = [subprocess.Popen(["make", "--no-print-directory", f"PERIOD_BUILD={build}", target], cwd=REPOSITORY,
                             stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True) for target in targets]
    results = []
    for name, run in zip(names, runs):
        _, errors = run.communicate()
        log = os.path.join(REPOSITORY, build, f"k{orientations}", f"{name}.{bench}.log")
        if run.returncode != 0 or not os.path.isfile(log):
            sys.exit(f"the {bench} bench did not run for {name}: {errors.strip()}")
        with open(log) as handle:
            lines = handle.read().splitlines()
        figures = [int(line.split()[-1]) for line in lines
                   if line.startswith("FIGURE ") and line.split()[1] in FIGURES[bench]]
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if len(figures) != len(FIGURES[bench]):
            sys.exit(f"the {bench} bench gave no period for {name}: {failures[:2]}")
        results.append((max(figures), failures))
    return results


# SEARCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--generations", type=int, required=True)
    parser.add_argument("--jobs", type=int, required=True, help="children of a generation, run side by side")
    parser.add_argument("--orientations", type=int, default=8)
    parser.add_argument("--space", choices=("map", "frame"), default="map",
                        help="maps of corners, or pixel frames with their templates")
    parser.add_argument("--bench", choices=("handover", "block"), default="handover")
    parser.add_argument("--start", default="drawn_111", help="a generator variant, or a file the search wrote")
    parser.add_argument("--stop-above", type=int, default=5000)
    parser.add_argument("--output", default=None)
    arguments = parser.parse_args()
    orientations = arguments.orientations
    if arguments.space == "map" and arguments.bench == "block":
        sys.exit("the block bench takes frames, not maps")
    build = arguments.output or f"build/unit/period_search/seed{arguments.seed}"
    folder = os.path.join(REPOSITORY, build, f"k{orientations}")
    os.makedirs(folder, exist_ok=True)
    random = np.random.default_rng(arguments.seed)
    mutations = MUTATIONS if arguments.space == "map" else FRAME_MUTATIONS
    command = " ".join(sys.argv)
    kind = arguments.space

    names = [f"slot{slot}" for slot in range(arguments.jobs)]
    board = start(arguments.start, orientations, arguments.space)
    if not board.consistent():
        sys.exit(f"{arguments.start}: the {kind} does not give its own corners")
    write_slot(board, folder, names[0], orientations, f"start {arguments.start}")
    best, failures = run_slots(build, names[:1], orientations, arguments.bench)[0]
    if failures and best <= arguments.stop_above:
        sys.exit(f"the start {kind} fails the bench: {failures[0]}")

    log_path = os.path.join(folder, "search.log")
    log = open(log_path, "w")
    log.write(f"# {command}\n# generation, best period, children's periods, accepted change\n")
    log.write(f"0 {best} {best} start {arguments.start}\n")
    log.flush()
    started = time.time()

    def keep(generation, note):
        header = (f"best {kind} of {command}, {best} cycles at generation {generation}, "
                  f"{len(board.corners)} {'corners' if kind == 'map' else 'pixels'}{note}")
        board.write(os.path.join(folder, "best.txt"), orientations, header)
        write_slot(board, folder, "best", orientations, header)
        with open(os.path.join(folder, "best_period.txt"), "w") as handle:
            handle.write(f"{best} {generation}\n")

    keep(0, "")
    for generation in range(1, arguments.generations + 1):
        children = []
        for name in names:
            child, description = mutate(board, random, orientations, mutations)
            write_slot(child, folder, name, orientations, description)
            children.append((child, description))
        results = run_slots(build, names, orientations, arguments.bench)

        # A map that fails for another cause than its period is kept aside
        # and never taken.
        scores = []
        for slot, (period, failures) in enumerate(results):
            if failures and period <= arguments.stop_above:
                failed = f"failed_{generation}_{slot}.txt"
                children[slot][0].write(os.path.join(folder, failed), orientations,
                                        f"generation {generation} of {command}: {failures[0]}")
                print(f"generation {generation}: the bench failed a {kind}, kept as {failed}: {failures[0]}",
                      flush=True)
                period = -1
            scores.append(period)

        # Ties go to the child of the lowest slot, and a child as good as the
        # current map replaces it, so the search can cross level ground.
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
                  f"the {kind} is in {build}/k{orientations}/best.txt")
            sys.exit(2)
        if generation % 100 == 0:
            print(f"generation {generation}: best {best} cycles, {time.time() - started:.0f} s", flush=True)
    print(f"best {best} cycles after {arguments.generations} generations; the {kind} is in "
          f"{build}/k{orientations}/best.txt")


if __name__ == "__main__":
    main()
