import math
from dataclasses import dataclass

import numpy as np

from position_model import FRAME_SIZE, PERIOD, sequence

SEQUENCE = np.array(sequence(), dtype=np.int64)
MASK64 = (1 << 64) - 1


@dataclass
class View:
    stage_x: float                # stage point under the frame centre, in cells
    stage_y: float
    yaw: float = 0.0              # direction of the stage X axis in the image, degrees
    pitch: float = 5.0            # pixels a cell
    light: int = 200
    dark: int = 50
    noise: float = 0.0            # standard deviation in grey levels
    seed: int = 1
    dot_radius: float = 0.2       # cells
    code: str = "stage"           # stage, scrambled, blank
    patch: tuple = None           # (X, Y, width, height) of cells drawn, field elsewhere
    field: int = 125
    supersample: int = 16


def mix64(values):
    # splitmix64 finaliser, so that the noise never depends on a library's generator
    z = (values + np.uint64(0x9E3779B97F4A7C15)).astype(np.uint64)
    z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
    z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
    return z ^ (z >> np.uint64(31))


def uniform(seed, index):
    with np.errstate(over="ignore"):
        keys = np.uint64(seed & MASK64) * np.uint64(0x100000001B3) + np.asarray(index, dtype=np.uint64)
        return (mix64(keys) >> np.uint64(11)).astype(np.float64) / float(1 << 53)


def cell_bits(cell_x, cell_y, code, seed):
    light = ((cell_x + cell_y) & 1) == 0
    if code == "stage":
        return np.where(light, SEQUENCE[cell_x % PERIOD], SEQUENCE[cell_y % PERIOD])
    if code == "scrambled":
        index = ((cell_x % 4096) << 12 | (cell_y % 4096)).astype(np.uint64)
        return (uniform(seed ^ 0x5CA7, index) < 0.5).astype(np.int64)
    return np.zeros_like(cell_x)


def render(view):
    count = FRAME_SIZE * view.supersample
    offsets = (np.arange(count) + 0.5) / view.supersample
    image_x, image_y = np.meshgrid(offsets, offsets)

    # image to stage
    theta = math.radians(view.yaw)
    dx = image_x - FRAME_SIZE / 2
    dy = image_y - FRAME_SIZE / 2
    stage_x = view.stage_x + (dx * math.cos(theta) + dy * math.sin(theta)) / view.pitch
    stage_y = view.stage_y + (-dx * math.sin(theta) + dy * math.cos(theta)) / view.pitch
    cell_x = np.floor(stage_x).astype(np.int64)
    cell_y = np.floor(stage_y).astype(np.int64)

    # checkerboard and dots
    light = ((cell_x + cell_y) & 1) == 0
    bits = cell_bits(cell_x, cell_y, view.code, view.seed)
    radius_x = stage_x - cell_x - 0.5
    radius_y = stage_y - cell_y - 0.5
    dot = (bits == 1) & (radius_x * radius_x + radius_y * radius_y < view.dot_radius ** 2)
    bright = light ^ dot
    samples = np.where(bright, float(view.light), float(view.dark))
    if view.code == "blank":
        samples[:] = view.field
    if view.patch is not None:
        x0, y0, width, height = view.patch
        inside = (cell_x >= x0) & (cell_x < x0 + width) & (cell_y >= y0) & (cell_y < y0 + height)
        samples = np.where(inside, samples, float(view.field))

    pixels = samples.reshape(FRAME_SIZE, view.supersample, FRAME_SIZE, view.supersample).mean(axis=(1, 3))

    # noise, the sum of four uniforms scaled to the deviation
    if view.noise > 0:
        index = np.arange(FRAME_SIZE * FRAME_SIZE * 4, dtype=np.uint64)
        draws = uniform(view.seed, index).reshape(FRAME_SIZE, FRAME_SIZE, 4).sum(axis=2) - 2.0
        pixels = pixels + draws * view.noise / math.sqrt(4.0 / 12.0)

    return np.clip(np.floor(pixels + 0.5), 0, 255).astype(np.int64)


def lattice_corners(view, margin=5.5):
    """Image positions (edge coordinates) of the stage lattice points inside
    the area where the peak finder can report a corner."""
    theta = math.radians(view.yaw)
    c, s = math.cos(theta), math.sin(theta)
    reach = int(FRAME_SIZE / view.pitch) + 2
    points = []
    for X in range(int(math.floor(view.stage_x)) - reach, int(math.floor(view.stage_x)) + reach + 1):
        for Y in range(int(math.floor(view.stage_y)) - reach, int(math.floor(view.stage_y)) + reach + 1):
            if view.patch is not None:
                x0, y0, width, height = view.patch
                if not (x0 < X < x0 + width and y0 < Y < y0 + height):
                    continue
            sx = (X - view.stage_x) * view.pitch
            sy = (Y - view.stage_y) * view.pitch
            x = FRAME_SIZE / 2 + sx * c - sy * s
            y = FRAME_SIZE / 2 + sx * s + sy * c
            if margin <= x <= FRAME_SIZE - margin and margin <= y <= FRAME_SIZE - margin:
                points.append((X, Y, x, y))
    return points
