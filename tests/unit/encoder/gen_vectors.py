#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : encoder unit tiles and expected bytes from the model
# ============================================================================
"""Writes the tiles of each encoder unit run and the bytes that the reference
model gives for them. The files go to a build folder and are not kept."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import rfbe                                  # noqa: E402
from model.rfbe.hexfile import read_hex, write_hex      # noqa: E402

GENERATOR = "tests/unit/encoder/gen_vectors.py"
WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload", "pixels.hex")
SEED = 0x454E
SIZE = 64
HEXTILE = 0
ZRLE = 1


def colour(value):
    return (0x1082 + 0x0841 * value) & 0xFFFF


def tile_from(function):
    return [function(x, y) for y in range(SIZE) for x in range(SIZE)]


def workload():
    values = read_hex(WORKLOAD, 4)
    return [values[start:start + 4096] for start in range(0, len(values), 4096)]


# ---------------------------------------------------------------- Hextile cases
def hextile_stress():
    patterns = {
        "x_4y_mod16":   lambda x, y: (x + 4 * y) % 16,
        "x_y_mod3":     lambda x, y: (x + y) % 3,
        "checkerboard": lambda x, y: (x + y) % 2,
    }
    tiles = []
    for pattern in patterns.values():
        tiles.append(("subtile " + pattern.__name__, tile_from(lambda x, y: colour(pattern(x % 16, y % 16)))))
    for name, pattern in patterns.items():
        tiles.append((name + " over the tile", tile_from(lambda x, y: colour(pattern(x, y)))))
    return tiles


def dots(count):
    """Isolated dots of two colours on a background, one subrectangle each."""
    def pixel(x, y):
        x %= 16
        y %= 16
        if (x + y) % 2 or y * 8 + x // 2 >= count:
            return colour(0)
        return colour(1 + (x // 2 + y) % 2)
    return pixel


def hextile_edges(rng):
    tiles = [
        ("127 coloured subrectangles", tile_from(dots(127))),
        ("128 coloured subrectangles", tile_from(dots(128))),
    ]

    # Subtiles with 15, 16 and 17 colours side by side, then noise
    def limits(x, y):
        subtile = (y // 16) * 4 + x // 16
        return colour(((x % 16) + 16 * (y % 16)) % (14 + subtile % 4))
    tiles.append(("14 to 17 colours a subtile", tile_from(limits)))

    # Background and foreground repeated and swapped between subtiles
    def swaps(x, y):
        subtile = (y // 16) * 4 + x // 16
        inside = 4 <= x % 16 < 9 and 3 <= y % 16 < 12
        first, second = (colour(1), colour(2)) if subtile % 3 else (colour(2), colour(1))
        if subtile % 5 == 4:
            return colour(3) if inside else first
        return second if inside else first
    tiles.append(("repeated and swapped colours", tile_from(swaps)))

    noise = [rng.choice([colour(0), colour(0), colour(0), colour(1), colour(2)]) for _ in range(4096)]
    tiles.append(("three-colour noise", noise))
    tiles.append(("random pixels", [rng.randrange(65536) for _ in range(4096)]))
    tiles.append(("solid", [colour(5)] * 4096))
    return tiles


# ---------------------------------------------------------------- raw subtile pairs
SUBTILE = 16
BACKGROUND = 0x1111


def spots(x, y):
    """Three colours in 128 one-pixel subrectangles, a full coloured list."""
    if (x + y) % 2 == 0:
        return BACKGROUND
    return 0x2222 if y % 2 else 0x3333


def over_limit(colours):
    """The given number of colours in turn, in raster order."""
    return lambda x, y: 0x4000 + (SUBTILE * y + x) % colours


def subtiles_tile(patterns):
    """A tile of background subtiles, with patterns placed by subtile number."""
    def pixel(x, y):
        pattern = patterns.get((y // SUBTILE) * 4 + x // SUBTILE)
        return pattern(x % SUBTILE, y % SUBTILE) if pattern else BACKGROUND
    return tile_from(pixel)


def raw_pair(first):
    return subtiles_tile({first: spots, first + 1: over_limit(17)})


def raw_mix(palette_entries):
    alternate = subtiles_tile({n: spots if n % 2 == 0 else over_limit(17) for n in range(16)})
    swapped = subtiles_tile({n: over_limit(17) if n % 2 == 0 else spots for n in range(16)})
    nine = subtiles_tile({n: spots if n % 2 == 0 else over_limit(9) for n in range(16)})
    check_raw(alternate, palette_entries, range(16))
    check_raw(swapped, palette_entries, range(16))
    check_raw(nine, palette_entries, range(16))
    return [
        ("full coloured lists and over-limit subtiles alternating", alternate),
        ("over-limit subtiles and full coloured lists alternating", swapped),
        ("full coloured lists and nine colours alternating", nine),
    ]


def subencodings(data):
    """Offset and subencoding byte of the sixteen subtiles of a Hextile tile."""
    found = []
    at = 0
    for _ in range(16):
        code = data[at]
        found.append((at, code))
        at += 1
        if code & 0x01:
            at += 2 * SUBTILE * SUBTILE
            continue
        at += 2 * bool(code & 0x02) + 2 * bool(code & 0x04)
        if code & 0x08:
            count = data[at]
            at += 1 + count * (4 if code & 0x10 else 2)
    assert at == len(data), (at, len(data))
    return found


def check_raw(pixels, palette_entries, raw):
    """The model must send the named subtiles raw, pixels in raster order."""
    data = rfbe.hextile_tile(pixels, palette_entries)
    found = subencodings(data)
    for subtile in raw:
        at, code = found[subtile]
        assert code == 0x01, (subtile, code)
        left = (subtile % 4) * SUBTILE
        top = (subtile // 4) * SUBTILE
        block = [pixels[(top + y) * SIZE + left + x] for y in range(SUBTILE) for x in range(SUBTILE)]
        assert list(data[at + 1:at + 513]) == [byte for value in block for byte in (value & 0xFF, value >> 8)]


def raw_pairs(tiles, palette_entries, first):
    pair = raw_pair(first)
    check_raw(pair, palette_entries, (first, first + 1))
    plan = [(f"full coloured list at subtile {first}, over-limit subtile {first + 1}", pair, HEXTILE)]
    return plan + [(f"workload {n}", tiles[n], HEXTILE) for n in (first, first + 1, first + 2)]


# ---------------------------------------------------------------- ZRLE cases
def runs_tile(runs):
    pixels = []
    for value, length in runs:
        pixels += [value] * length
    assert len(pixels) == 4096, len(pixels)
    return pixels


def zrle_cases(rng):
    tiles = [("solid", [colour(7)] * 4096)]
    tiles.append(("two halves", runs_tile([(colour(1), 2048), (colour(2), 2048)])))
    for length in (255, 256, 257, 510, 511, 512):
        count = 4096 // length
        runs = [(colour(i % 3), length) for i in range(count)]
        rest = 4096 - count * length
        if rest:
            runs.append((colour(count % 3), rest))
        tiles.append((f"runs of {length}", runs_tile(runs)))
    tiles.append(("checkerboard", tile_from(lambda x, y: colour((x + y) % 2))))

    # Packed palette and palette RLE of equal size: packed wins
    runs = [(colour(i % 2), 2) for i in range(248)]
    runs.append((colour(0), 4096 - 496))
    tiles.append(("packed equals palette RLE", runs_tile(runs)))

    # Palette RLE and plain RLE of equal size: palette RLE wins
    tiles.append(("palette RLE equals plain RLE", runs_tile([(colour(i % 16), 128) for i in range(32)])))

    # Plain RLE and raw of equal size (8,193 bytes): plain RLE wins
    runs = [(colour(20 + i % 19), 1) for i in range(2727)]
    runs += [(colour(60), 800), (colour(61), 569)]
    tiles.append(("plain RLE equals raw", runs_tile(runs)))

    for count in (3, 4, 5, 8, 9, 16, 17, 31, 32, 33):
        pixels = [colour(rng.randrange(count)) for _ in range(4096)]
        blocky = tile_from(lambda x, y: colour(((x // 5) * 7 + (y // 3) * 3) % count))
        tiles.append((f"{count} colours, noise", pixels))
        tiles.append((f"{count} colours, blocks", blocky))
    tiles.append(("gradient", tile_from(lambda x, y: (x * 31 // 63) << 11 | (y & 63) << 5)))
    tiles.append(("random pixels", [rng.randrange(65536) for _ in range(4096)]))
    return tiles


# ---------------------------------------------------------------- runs
def runs(palette_entries):
    rng = random.Random(SEED)
    tiles = workload()
    plans = {
        "hextile_workload": [(f"workload {n}", pixels, HEXTILE) for n, pixels in enumerate(tiles)],
        "hextile_stress":   [(name, pixels, HEXTILE) for name, pixels in hextile_stress()],
        "hextile_edges":    [(name, pixels, HEXTILE) for name, pixels in hextile_edges(rng)],
        "zrle_workload":    [(f"workload {n}", pixels, ZRLE) for n, pixels in enumerate(tiles)],
        "zrle_cases":       [(name, pixels, ZRLE) for name, pixels in zrle_cases(rng)],
    }

    # A full coloured list meets an over-limit subtile, then ordinary tiles
    plans["hextile_raw_head"] = raw_pairs(tiles, palette_entries, 0)
    plans["hextile_raw_tail"] = raw_pairs(tiles, palette_entries, 14)
    plans["hextile_raw_mix"] = []
    for number, (name, pixels) in enumerate(raw_mix(palette_entries)):
        plans["hextile_raw_mix"] += [(name, pixels, HEXTILE), (f"workload {number}", tiles[number], HEXTILE)]

    # Encodings change from tile to tile
    order = [HEXTILE, ZRLE, ZRLE, HEXTILE, ZRLE, HEXTILE, HEXTILE, ZRLE, HEXTILE, ZRLE, ZRLE, ZRLE]
    plans["mixed"] = [(f"workload {n}", tiles[n], encoding) for n, encoding in zip(range(8, 20), order)]
    return plans


def write_run(folder, name, plan, palette_entries):
    header = [f"Generated by {GENERATOR} (palette entries {palette_entries}); do not edit."]
    pixels = []
    encodings = []
    lengths = []
    payload = []
    for _, tile, encoding in plan:
        if encoding == HEXTILE:
            data = rfbe.hextile_tile(tile, palette_entries)
        else:
            data = rfbe.zrle_tile(tile, palette_entries)
        pixels += tile
        encodings.append(encoding)
        lengths.append(len(data))
        payload += list(data)
    base = os.path.join(folder, name)
    write_hex(base + ".tiles.hex", pixels, 4, header)
    write_hex(base + ".enc.hex", encodings, 1, header)
    write_hex(base + ".len.hex", lengths, 6, header)
    write_hex(base + ".bytes.hex", payload, 2, header)
    with open(base + ".names.txt", "w") as handle:
        handle.write(f"# {header[0]}\n")
        for number, (tile_name, _, encoding) in enumerate(plan):
            handle.write(f"{number} {'zrle' if encoding else 'hextile'} {tile_name}\n")
    return len(plan)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--palette-entries", type=int, default=16)
    parser.add_argument("--only", action="append", default=[])
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for name, plan in runs(args.palette_entries).items():
        if args.only and name not in args.only:
            continue
        count = write_run(args.folder, name, plan, args.palette_entries)
        print(f"{name}: {count} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
