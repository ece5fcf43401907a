# ============================================================================
# hextile.py : Hextile encoding of one 64x64 tile
# ============================================================================

from .tile import (TILE_SIZE, background_of, check_palette_entries,
                   check_tile, palette_of, pixel_bytes)

# ---------------------------------------------------------------- constants
RAW                   = 0x01
BACKGROUND_SPECIFIED  = 0x02
FOREGROUND_SPECIFIED  = 0x04
ANY_SUBRECTS          = 0x08
SUBRECTS_COLOURED     = 0x10

SUBTILE_SIZE          = 16
SUBTILE_PIXELS        = SUBTILE_SIZE * SUBTILE_SIZE
MAX_SUBRECTS          = 128


def hextile_limit(palette_entries):
    return min(palette_entries, 16)


def subtile_pixels(pixels, column, row):
    left = column * SUBTILE_SIZE
    top = row * SUBTILE_SIZE
    return [pixels[(top + y) * TILE_SIZE + left + x]
            for y in range(SUBTILE_SIZE) for x in range(SUBTILE_SIZE)]


# ---------------------------------------------------------------- greedy merge
def subrectangles(block, background, limit=None):
    """Return (x, y, width, height, colour) in the order of the greedy merge."""
    covered = [False] * SUBTILE_PIXELS
    rectangles = []
    for start in range(SUBTILE_PIXELS):
        colour = block[start]
        if colour == background or covered[start]:
            continue
        x = start % SUBTILE_SIZE
        y = start // SUBTILE_SIZE

        width = 1
        while x + width < SUBTILE_SIZE and block[start + width] == colour:
            width += 1

        height = 1
        while y + height < SUBTILE_SIZE:
            row_start = (y + height) * SUBTILE_SIZE + x
            if any(block[row_start + i] != colour for i in range(width)):
                break
            height += 1

        for row in range(y, y + height):
            for column in range(x, x + width):
                covered[row * SUBTILE_SIZE + column] = True
        rectangles.append((x, y, width, height, colour))
        if limit is not None and len(rectangles) >= limit:
            break
    return rectangles


def rectangle_bytes(x, y, width, height):
    return bytes((x << 4 | y, (width - 1) << 4 | (height - 1)))


# ---------------------------------------------------------------- tile encoder
def hextile_tile(pixels, palette_entries=16):
    check_tile(pixels)
    check_palette_entries(palette_entries)
    limit = hextile_limit(palette_entries)

    out = bytearray()
    last_background = None
    last_foreground = None
    for row in range(TILE_SIZE // SUBTILE_SIZE):
        for column in range(TILE_SIZE // SUBTILE_SIZE):
            block = subtile_pixels(pixels, column, row)
            colours = palette_of(block)
            body = None

            if len(colours) <= limit:
                background = background_of(block, colours)
                flags = 0
                header = bytearray()
                if background != last_background:
                    flags |= BACKGROUND_SPECIFIED
                    header += pixel_bytes(background)

                if len(colours) == 1:
                    body = bytes((flags,)) + header
                    last_background = background

                elif len(colours) == 2:
                    foreground = colours[1] if colours[0] == background else colours[0]
                    flags |= ANY_SUBRECTS
                    if foreground != last_foreground:
                        flags |= FOREGROUND_SPECIFIED
                        header += pixel_bytes(foreground)
                    rectangles = subrectangles(block, background)
                    body = bytearray((flags,)) + header + bytes((len(rectangles),))
                    for x, y, width, height, _ in rectangles:
                        body += rectangle_bytes(x, y, width, height)
                    last_background = background
                    last_foreground = foreground

                else:
                    rectangles = subrectangles(block, background, MAX_SUBRECTS)
                    if len(rectangles) < MAX_SUBRECTS:
                        flags |= ANY_SUBRECTS | SUBRECTS_COLOURED
                        body = bytearray((flags,)) + header + bytes((len(rectangles),))
                        for x, y, width, height, colour in rectangles:
                            body += pixel_bytes(colour) + rectangle_bytes(x, y, width, height)
                        last_background = background
                        last_foreground = None

            if body is None:
                body = bytearray((RAW,))
                for value in block:
                    body += pixel_bytes(value)
                last_background = None
                last_foreground = None
            out += body
    return bytes(out)
