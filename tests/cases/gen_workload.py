#!/usr/bin/env python3
# ============================================================================
# gen_workload.py : desktop workload tiles and expected frames
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import rfbe                                  # noqa: E402
from model.rfbe.hexfile import write_hex                # noqa: E402

GENERATOR = "tests/cases/gen_workload.py"
SEED = 0x5246
SIZE = rfbe.TILE_SIZE
DEPTH = 4


def rgb(red, green, blue):
    return (red >> 3) << 11 | (green >> 2) << 5 | blue >> 3


# ---------------------------------------------------------------- colours
DESKTOP      = rgb(58, 110, 165)
WHITE        = rgb(255, 255, 255)
BLACK        = rgb(0, 0, 0)
FACE         = rgb(212, 208, 200)
SHADOW       = rgb(128, 128, 128)
DARK_SHADOW  = rgb(64, 64, 64)
SEPARATOR    = rgb(220, 220, 220)
SELECTION    = rgb(49, 106, 197)
TITLE_LEFT   = (10, 36, 106)
TITLE_RIGHT  = (166, 202, 240)
TERMINAL_BG  = rgb(24, 24, 24)
TERMINAL_FG  = rgb(204, 204, 204)
PROMPT       = rgb(78, 154, 6)
TROUGH       = rgb(236, 233, 216)

# ---------------------------------------------------------------- 5x7 font
# Seven rows a glyph, bit 4 is the leftmost column
FONT = {
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e",
    "C": "0e 11 10 10 10 11 0e", "D": "1c 12 11 11 11 12 1c",
    "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11",
    "I": "0e 04 04 04 04 04 0e", "J": "07 02 02 02 02 12 0c",
    "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0e 11 11 11 11 11 0e", "P": "1e 11 11 1e 10 10 10",
    "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0e", "V": "11 11 11 11 11 0a 04",
    "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e",
    "c": "00 00 0e 10 10 11 0e", "d": "01 01 0d 13 11 11 0f",
    "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 0f 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11",
    "i": "04 00 0c 04 04 04 0e", "j": "02 00 06 02 02 12 0c",
    "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11",
    "o": "00 00 0e 11 11 11 0e", "p": "00 00 1e 11 1e 10 10",
    "q": "00 00 0d 13 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06",
    "u": "00 00 11 11 11 13 0d", "v": "00 00 11 11 11 0a 04",
    "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e",
    "2": "0e 11 01 02 04 08 1f", "3": "1f 02 04 02 01 11 0e",
    "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08",
    "8": "0e 11 11 0e 11 11 0e", "9": "0e 11 11 0f 01 02 0c",
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c",
    ",": "00 00 00 00 0c 04 08", ":": "00 0c 0c 00 0c 0c 00",
    "-": "00 00 00 1f 00 00 00", "_": "00 00 00 00 00 00 1f",
    "/": "00 01 02 04 08 10 00", "$": "04 0f 14 0e 05 1e 04",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    ">": "08 04 02 01 02 04 08", "=": "00 00 1f 00 1f 00 00",
    "!": "04 04 04 04 00 00 04", "?": "0e 11 01 02 04 00 04",
    "'": "0c 04 08 00 00 00 00", "+": "00 04 04 1f 04 04 00",
    ";": "00 0c 0c 00 0c 04 08",
}

# ---------------------------------------------------------------- bitmaps
POINTER = [
    "k...........", "kk..........", "kwk.........", "kwwk........",
    "kwwwk.......", "kwwwwk......", "kwwwwwk.....", "kwwwwwwk....",
    "kwwwwwwwk...", "kwwwwwwwwk..", "kwwwwwwwwwk.", "kwwwwwwkkkkk",
    "kwwwkwwk....", "kwwkkwwk....", "kwk..kwwk...", "kk...kwwk...",
    "k.....kwwk..", "......kwwk..", ".......kk...",
]

FOLDER = [
    "................", "..kkkkk.........", ".kllllllk.......", "kyyyyyyyykkkkkk.",
    "kylllllllllllllk", "kylyyyyyyyyyyydk", "kylyyyyyyyyyyydk", "kylyyyyyyyyyyydk",
    "kylyyyyyyyyyyydk", "kylyyyyyyyyyyydk", "kylyyyyyyyyyyydk", "kylyyyyyyyyyyydk",
    "kylyyyyyyyyyyydk", "kyddddddddddddk.", ".kkkkkkkkkkkkk..", "................",
]

DOCUMENT = [
    "..kkkkkkkkk.....", "..kwwwwwwwkk....", "..kwwwwwwwkgk...", "..kwbbbbbwkggk..",
    "..kwwwwwwwkkkkk.", "..kwbbbbbbbbbwk.", "..kwwwwwwwwwwwk.", "..kwbbbbbbbbbwk.",
    "..kwwwwwwwwwwwk.", "..kwbbbbbbbbwwk.", "..kwwwwwwwwwwwk.", "..kwbbbbbbbbbwk.",
    "..kwwwwwwwwwwwk.", "..kwwwwwwwwwwwk.", "..kkkkkkkkkkkkk.", "................",
]

FLOPPY = [
    "kkkkkkkkkkkkkkk.", "knnsssssssssnnk.", "knnsssssskkssnnk", "knnsssssskkssnnk",
    "knnsssssskkssnnk", "knnsssssssssnnnk", "knnnnnnnnnnnnnnk", "knnnnnnnnnnnnnnk",
    "knnwwwwwwwwwwnnk", "knnwbbbbbbbbwnnk", "knnwwwwwwwwwwnnk", "knnwbbbbbbbbwnnk",
    "knnwwwwwwwwwwnnk", "knnwwwwwwwwwwnnk", "kkkkkkkkkkkkkkkk", "................",
]

TRASH = [
    "......kkkk......", "..kkkkgggggkkk..", ".kggggggggggggk.", ".kkkkkkkkkkkkkk.",
    "..kwgwgwgwgwgk..", "..kwgwgwgwgwgk..", "..kwgwgwgwgwgk..", "..kwgwgwgwgwgk..",
    "..kwgwgwgwgwgk..", "..kwgwgwgwgwgk..", "..kwgwgwgwgwgk..", "..kwgwgwgwgwgk..",
    "..kwgwgwgwgwgk..", "...kgwgwgwgwk...", "...kkkkkkkkkk...", "................",
]

ICON_COLOURS = {
    "k": rgb(32, 32, 32),   "w": WHITE,             "l": rgb(255, 240, 160),
    "y": rgb(240, 200, 60), "d": rgb(176, 136, 32), "b": rgb(96, 120, 176),
    "g": rgb(160, 160, 160), "n": rgb(36, 56, 140), "s": rgb(200, 204, 212),
}


# ---------------------------------------------------------------- drawing
class Canvas:
    def __init__(self, colour):
        self.pixels = [colour] * (SIZE * SIZE)

    def put(self, x, y, colour):
        if 0 <= x < SIZE and 0 <= y < SIZE:
            self.pixels[y * SIZE + x] = colour

    def get(self, x, y):
        return self.pixels[y * SIZE + x]

    def fill(self, x, y, width, height, colour):
        for row in range(y, y + height):
            for column in range(x, x + width):
                self.put(column, row, colour)

    def frame(self, x, y, width, height, top_left, bottom_right):
        self.fill(x, y, width, 1, top_left)
        self.fill(x, y, 1, height, top_left)
        self.fill(x, y + height - 1, width, 1, bottom_right)
        self.fill(x + width - 1, y, 1, height, bottom_right)

    def raised(self, x, y, width, height):
        self.fill(x, y, width, height, FACE)
        self.frame(x, y, width, height, WHITE, DARK_SHADOW)
        self.frame(x + 1, y + 1, width - 2, height - 2, FACE, SHADOW)

    def sunken(self, x, y, width, height):
        self.frame(x, y, width, height, SHADOW, WHITE)

    def text(self, x, y, string, colour):
        for character in string:
            rows = [int(value, 16) for value in FONT[character].split()]
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.put(x + column, y + row, colour)
            x += 6

    def bitmap(self, x, y, rows, colours, scale=1):
        for row, line in enumerate(rows):
            for column, key in enumerate(line):
                if key != ".":
                    self.fill(x + column * scale, y + row * scale, scale, scale,
                              colours[key])


def blend(first, second, weight):
    return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))


# ---------------------------------------------------------------- tiles
def solid(colour):
    return Canvas(colour).pixels


def separator_tile():
    canvas = Canvas(WHITE)
    canvas.fill(0, 40, SIZE, 1, SEPARATOR)
    return canvas.pixels


def pointer_tile():
    canvas = Canvas(DESKTOP)
    canvas.bitmap(22, 17, POINTER, {"k": BLACK, "w": WHITE})
    return canvas.pixels


def panel_edge_tile():
    canvas = Canvas(FACE)
    canvas.fill(61, 0, 1, SIZE, SHADOW)
    canvas.fill(62, 0, 1, SIZE, DARK_SHADOW)
    canvas.fill(63, 0, 1, SIZE, DESKTOP)
    return canvas.pixels


def prose_tile(lines, smooth=False):
    canvas = Canvas(WHITE)
    for number, line in enumerate(lines):
        canvas.text(2, 2 + 9 * number, line, BLACK)
    if not smooth:
        return canvas.pixels

    # grey edges in the manner of anti-aliased text
    glyph = [value == BLACK for value in canvas.pixels]
    near = rgb(150, 150, 150)
    far = rgb(215, 215, 215)
    for y in range(SIZE):
        for x in range(SIZE):
            if glyph[y * SIZE + x]:
                continue
            sides = sum(glyph[yy * SIZE + xx] for xx, yy in
                        ((x - 1, y), (x + 1, y), (x, y - 1), (x, y + 1))
                        if 0 <= xx < SIZE and 0 <= yy < SIZE)
            corners = sum(glyph[yy * SIZE + xx] for xx, yy in
                          ((x - 1, y - 1), (x + 1, y - 1), (x - 1, y + 1), (x + 1, y + 1))
                          if 0 <= xx < SIZE and 0 <= yy < SIZE)
            if sides >= 2:
                canvas.put(x, y, near)
            elif sides or corners >= 2:
                canvas.put(x, y, far)
    return canvas.pixels


def terminal_tile():
    canvas = Canvas(TERMINAL_BG)
    lines = ["$ ls", "Makefile", "model", "rtl", "$ make", "ok 1234", "$"]
    for number, line in enumerate(lines):
        y = 2 + 9 * number
        if line.startswith("$"):
            canvas.text(2, y, "$", PROMPT)
            canvas.text(8, y, line[1:], TERMINAL_FG)
        else:
            canvas.text(2, y, line, TERMINAL_FG)
    canvas.fill(14, 56, 5, 7, TERMINAL_FG)
    return canvas.pixels


def menu_tile():
    canvas = Canvas(FACE)
    items = ["Open", "Save", "Save As", None, "Print", "Exit"]
    y = 2
    for item in items:
        if item is None:
            canvas.fill(2, y + 1, 60, 1, SHADOW)
            canvas.fill(2, y + 2, 60, 1, WHITE)
            y += 5
            continue
        if item == "Save As":
            canvas.fill(0, y - 1, SIZE, 10, SELECTION)
            canvas.text(6, y + 1, item, WHITE)
        else:
            canvas.text(6, y + 1, item, BLACK)
        y += 11
    return canvas.pixels


def title_colour(x, window_width=512):
    return rgb(*blend(TITLE_LEFT, TITLE_RIGHT, x / (window_width - 1)))


def title_left_tile():
    canvas = Canvas(DESKTOP)
    canvas.fill(4, 4, 60, 60, FACE)
    canvas.fill(4, 4, 60, 1, FACE)
    canvas.fill(5, 5, 59, 1, WHITE)
    canvas.fill(5, 5, 1, 59, WHITE)
    for x in range(8, SIZE):
        canvas.fill(x, 8, 1, 18, title_colour(x - 8))
    canvas.text(12, 14, "Editor", WHITE)
    canvas.text(12, 32, "File", BLACK)
    canvas.text(42, 32, "Ed", BLACK)
    canvas.fill(8, 44, 56, 1, SHADOW)
    canvas.fill(8, 45, 56, 19, WHITE)
    return canvas.pixels


def title_right_tile():
    canvas = Canvas(FACE)
    for x in range(0, 60):
        canvas.fill(x, 8, 1, 18, title_colour(448 + x))
    canvas.fill(60, 0, 1, SIZE, SHADOW)
    canvas.fill(61, 0, 1, SIZE, DARK_SHADOW)
    canvas.fill(62, 0, 2, SIZE, DESKTOP)
    for left, glyph in ((8, "_"), (24, "o"), (42, "x")):
        canvas.raised(left, 10, 16, 14)
        if glyph == "_":
            canvas.fill(left + 4, 19, 6, 2, BLACK)
        elif glyph == "o":
            canvas.frame(left + 3, 12, 9, 8, BLACK, BLACK)
            canvas.fill(left + 3, 13, 9, 1, BLACK)
        else:
            for step in range(7):
                canvas.fill(left + 4 + step, 13 + step, 2, 1, BLACK)
                canvas.fill(left + 10 - step, 13 + step, 2, 1, BLACK)
    canvas.fill(0, 29, 60, 1, SHADOW)
    canvas.fill(0, 30, 60, 34, WHITE)
    return canvas.pixels


def corner_tile():
    canvas = Canvas(DESKTOP)
    canvas.fill(8, 0, 56, 48, FACE)
    canvas.fill(8, 0, 1, 48, FACE)
    canvas.fill(9, 0, 1, 47, WHITE)
    canvas.fill(8, 47, 56, 1, DARK_SHADOW)
    canvas.fill(9, 46, 55, 1, SHADOW)
    canvas.fill(12, 0, 52, 26, WHITE)
    canvas.sunken(12, 29, 52, 13)
    canvas.text(15, 32, "Ready", BLACK)
    return canvas.pixels


def scroll_tile():
    canvas = Canvas(WHITE)
    for number, line in enumerate(["int x;", "x = 4;", "", "return"]):
        canvas.text(2, 3 + 9 * number, line, BLACK)
    canvas.fill(44, 0, 16, SIZE, TROUGH)
    canvas.raised(44, 18, 16, 24)
    for row in (27, 29, 31):
        canvas.fill(48, row, 8, 1, SHADOW)
        canvas.fill(48, row + 1, 8, 1, WHITE)
    canvas.fill(60, 0, 1, SIZE, FACE)
    canvas.fill(61, 0, 1, SIZE, SHADOW)
    canvas.fill(62, 0, 1, SIZE, DARK_SHADOW)
    canvas.fill(63, 0, 1, SIZE, DESKTOP)
    return canvas.pixels


def desktop_icon_tile():
    canvas = Canvas(DESKTOP)
    canvas.bitmap(16, 4, FOLDER, ICON_COLOURS, scale=2)
    canvas.fill(16, 41, 32, 11, SELECTION)
    canvas.text(18, 43, "Files", WHITE)
    return canvas.pixels


def toolbar_tile():
    canvas = Canvas(FACE)
    rows = ((4, (DOCUMENT, FOLDER, FLOPPY)), (28, (TRASH, DOCUMENT, FOLDER)))
    for y, icons in rows:
        for index, icon in enumerate(icons):
            canvas.bitmap(4 + 20 * index, y, icon, ICON_COLOURS)
    canvas.raised(22, 25, 20, 22)
    canvas.bitmap(24, 28, DOCUMENT, ICON_COLOURS)
    canvas.fill(0, 52, SIZE, 1, SHADOW)
    canvas.fill(0, 53, SIZE, 1, WHITE)
    return canvas.pixels


def horizontal_gradient_tile():
    canvas = Canvas(BLACK)
    for x in range(SIZE):
        canvas.fill(x, 0, 1, SIZE, rgb(*blend(TITLE_LEFT, TITLE_RIGHT, x / (SIZE - 1))))
    return canvas.pixels


def vertical_gradient_tile():
    canvas = Canvas(BLACK)
    top = (90, 140, 210)
    bottom = (200, 225, 250)
    for y in range(SIZE):
        canvas.fill(0, y, SIZE, 1, rgb(*blend(top, bottom, y / (SIZE - 1))))
    return canvas.pixels


def value_noise(rng, cells):
    grid = [[rng.random() for _ in range(cells + 1)] for _ in range(cells + 1)]

    def sample(x, y):
        u = x * cells / SIZE
        v = y * cells / SIZE
        column = min(int(u), cells - 1)
        row = min(int(v), cells - 1)
        fu = u - column
        fv = v - row
        fu = fu * fu * (3 - 2 * fu)
        fv = fv * fv * (3 - 2 * fv)
        top = grid[row][column] * (1 - fu) + grid[row][column + 1] * fu
        bottom = grid[row + 1][column] * (1 - fu) + grid[row + 1][column + 1] * fu
        return top * (1 - fv) + bottom * fv

    return sample


def photo_tile(rng, dark, light, accent):
    octaves = [(value_noise(rng, cells), weight)
               for cells, weight in ((2, 0.55), (4, 0.25), (8, 0.13), (16, 0.07))]
    tint = value_noise(rng, 3)
    canvas = Canvas(BLACK)
    for y in range(SIZE):
        for x in range(SIZE):
            level = sum(sample(x, y) * weight for sample, weight in octaves)
            level = min(max(1.4 * level - 0.2, 0.0), 1.0)
            base = blend(dark, light, level)
            colour = blend(base, accent, 0.6 * tint(x, y))

            # sensor noise on each channel
            colour = (round(channel + rng.gauss(0, 4)) for channel in colour)
            canvas.put(x, y, rgb(*(min(max(channel, 0), 255) for channel in colour)))
    return canvas.pixels


def dialog_tile():
    canvas = Canvas(FACE)
    canvas.text(4, 4, "Save", BLACK)
    canvas.text(4, 13, "changes?", BLACK)
    canvas.raised(4, 30, 26, 18)
    canvas.text(11, 35, "OK", BLACK)
    # dotted focus rectangle
    for x in range(7, 27, 2):
        canvas.put(x, 33, BLACK)
        canvas.put(x, 44, BLACK)
    for y in range(33, 45, 2):
        canvas.put(7, y, BLACK)
        canvas.put(26, y, BLACK)
    canvas.raised(34, 30, 26, 18)
    canvas.text(41, 35, "No", BLACK)
    canvas.frame(3, 29, 28, 20, BLACK, BLACK)
    return canvas.pixels


def taskbar_tile():
    canvas = Canvas(DESKTOP)
    canvas.fill(0, 36, SIZE, 28, FACE)
    canvas.fill(0, 37, SIZE, 1, WHITE)
    canvas.sunken(2, 41, 60, 20)
    canvas.bitmap(4, 43, TRASH, ICON_COLOURS)
    canvas.text(24, 48, "12:45", BLACK)
    return canvas.pixels


def build_tiles():
    rng = random.Random(SEED)
    return [
        ("solid",        solid(DESKTOP)),
        ("solid",        solid(DESKTOP)),
        ("solid",        solid(WHITE)),
        ("solid",        solid(WHITE)),
        ("solid",        solid(FACE)),
        ("nearly_solid", separator_tile()),
        ("nearly_solid", pointer_tile()),
        ("nearly_solid", panel_edge_tile()),
        ("text",         prose_tile(["The quick", "brown fox", "jumps over",
                                     "the lazy", "dog. 1234", "Hello,", "world!"])),
        ("text",         prose_tile(["Paxton", "encodes", "tiles of", "64x64",
                                     "pixels in", "Hextile", "or ZRLE."], smooth=True)),
        ("text",         terminal_tile()),
        ("text",         menu_tile()),
        ("title_bar",    title_left_tile()),
        ("title_bar",    title_right_tile()),
        ("border",       corner_tile()),
        ("border",       scroll_tile()),
        ("icons",        desktop_icon_tile()),
        ("icons",        toolbar_tile()),
        ("gradient_h",   horizontal_gradient_tile()),
        ("gradient_v",   vertical_gradient_tile()),
        ("photo",        photo_tile(rng, (34, 52, 20), (170, 190, 120), (120, 90, 60))),
        ("photo",        photo_tile(rng, (90, 50, 40), (245, 205, 175), (60, 90, 160))),
        ("text",         dialog_tile()),
        ("border",       taskbar_tile()),
    ]


# ---------------------------------------------------------------- expected output
def encode_workload(tiles, palette_entries):
    """Frames of the whole workload, Hextile first, then ZRLE at depth 4."""
    chip = rfbe.Chip(palette_entries)
    hextile = bytearray()
    for _, pixels in tiles:
        hextile += chip.encode(pixels, rfbe.HEXTILE)

    zrle = bytearray()
    stream = rfbe.DeflateStream(depth=DEPTH)
    rows = []
    for index, (kind, pixels) in enumerate(tiles):
        zrle += chip.encode(pixels, rfbe.ZRLE, DEPTH)
        data = rfbe.zrle_tile(pixels, palette_entries)
        rows.append({
            "index": index,
            "kind": kind,
            "colours": len(rfbe.palette_of(pixels)),
            "hextile": len(rfbe.hextile_tile(pixels, palette_entries)),
            "subencoding": rfbe.zrle_choice(pixels, palette_entries),
            "zrle": len(data),
            "zlib": len(stream.compress_tile(data)),
        })
    return bytes(hextile), bytes(zrle), rows


def summary_lines(rows, hextile, zrle, palette_entries):
    lines = [
        f"Generated by {GENERATOR}; do not edit.",
        f"Palette entries {palette_entries}, deflate depth {DEPTH}, sizes in payload bytes.",
        "",
        f"{'tile':>4}  {'kind':<13}{'colours':>7}  {'hextile':>7}  "
        f"{'zrle':>5}  {'zlib':>5}  subencoding",
    ]
    for row in rows:
        lines.append(f"{row['index']:>4}  {row['kind']:<13}{row['colours']:>7}  "
                     f"{row['hextile']:>7}  {row['zrle']:>5}  {row['zlib']:>5}  "
                     f"{row['subencoding']}")
    lines.append(f"{'sum':>4}  {'':<13}{'':>7}  "
                 f"{sum(row['hextile'] for row in rows):>7}  "
                 f"{sum(row['zrle'] for row in rows):>5}  "
                 f"{sum(row['zlib'] for row in rows):>5}")
    lines.append("")
    lines.append(f"Hextile frames {len(hextile)} bytes, ZRLE frames {len(zrle)} bytes.")
    return lines


def write_workload(directory, palette_entries=8):
    tiles = build_tiles()
    hextile, zrle, rows = encode_workload(tiles, palette_entries)
    note = f"Generated by {GENERATOR} (palette entries {palette_entries}); do not edit."
    os.makedirs(directory, exist_ok=True)

    pixels = [value for _, tile in tiles for value in tile]
    write_hex(os.path.join(directory, "pixels.hex"), pixels, 4, [
        note,
        f"{len(tiles)} tiles of {SIZE}x{SIZE} RGB565 pixels, raster order, row 0 first.",
    ])

    with open(os.path.join(directory, "tiles.txt"), "w") as handle:
        handle.write(f"# {note}\n# index kind\n")
        for index, (kind, _) in enumerate(tiles):
            handle.write(f"{index} {kind}\n")

    write_hex(os.path.join(directory, "expect_hextile.hex"), hextile, 2, [
        note,
        f"Hextile frames of tiles 0 to {len(tiles) - 1}, sequence numbers from 0, "
        f"{len(hextile)} bytes.",
    ])
    write_hex(os.path.join(directory, f"expect_zrle_d{DEPTH}.hex"), zrle, 2, [
        note,
        f"ZRLE frames at depth {DEPTH} of tiles 0 to {len(tiles) - 1}, sequence numbers "
        f"from {len(tiles)}, first frame begins a stream, {len(zrle)} bytes.",
    ])

    lines = summary_lines(rows, hextile, zrle, palette_entries)
    with open(os.path.join(directory, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the desktop workload and its expected frames.")
    parser.add_argument("--palette-entries", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "workload"))
    args = parser.parse_args(argv)
    if not 8 <= args.palette_entries <= 32:
        parser.error("--palette-entries is 8 to 32")
    for line in write_workload(args.out, args.palette_entries):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
