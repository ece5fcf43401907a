# ============================================================================
# tile.py : tile geometry, palettes and pixel bytes
# ============================================================================

TILE_SIZE = 64
TILE_PIXELS = TILE_SIZE * TILE_SIZE


def check_tile(pixels):
    if len(pixels) != TILE_PIXELS:
        raise ValueError(f"a tile has {TILE_PIXELS} pixels, got {len(pixels)}")
    for value in pixels:
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"pixel {value!r} is not RGB565")


def check_palette_entries(palette_entries):
    if palette_entries < 2:
        raise ValueError(f"palette_entries must be at least 2, got {palette_entries}")


def palette_of(pixels):
    seen = {}
    for value in pixels:
        if value not in seen:
            seen[value] = len(seen)
    return list(seen)


def background_of(pixels, palette):
    counts = dict.fromkeys(palette, 0)
    for value in pixels:
        counts[value] += 1

    # max() keeps the first of equal counts, which is the lowest index
    return max(palette, key=lambda colour: counts[colour])


def pixel_bytes(value):
    return bytes((value & 0xFF, value >> 8))


def runs_of(pixels):
    runs = []
    current = pixels[0]
    length = 0
    for value in pixels:
        if value == current:
            length += 1
        else:
            runs.append((current, length))
            current = value
            length = 1
    runs.append((current, length))
    return runs
