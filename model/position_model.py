import math
from dataclasses import dataclass, field

import numpy as np

FRAME_SIZE = 64
BEATS_PER_FRAME = 1024
WINDOW = 8
POSITIONS = FRAME_SIZE - WINDOW + 1
CELLS = 13
PERIOD = 1023
CRC_POLYNOMIAL = 0x04C11DB7
CRC_START = 0xFFFFFFFF
SCORE_LIMIT = 2047
FRAME_CENTRE = 262144
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
STORE_DEPTH = 32
ACCUMULATE_LIMIT = 255


@dataclass
class Settings:
    score_shift: int = 3
    corner_threshold: int = 0x100
    pixel_threshold: int = 0x80
    pitch: int = 0x0500


# INTEGER RULES

def div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def crc_update(crc, value, width):
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


# SEQUENCE AND LOG TABLE

def sequence():
    bits = [1] + [0] * 9
    while len(bits) < PERIOD:
        n = len(bits) - 10
        bits.append(bits[n + 3] ^ bits[n])
    return bits


def window_value(bits, place):
    return sum(bits[(place + t) % PERIOD] << t for t in range(10))


def log_table():
    table = [None] * 1024
    window = 1
    for place in range(PERIOD):
        table[window] = (1 << 10) | place
        window = (window >> 1) | (((window ^ (window >> 3)) & 1) << 9)
    table[0] = 0
    return table


# TEMPLATES

def orientation_angle(k, orientations):
    return -45.0 + (k + 0.5) * 90.0 / orientations


def nearest(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def direction_table(orientations):
    cosines = []
    sines = []
    for k in range(orientations):
        theta = math.radians(orientation_angle(k, orientations))
        cosines.append(nearest(math.cos(theta) * 16384))
        sines.append(nearest(math.sin(theta) * 16384))
    return cosines, sines


def default_templates(orientations):
    templates = np.zeros((orientations, WINDOW, WINDOW), dtype=np.int64)
    for k in range(orientations):
        theta = math.radians(orientation_angle(k, orientations))
        c = math.cos(theta)
        s = math.sin(theta)
        for v in range(WINDOW):
            for u in range(WINDOW):
                dx = u - 3.5
                dy = v - 3.5
                along = dx * c + dy * s
                across = -dx * s + dy * c
                if abs(along) < 0.5 or abs(across) < 0.5:
                    term = 0
                elif along * across > 0:
                    term = 1
                else:
                    term = -1
                templates[k, v, u] = term
    return templates


def template_words(templates):
    words = []
    for k in range(templates.shape[0]):
        for w in range(4):
            word = 0
            for n in range(16 * w, 16 * w + 16):
                term = int(templates[k, n // 8, n % 8])
                code = {1: 0b01, -1: 0b10, 0: 0b00}[term]
                word |= code << (2 * (n % 16))
            words.append(word)
    return words


def templates_from_words(words, orientations):
    templates = np.zeros((orientations, WINDOW, WINDOW), dtype=np.int64)
    for k in range(orientations):
        for n in range(64):
            code = (words[4 * k + n // 16] >> (2 * (n % 16))) & 3
            templates[k, n // 8, n % 8] = {0b01: 1, 0b10: -1}.get(code, 0)
    return templates


# PIXEL STREAM

def frame_beats(frame):
    beats = []
    for n in range(BEATS_PER_FRAME):
        y = n // 16
        x = 4 * (n % 16)
        word = 0
        for k in range(4):
            word |= int(frame[y][x + k]) << (8 * k)
        beats.append(word)
    return beats


def beat_stream(frame):
    return [(word, n == 0, n % 16 == 15, True) for n, word in enumerate(frame_beats(frame))]


def ingest(stream):
    """Accepted beats as (data, frame_start, line_end, enable) tuples."""
    frames = []
    discarded = 0
    current = None
    for data, frame_start, line_end, enable in stream:
        if not enable:
            if current is not None:
                discarded += 1
                current = None
            continue

        if current is None:
            if frame_start and not line_end:
                current = [data]
            continue

        n = len(current)
        if frame_start:
            discarded += 1
            current = [data] if not line_end else None
            continue
        if bool(line_end) != (n % 16 == 15):
            discarded += 1
            current = None
            continue
        current.append(data)
        if len(current) == BEATS_PER_FRAME:
            frames.append(beats_to_frame(current))
            current = None
    return frames, discarded


def beats_to_frame(beats):
    frame = np.zeros((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
    for n, word in enumerate(beats):
        for k in range(4):
            frame[n // 16, 4 * (n % 16) + k] = (word >> (8 * k)) & 0xFF
    return frame


# CORRELATOR

@dataclass
class MapResult:
    sums: np.ndarray          # [py, px, k]
    scores: np.ndarray        # [py, px, k]
    best_score: np.ndarray    # [py, px]
    best_orientation: np.ndarray
    best_polarity: np.ndarray
    entries: np.ndarray
    signature: int
    frame_orientation: int


def correlate(frame, templates, score_shift):
    pixels = np.asarray(frame, dtype=np.int64)
    windows = np.lib.stride_tricks.sliding_window_view(pixels, (WINDOW, WINDOW))
    sums = np.einsum("yxvu,kvu->yxk", windows, np.asarray(templates, dtype=np.int64))
    scores = np.minimum(np.abs(sums) >> score_shift, SCORE_LIMIT)

    # argmax keeps the lowest index among equal scores
    best_orientation = np.argmax(scores, axis=2)
    best_score = np.take_along_axis(scores, best_orientation[..., None], axis=2)[..., 0]
    best_sum = np.take_along_axis(sums, best_orientation[..., None], axis=2)[..., 0]
    best_polarity = (best_sum < 0).astype(np.int64)
    entries = (best_score << 5) | (best_polarity << 4) | best_orientation

    signature = CRC_START
    for entry in entries.reshape(-1):
        signature = crc_update(signature, int(entry), 16)

    first_best = int(np.argmax(best_score.reshape(-1)))
    frame_orientation = int(best_orientation.reshape(-1)[first_best])
    return MapResult(sums, scores, best_score, best_orientation, best_polarity,
                     entries, signature, frame_orientation)


# PEAK FINDER

@dataclass
class Corner:
    px: int
    py: int
    dx: int
    dy: int
    cx: int
    cy: int
    polarity: int
    orientation: int
    score: int

    @property
    def word(self):
        return (self.cx << 16) | (self.cy << 5) | (self.polarity << 4) | self.orientation


@dataclass
class PeakResult:
    corners: list
    signature: int

    @property
    def count(self):
        return len(self.corners)


def interpolate(centre, before, after):
    curvature = 2 * centre - before - after
    if curvature == 0:
        return 0
    return div(16 * (after - before), curvature)


def find_corners(entries, corner_threshold):
    score = np.asarray(entries) >> 5
    corners = []
    for py in range(1, POSITIONS - 1):
        for px in range(1, POSITIONS - 1):
            s = int(score[py, px])
            if s < corner_threshold:
                continue
            if not (s > score[py - 1, px - 1] and s > score[py - 1, px] and s > score[py - 1, px + 1]
                    and s > score[py, px - 1]):
                continue
            if not (s >= score[py, px + 1] and s >= score[py + 1, px - 1] and s >= score[py + 1, px]
                    and s >= score[py + 1, px + 1]):
                continue
            dx = interpolate(s, int(score[py, px - 1]), int(score[py, px + 1]))
            dy = interpolate(s, int(score[py - 1, px]), int(score[py + 1, px]))
            entry = int(entries[py, px])
            corners.append(Corner(px, py, dx, dy, 32 * (px + 4) + dx, 32 * (py + 4) + dy,
                                  (entry >> 4) & 1, entry & 15, s))
    signature = CRC_START
    for corner in corners:
        signature = crc_update(signature, corner.word, 32)
    return PeakResult(corners, signature)


# LATTICE FITTER

@dataclass
class FitResult:
    ok: bool = False
    reason: str = ""
    ox: int = 0
    oy: int = 0
    ax: int = 0
    ay: int = 0
    bx: int = 0
    by: int = 0
    u: int = 0
    v: int = 0
    ic: int = 0
    jc: int = 0
    polarity: int = 0
    n: int = 0
    indexed: int = 0
    anchor_orientation: int = 0
    turned: int = 0
    predicted: tuple = (0, 0, 0, 0)
    tolerance: int = 0
    indices: list = field(default_factory=list)    # (corner, i, j) in indexing order
    lost: int = 0
    dropped: int = 0
    sums: dict = field(default_factory=dict)


def predicted_vectors(orientation, pitch, orientations):
    cosines, sines = direction_table(orientations)
    ax = (pitch * cosines[orientation]) >> 17
    ay = (pitch * sines[orientation]) >> 17
    return ax, ay, -ay, ax


def seen_polarity(corner, anchor_orientation, orientations):
    # A template more than 45 degrees from the anchor's sees the lattice turned
    # by about 90 degrees, which inverts the sign of its sum.
    far = 2 * abs(corner.orientation - anchor_orientation) > orientations
    return corner.polarity ^ int(far)


def match_step(corner, indexed_corner, steps, tolerance, anchor_orientation, orientations):
    if (seen_polarity(corner, anchor_orientation, orientations)
            == seen_polarity(indexed_corner, anchor_orientation, orientations)):
        return None
    dx = corner.cx - indexed_corner.cx
    dy = corner.cy - indexed_corner.cy
    for (sx, sy), offset in steps:
        if abs(dx - sx) <= tolerance and abs(dy - sy) <= tolerance:
            return offset
    return None


def assign_indices(corners, pitch, orientations):
    """Returns the anchor's predicted vectors, the tolerance, the list of
    (corner, i, j) in indexing order and the counts of lost and dropped corners."""
    if not corners:
        return (0, 0, 0, 0), 0, [], 0, 0
    anchor = corners[0]
    ax, ay, bx, by = predicted_vectors(anchor.orientation, pitch, orientations)
    tolerance = (3 * pitch) >> 6
    steps = (((ax, ay), (1, 0)), ((-ax, -ay), (-1, 0)), ((bx, by), (0, 1)), ((-bx, -by), (0, -1)))

    indexed_store = []      # newest last
    pending = []            # arrival order
    order = []
    lost = 0

    def index(corner, i, j):
        indexed_store.append((corner, i, j))
        if len(indexed_store) > STORE_DEPTH:
            indexed_store.pop(0)
        order.append((corner, i, j))
        queue.append((corner, i, j))

    for number, corner in enumerate(corners):
        queue = []
        if number == 0:
            index(corner, 0, 0)
        else:
            found = None
            for stored, i, j in reversed(indexed_store):
                offset = match_step(corner, stored, steps, tolerance, anchor.orientation, orientations)
                if offset is not None:
                    found = (i + offset[0], j + offset[1])
                    break
            if found is None:
                pending.append(corner)
                if len(pending) > STORE_DEPTH:
                    pending.pop(0)
                    lost += 1
            else:
                index(corner, *found)

        while queue:
            source, i, j = queue.pop(0)
            remaining = []
            for waiting in pending:
                offset = match_step(waiting, source, steps, tolerance, anchor.orientation, orientations)
                if offset is None:
                    remaining.append(waiting)
                else:
                    index(waiting, i + offset[0], j + offset[1])
            pending = remaining

    return (ax, ay, bx, by), tolerance, order, lost, len(pending)


def fit_lattice(corners, pitch, orientations):
    result = FitResult()
    predicted, tolerance, order, lost, dropped = assign_indices(corners, pitch, orientations)
    result.predicted = predicted
    result.tolerance = tolerance
    result.indices = order
    result.lost = lost
    result.dropped = dropped
    result.indexed = len(order)
    if corners:
        result.polarity = corners[0].polarity
        result.anchor_orientation = corners[0].orientation

    # normal equations
    names = ("Si", "Sj", "Sii", "Sij", "Sjj", "Sx", "Six", "Sjx", "Sy", "Siy", "Sjy")
    sums = dict.fromkeys(names, 0)
    n = 0
    for corner, i, j in order:
        if not (-32 <= i <= 31 and -32 <= j <= 31) or n == ACCUMULATE_LIMIT:
            continue
        n += 1
        sums["Si"] += i
        sums["Sj"] += j
        sums["Sii"] += i * i
        sums["Sij"] += i * j
        sums["Sjj"] += j * j
        sums["Sx"] += corner.cx
        sums["Six"] += i * corner.cx
        sums["Sjx"] += j * corner.cx
        sums["Sy"] += corner.cy
        sums["Siy"] += i * corner.cy
        sums["Sjy"] += j * corner.cy
    result.n = n
    result.sums = dict(sums, n=n)
    if n < 9:
        result.reason = "fewer than 9 corners"
        return result

    # solve
    si, sj = sums["Si"], sums["Sj"]
    sii, sij, sjj = sums["Sii"], sums["Sij"], sums["Sjj"]
    c00 = sii * sjj - sij * sij
    c01 = sij * sj - si * sjj
    c02 = si * sij - sii * sj
    c11 = n * sjj - sj * sj
    c12 = si * sj - n * sij
    c22 = n * sii - si * si
    det = n * c00 + si * c01 + sj * c02
    result.sums.update(C00=c00, C01=c01, C02=c02, C11=c11, C12=c12, C22=c22, det=det)
    if det <= 0:
        result.reason = "determinant not positive"
        return result
    solved = []
    for s0, si_q, sj_q in ((sums["Sx"], sums["Six"], sums["Sjx"]), (sums["Sy"], sums["Siy"], sums["Sjy"])):
        solved.append((div(256 * (c00 * s0 + c01 * si_q + c02 * sj_q), det),
                       div(256 * (c01 * s0 + c11 * si_q + c12 * sj_q), det),
                       div(256 * (c02 * s0 + c12 * si_q + c22 * sj_q), det)))
    (ox, ax, bx), (oy, ay, by) = solved
    result.ox, result.oy, result.ax, result.ay, result.bx, result.by = ox, oy, ax, ay, bx, by
    if any(abs(value) >= 1 << 21 for value in (ox, oy, ax, ay, bx, by)):
        result.reason = "result out of range"
        return result

    # normalisation
    if ay > ax:
        ax, ay, bx, by = -bx, -by, ax, ay
        result.polarity ^= 1
        result.turned = 1
    elif ay < -ax:
        ax, ay, bx, by = bx, by, -ax, -ay
        result.polarity ^= 1
        result.turned = -1
    result.ax, result.ay, result.bx, result.by = ax, ay, bx, by

    # frame centre in lattice coordinates
    ex = FRAME_CENTRE - ox
    ey = FRAME_CENTRE - oy
    area = ax * by - ay * bx
    if area <= 0:
        result.reason = "lattice area not positive"
        return result
    u = div(65536 * (by * ex - bx * ey), area)
    v = div(65536 * (ax * ey - ay * ex), area)
    result.u, result.v = u, v
    if abs(u) >= 1 << 23 or abs(v) >= 1 << 23:
        result.reason = "centre out of range"
        return result
    result.ic = u >> 16
    result.jc = v >> 16
    result.ok = True
    return result


# BIT SAMPLER

@dataclass
class CellResult:
    bits: list        # [rj][ri]
    valid: list
    light: list

    def matrix_words(self):
        bits = 0
        valid = 0
        for rj in range(CELLS):
            for ri in range(CELLS):
                position = ri + CELLS * rj
                bits |= self.bits[rj][ri] << position
                valid |= self.valid[rj][ri] << position
        return bits, valid


def cell_is_light(i, j, polarity):
    return (i + j + polarity) % 2 == 0


def sample_bits(frame, fit, pixel_threshold):
    bits = [[0] * CELLS for _ in range(CELLS)]
    valid = [[0] * CELLS for _ in range(CELLS)]
    light = [[0] * CELLS for _ in range(CELLS)]
    for rj in range(CELLS):
        for ri in range(CELLS):
            i = fit.ic - 6 + ri
            j = fit.jc - 6 + rj
            qx = 2 * fit.ox + (2 * i + 1) * fit.ax + (2 * j + 1) * fit.bx
            qy = 2 * fit.oy + (2 * i + 1) * fit.ay + (2 * j + 1) * fit.by
            x = qx >> 14
            y = qy >> 14
            is_light = cell_is_light(i, j, fit.polarity)
            light[rj][ri] = int(is_light)
            if 0 <= x < FRAME_SIZE and 0 <= y < FRAME_SIZE:
                bright = int(frame[y][x]) >= pixel_threshold
                bits[rj][ri] = int(bright) ^ int(is_light)
                valid[rj][ri] = 1
    return CellResult(bits, valid, light)


# WINDOW DECODER

@dataclass
class Vote:
    value: int = 0
    margin: int = 0
    count: int = 0
    runner_up: int = 0
    candidates: list = field(default_factory=list)   # (order, window, place, candidate)


def vote(candidates):
    counts = {}
    first_seen = []
    for _, _, _, candidate in candidates:
        if candidate not in counts:
            counts[candidate] = 0
            first_seen.append(candidate)
        counts[candidate] += 1
    if not counts:
        return Vote(candidates=candidates)
    winner = first_seen[0]
    for candidate in first_seen:
        if counts[candidate] > counts[winner]:
            winner = candidate
    runner_up = max((count for value, count in counts.items() if value != winner), default=0)
    return Vote(winner, counts[winner] - runner_up, counts[winner], runner_up, candidates)


def decode_windows(cells, fit, table):
    x_candidates = []
    for rj in range(CELLS - 1):
        for r0 in range(4):
            window = 0
            complete = True
            for t in range(10):
                ri = r0 + t
                row = rj if cells.light[rj][ri] else rj + 1
                if not cells.valid[row][ri]:
                    complete = False
                    break
                window |= cells.bits[row][ri] << t
            if not complete:
                continue
            entry = table[window]
            if not entry >> 10 & 1:
                continue
            place = entry & 0x3FF
            x_candidates.append((4 * rj + r0, window, place, (place - (fit.ic - 6 + r0)) % PERIOD))

    y_candidates = []
    for ri in range(CELLS - 1):
        for r0 in range(4):
            window = 0
            complete = True
            for t in range(10):
                rj = r0 + t
                column = ri if not cells.light[rj][ri] else ri + 1
                if not cells.valid[rj][column]:
                    complete = False
                    break
                window |= cells.bits[rj][column] << t
            if not complete:
                continue
            entry = table[window]
            if not entry >> 10 & 1:
                continue
            place = entry & 0x3FF
            y_candidates.append((4 * ri + r0, window, place, (place - (fit.jc - 6 + r0)) % PERIOD))

    return vote(x_candidates), vote(y_candidates)


# POSITION OUTPUT

def cordic(x, y):
    z = 0
    trace = []
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        trace.append((x, y, z))
    return z & 0xFFFF, trace


@dataclass
class PositionWord:
    x: int = 0
    y: int = 0
    yaw: int = 0
    quality: int = 0

    @property
    def data(self):
        return (self.x << 64) | (self.y << 32) | (self.yaw << 16) | self.quality

    @property
    def yaw_signed(self):
        return self.yaw - 65536 if self.yaw & 0x8000 else self.yaw


def position_word(fit, x_vote, y_vote):
    if not fit.ok:
        return PositionWord()
    x = (65536 * x_vote.value + fit.u) % (PERIOD * 65536)
    y = (65536 * y_vote.value + fit.v) % (PERIOD * 65536)
    yaw, _ = cordic(fit.ax, fit.ay)
    quality = (min(x_vote.margin, 15) << 12) | (min(y_vote.margin, 15) << 8) | min(fit.n, 255)
    return PositionWord(x, y, yaw, quality)


# WHOLE FRAME

@dataclass
class FrameResult:
    map: MapResult
    peaks: PeakResult
    fit: FitResult
    cells: CellResult
    x_vote: Vote
    y_vote: Vote
    word: PositionWord

    @property
    def corner_count_register(self):
        return (min(self.fit.n, 255) << 16) | (self.peaks.count & 0xFFFF)


_TABLE = None


def decode_frame(frame, templates, settings, table=None):
    global _TABLE
    if table is None:
        if _TABLE is None:
            _TABLE = log_table()
        table = _TABLE
    orientations = len(templates)
    correlation = correlate(frame, templates, settings.score_shift)
    peaks = find_corners(correlation.entries, settings.corner_threshold)
    fit = fit_lattice(peaks.corners, settings.pitch, orientations)
    if fit.ok:
        cells = sample_bits(frame, fit, settings.pixel_threshold)
        x_vote, y_vote = decode_windows(cells, fit, table)
    else:
        empty = [[0] * CELLS for _ in range(CELLS)]
        cells = CellResult(empty, [row[:] for row in empty], [row[:] for row in empty])
        x_vote, y_vote = Vote(), Vote()
    word = position_word(fit, x_vote, y_vote)
    return FrameResult(correlation, peaks, fit, cells, x_vote, y_vote, word)
