# ============================================================================
# zrle.py : ZRLE tile data before compression
# ============================================================================

from .tile import (TILE_SIZE, check_palette_entries, check_tile, palette_of,
                   pixel_bytes, runs_of)

# ---------------------------------------------------------------- constants
RAW               = 0
SOLID             = 1
PLAIN_RLE         = 128
PALETTE_RLE_BASE  = 128

PACKED_LIMIT      = 16
PALETTE_LIMIT     = 127

# Order of preference among equal sizes
CHOICES           = ("packed_palette", "palette_rle", "plain_rle", "raw")


def zrle_limit(palette_entries):
    return min(palette_entries, PALETTE_LIMIT)


def packed_bits(colour_count):
    if colour_count == 2:
        return 1
    if colour_count <= 4:
        return 2
    return 4


def run_length_bytes(length):
    out = bytearray(b"\xff" * ((length - 1) // 255))
    out.append((length - 1) % 255)
    return bytes(out)


# ---------------------------------------------------------------- sizes
def zrle_sizes(pixels, palette_entries=16):
    """Size in bytes of every subencoding allowed for the tile."""
    check_tile(pixels)
    check_palette_entries(palette_entries)
    palette = palette_of(pixels)
    count = len(palette)
    if count == 1:
        return {"solid": 3}

    runs = runs_of(pixels)
    length_bytes = sum((length - 1) // 255 + 1 for _, length in runs)
    single_runs = sum(1 for _, length in runs if length == 1)
    sizes = {}
    if count <= min(PACKED_LIMIT, zrle_limit(palette_entries)):
        sizes["packed_palette"] = 1 + 2 * count + 8 * TILE_SIZE * packed_bits(count)
    if count <= zrle_limit(palette_entries):
        # a run of one is the bare index, any longer run an index and a length
        sizes["palette_rle"] = 1 + 2 * count + len(runs) + length_bytes - single_runs
    sizes["plain_rle"] = 1 + 2 * len(runs) + length_bytes
    sizes["raw"] = 1 + 2 * len(pixels)
    return sizes


def zrle_choice(pixels, palette_entries=16):
    sizes = zrle_sizes(pixels, palette_entries)
    if "solid" in sizes:
        return "solid"
    return min((name for name in CHOICES if name in sizes),
               key=lambda name: (sizes[name], CHOICES.index(name)))


# ---------------------------------------------------------------- tile encoder
def zrle_tile(pixels, palette_entries=16):
    choice = zrle_choice(pixels, palette_entries)
    palette = palette_of(pixels)
    index = {colour: position for position, colour in enumerate(palette)}

    if choice == "solid":
        return bytes((SOLID,)) + pixel_bytes(pixels[0])

    if choice == "raw":
        out = bytearray((RAW,))
        for value in pixels:
            out += pixel_bytes(value)
        return bytes(out)

    if choice == "plain_rle":
        out = bytearray((PLAIN_RLE,))
        for colour, length in runs_of(pixels):
            out += pixel_bytes(colour) + run_length_bytes(length)
        return bytes(out)

    out = bytearray()
    if choice == "packed_palette":
        out.append(len(palette))
    else:
        out.append(PALETTE_RLE_BASE + len(palette))
    for colour in palette:
        out += pixel_bytes(colour)

    if choice == "packed_palette":
        bits = packed_bits(len(palette))
        for row in range(TILE_SIZE):
            value = 0
            filled = 0
            for column in range(TILE_SIZE):
                value = value << bits | index[pixels[row * TILE_SIZE + column]]
                filled += bits
                if filled == 8:
                    out.append(value)
                    value = 0
                    filled = 0
        return bytes(out)

    for colour, length in runs_of(pixels):
        if length == 1:
            out.append(index[colour])
        else:
            out.append(128 + index[colour])
            out += run_length_bytes(length)
    return bytes(out)
