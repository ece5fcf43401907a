# ============================================================================
# decode.py : Hextile, ZRLE and deflate decoders for the tests
# ============================================================================

import zlib

from . import hextile as hx
from .deflate import (DISTANCE_BASE, DISTANCE_EXTRA, LENGTH_BASE,
                      LENGTH_EXTRA, SYNC_FLUSH)
from .framer import HEXTILE, parse_frames
from .tile import TILE_PIXELS, TILE_SIZE


class DecodeError(ValueError):
    pass


class _Reader:
    def __init__(self, data):
        self.data = data
        self.offset = 0

    def byte(self):
        if self.offset >= len(self.data):
            raise DecodeError(f"data ends at byte {self.offset}")
        value = self.data[self.offset]
        self.offset += 1
        return value

    def pixel(self):
        low = self.byte()
        return low | self.byte() << 8

    def finish(self):
        if self.offset != len(self.data):
            raise DecodeError(f"{len(self.data) - self.offset} bytes left over")


# ---------------------------------------------------------------- Hextile
def hextile_decode(data):
    """Pixels of one 64x64 Hextile rectangle, refusing any undefined colour."""
    reader = _Reader(data)
    pixels = [None] * TILE_PIXELS
    background = None
    foreground = None
    size = hx.SUBTILE_SIZE
    for top in range(0, TILE_SIZE, size):
        for left in range(0, TILE_SIZE, size):
            flags = reader.byte()
            if flags & ~0x1F:
                raise DecodeError(f"subencoding {flags:#04x}")

            def fill(x, y, width, height, colour):
                if x + width > size or y + height > size:
                    raise DecodeError("subrectangle leaves the subtile")
                for row in range(top + y, top + y + height):
                    for column in range(left + x, left + x + width):
                        pixels[row * TILE_SIZE + column] = colour

            if flags & hx.RAW:
                if flags != hx.RAW:
                    raise DecodeError(f"raw subtile with flags {flags:#04x}")
                for row in range(top, top + size):
                    for column in range(left, left + size):
                        pixels[row * TILE_SIZE + column] = reader.pixel()
                background = None
                foreground = None
                continue

            if flags & hx.BACKGROUND_SPECIFIED:
                background = reader.pixel()
            if background is None:
                raise DecodeError("background used while undefined")
            if flags & hx.FOREGROUND_SPECIFIED:
                if flags & hx.SUBRECTS_COLOURED:
                    raise DecodeError("foreground given with coloured subrectangles")
                foreground = reader.pixel()
            fill(0, 0, size, size, background)

            if flags & hx.ANY_SUBRECTS:
                coloured = bool(flags & hx.SUBRECTS_COLOURED)
                if not coloured and foreground is None:
                    raise DecodeError("foreground used while undefined")
                for _ in range(reader.byte()):
                    colour = reader.pixel() if coloured else foreground
                    position = reader.byte()
                    extent = reader.byte()
                    fill(position >> 4, position & 15,
                         (extent >> 4) + 1, (extent & 15) + 1, colour)
                if coloured:
                    foreground = None
            elif flags & (hx.SUBRECTS_COLOURED | hx.FOREGROUND_SPECIFIED):
                raise DecodeError(f"subencoding {flags:#04x} without subrectangles")
    reader.finish()
    return pixels


# ---------------------------------------------------------------- ZRLE
def _run_length(reader):
    length = 1
    while True:
        value = reader.byte()
        length += value
        if value != 255:
            return length


def zrle_decode(data):
    """Pixels of one 64x64 ZRLE tile, from its bytes after inflation."""
    reader = _Reader(data)
    subencoding = reader.byte()
    pixels = []

    def add_run(colour, length):
        if len(pixels) + length > TILE_PIXELS:
            raise DecodeError("run leaves the tile")
        pixels.extend([colour] * length)

    if subencoding == 0:
        pixels = [reader.pixel() for _ in range(TILE_PIXELS)]
    elif subencoding == 1:
        pixels = [reader.pixel()] * TILE_PIXELS
    elif 2 <= subencoding <= 16:
        palette = [reader.pixel() for _ in range(subencoding)]
        bits = 1 if subencoding == 2 else 2 if subencoding <= 4 else 4
        for _ in range(TILE_SIZE):
            row = []
            while len(row) < TILE_SIZE:
                value = reader.byte()
                for shift in range(8 - bits, -1, -bits):
                    if len(row) < TILE_SIZE:
                        index = value >> shift & ((1 << bits) - 1)
                        if index >= len(palette):
                            raise DecodeError(f"palette index {index}")
                        row.append(palette[index])
            pixels.extend(row)
    elif subencoding == 128:
        while len(pixels) < TILE_PIXELS:
            colour = reader.pixel()
            add_run(colour, _run_length(reader))
    elif 130 <= subencoding:
        palette = [reader.pixel() for _ in range(subencoding - 128)]
        while len(pixels) < TILE_PIXELS:
            value = reader.byte()
            index = value & 0x7F
            if index >= len(palette):
                raise DecodeError(f"palette index {index}")
            add_run(palette[index], _run_length(reader) if value & 0x80 else 1)
    else:
        raise DecodeError(f"subencoding {subencoding}")
    reader.finish()
    return pixels


class ZlibTiles:
    """Python's zlib fed one tile's payload at a time, as an RFB client does."""

    def __init__(self):
        self.inflater = None

    def feed(self, payload, new_stream):
        if new_stream:
            # a 4 KB window makes zlib refuse any distance beyond it
            self.inflater = zlib.decompressobj(wbits=12)
        elif self.inflater is None:
            raise DecodeError("ZRLE payload before the start of a stream")
        if not payload.endswith(SYNC_FLUSH):
            raise DecodeError("ZRLE payload does not end in a sync flush")
        try:
            data = self.inflater.decompress(payload)
        except zlib.error as error:
            raise DecodeError(f"zlib: {error}") from error
        if self.inflater.unconsumed_tail or self.inflater.unused_data or self.inflater.eof:
            raise DecodeError("zlib stream did not stop at the sync flush")
        return data


# ---------------------------------------------------------------- deflate tokens
class _BitReader:
    def __init__(self, data):
        self.data = data
        self.offset = 0
        self.bit = 0

    def bits(self, count):
        value = 0
        for index in range(count):
            if self.offset >= len(self.data):
                raise DecodeError("deflate data ends inside a block")
            value |= (self.data[self.offset] >> self.bit & 1) << index
            self.bit += 1
            if self.bit == 8:
                self.bit = 0
                self.offset += 1
        return value

    def huffman_bit(self):
        return self.bits(1)

    def align(self):
        if self.bit:
            self.bit = 0
            self.offset += 1


def _fixed_literal(reader):
    code = 0
    for count in range(1, 10):
        code = code << 1 | reader.huffman_bit()
        if count == 7 and code <= 0x17:
            return code + 256
        if count == 8 and 0x30 <= code <= 0xBF:
            return code - 0x30
        if count == 8 and 0xC0 <= code <= 0xC7:
            return code - 0xC0 + 280
        if count == 9 and 0x190 <= code <= 0x1FF:
            return code - 0x190 + 144
    raise DecodeError("invalid fixed Huffman code")


def inflate_tile(payload, history=b"", new_stream=False, window=4096):
    """Tokens and bytes of one tile's payload, by an inflater of our own.

    Only fixed-Huffman and stored blocks are accepted, BFINAL must stay 0,
    and every distance must lie within the window and the history given.
    """
    if new_stream:
        if payload[:2] != b"\x48\x0d":
            raise DecodeError("missing zlib header 48 0D")
        payload = payload[2:]
    reader = _BitReader(payload)
    output = bytearray(history)
    start = len(output)
    tokens = []
    while True:
        if reader.bits(1):
            raise DecodeError("final block in a stream that never ends")
        block_type = reader.bits(2)
        if block_type == 0:
            reader.align()
            header = payload[reader.offset:reader.offset + 4]
            if len(header) < 4:
                raise DecodeError("stored block header cut short")
            length = header[0] | header[1] << 8
            if length ^ (header[2] | header[3] << 8) != 0xFFFF:
                raise DecodeError("stored block length check")
            reader.offset += 4
            if length == 0:
                break
            output += payload[reader.offset:reader.offset + length]
            tokens.extend(payload[reader.offset:reader.offset + length])
            reader.offset += length
            continue
        if block_type != 1:
            raise DecodeError(f"block type {block_type}")
        while True:
            symbol = _fixed_literal(reader)
            if symbol < 256:
                output.append(symbol)
                tokens.append(symbol)
                continue
            if symbol == 256:
                break
            code = symbol - 257
            if code >= len(LENGTH_BASE):
                raise DecodeError(f"length symbol {symbol}")
            length = LENGTH_BASE[code] + reader.bits(LENGTH_EXTRA[code])
            code = 0
            for _ in range(5):
                code = code << 1 | reader.huffman_bit()
            if code >= len(DISTANCE_BASE):
                raise DecodeError(f"distance code {code}")
            distance = DISTANCE_BASE[code] + reader.bits(DISTANCE_EXTRA[code])
            if distance > window or distance > len(output):
                raise DecodeError(f"distance {distance} beyond the window")
            for _ in range(length):
                output.append(output[-distance])
            tokens.append((length, distance))
    if reader.offset != len(payload):
        raise DecodeError(f"{len(payload) - reader.offset} bytes after the sync flush")
    return tokens, bytes(output[start:])


# ---------------------------------------------------------------- frames
def decode_frames(data):
    """(frame, pixels) for every frame of a byte stream."""
    zlib_tiles = ZlibTiles()
    decoded = []
    for item in parse_frames(data):
        if item.encoding == HEXTILE:
            pixels = hextile_decode(item.payload)
        else:
            pixels = zrle_decode(zlib_tiles.feed(item.payload, item.new_stream))
        decoded.append((item, pixels))
    return decoded
