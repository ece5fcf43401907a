# ============================================================================
# helpers.py : tile builders shared by the model tests
# ============================================================================

import importlib.util
import os
import random

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GENERATOR = os.path.join(ROOT, "tests", "cases", "gen_workload.py")
WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload")

A = 0x1234
X = 0xABCD
Y = 0x0F0F


def le(value):
    return bytes((value & 0xFF, value >> 8))


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_workload", GENERATOR)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


_workload = None


def workload_tiles():
    global _workload
    if _workload is None:
        _workload = load_generator().build_tiles()
    return _workload


def solid_tile(colour):
    return [colour] * 4096


def put_subtile(tile, index, block):
    """Copy a 256-pixel subtile into subtile index (raster order) of a tile."""
    left = index % 4 * 16
    top = index // 4 * 16
    for y in range(16):
        for x in range(16):
            tile[(top + y) * 64 + left + x] = block[y * 16 + x]


def subtile_with(background, points):
    block = [background] * 256
    for (x, y), colour in points.items():
        block[y * 16 + x] = colour
    return block


def random_tile(rng, colours, run_mean=1):
    """A tile of the given colour count, in runs of about run_mean pixels."""
    palette = rng.sample(range(0x10000), colours)
    tile = []
    while len(tile) < 4096:
        tile.extend([rng.choice(palette)] * max(1, int(rng.expovariate(1 / run_mean))))
    tile = tile[:4096]
    tile[:colours] = palette
    if run_mean == 1:
        rng.shuffle(tile)
    return tile


def mixed_tiles(seed, count):
    rng = random.Random(seed)
    tiles = []
    for index in range(count):
        colours = rng.choice((1, 2, 3, 4, 5, 9, 16, 17, 40, 127, 128, 300, 4096))
        run_mean = rng.choice((1, 3, 20, 300))
        if colours == 4096:
            tiles.append([rng.randrange(0x10000) for _ in range(4096)])
        else:
            tiles.append(random_tile(rng, colours, run_mean))
    return tiles


def first_difference(got, expected, where=""):
    if isinstance(got, (list, tuple, bytes)) and isinstance(expected, (list, tuple, bytes)):
        for index, (left, right) in enumerate(zip(got, expected)):
            if left != right:
                return first_difference(left, right, f"{where}[{index}]")
        if len(got) != len(expected):
            return f"{where}: length {len(got)}, expected {len(expected)}"
        return None
    if got != expected:
        return f"{where}: {got!r}, expected {expected!r}"
    return None


def assert_same(test, got, expected):
    """assertEqual for long pixel and byte lists, without unittest's slow diff."""
    difference = first_difference(got, expected)
    if difference is not None:
        test.fail(f"first difference at {difference}")
