# ============================================================================
# deflate.py : LZ77 and fixed-Huffman zlib stream of ZRLE tiles
# ============================================================================

import random

# ---------------------------------------------------------------- constants
ZLIB_HEADER     = b"\x48\x0d"
SYNC_FLUSH      = b"\x00\x00\xff\xff"

POSITION_MASK   = 0xFFFF
HISTORY_SIZE    = 4096
HEAD_ENTRIES    = 512
LINK_ENTRIES    = 4096
MAX_DISTANCE    = 3834
MIN_MATCH       = 3
MAX_MATCH       = 258
INSERT_LIMIT    = 4
START_ENTRY     = 0xFFFF
MIN_DEPTH       = 1
MAX_DEPTH       = 8

LENGTH_BASE     = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
                   35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA    = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                   3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DISTANCE_BASE   = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                   257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                   8193, 12289, 16385, 24577)
DISTANCE_EXTRA  = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                   7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13)


def hash3(b0, b1, b2):
    return (b0 ^ (b1 << 1) ^ (b2 << 2)) % HEAD_ENTRIES


def fixed_literal_code(symbol):
    """Fixed Huffman code of a literal/length symbol as (code, bit count)."""
    if symbol < 144:
        return 0x30 + symbol, 8
    if symbol < 256:
        return 0x190 + symbol - 144, 9
    if symbol < 280:
        return symbol - 256, 7
    return 0xC0 + symbol - 280, 8


def length_symbol(length):
    for code in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[code]:
            return code
    raise ValueError(f"match length {length}")


def distance_symbol(distance):
    for code in range(len(DISTANCE_BASE) - 1, -1, -1):
        if distance >= DISTANCE_BASE[code]:
            return code
    raise ValueError(f"match distance {distance}")


# ---------------------------------------------------------------- bit packing
class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.value = 0
        self.count = 0

    def bits(self, value, count):
        self.value |= value << self.count
        self.count += count
        while self.count >= 8:
            self.out.append(self.value & 0xFF)
            self.value >>= 8
            self.count -= 8

    def huffman(self, code, count):
        # Huffman codes go out most significant bit first
        reversed_code = 0
        for _ in range(count):
            reversed_code = reversed_code << 1 | (code & 1)
            code >>= 1
        self.bits(reversed_code, count)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)


# ---------------------------------------------------------------- stream
class DeflateStream:
    """One zlib stream of tiles, with the chip's hash tables and history."""

    def __init__(self, depth=4, head=None, link=None):
        self.depth = check_depth(depth)
        self.head = [0] * HEAD_ENTRIES
        self.link = [0] * LINK_ENTRIES
        self.fill_tables(head, link)
        self.window = bytearray()
        self.stream_bytes = 0
        self.new_stream_pending = True
        self.tokens = []

    def fill_tables(self, head=None, link=None, seed=None):
        """Set head and link from a value, a list, or 'random' with a seed."""
        rng = random.Random(seed)
        for table, fill in ((self.head, head), (self.link, link)):
            if fill is None:
                continue
            if fill == "random":
                table[:] = [rng.randrange(POSITION_MASK + 1) for _ in table]
            elif isinstance(fill, int):
                table[:] = [fill & POSITION_MASK] * len(table)
            else:
                if len(fill) != len(table):
                    raise ValueError(f"table needs {len(table)} entries")
                table[:] = [value & POSITION_MASK for value in fill]

    def restart(self):
        self.new_stream_pending = True

    @property
    def position(self):
        return self.stream_bytes & POSITION_MASK

    def _insert(self, position, data, offset):
        bucket = hash3(data[offset], data[offset + 1], data[offset + 2])
        previous = self.head[bucket]
        self.link[position % LINK_ENTRIES] = previous
        self.head[bucket] = position
        return previous

    # ------------------------------------------------------------ LZ77
    def _parse(self, data, depth):
        """Tokens of one tile: a literal byte or a (length, distance) pair."""
        history = bytes(self.window)
        buffer = history + bytes(data)
        base = len(history)
        tokens = []
        offset = 0
        while offset < len(data):
            remaining = len(data) - offset
            if remaining < MIN_MATCH:
                tokens.append(data[offset])
                offset += 1
                continue

            since_start = self.stream_bytes + offset
            position = since_start & POSITION_MASK
            # p goes in before the walk, which is safe because a candidate
            # in p's own link slot is 4,096 or more bytes back and fails
            candidate = self._insert(position, data, offset)

            limit = min(MAX_MATCH, remaining)
            here = base + offset
            best_length = 0
            best_distance = 0
            for _ in range(depth):
                distance = (position - candidate) & POSITION_MASK
                if distance < 1 or distance > MAX_DISTANCE or distance > since_start:
                    break
                length = match_length(buffer, here - distance, here, limit)
                if length > best_length:
                    best_length = length
                    best_distance = distance
                candidate = self.link[candidate % LINK_ENTRIES]

            if best_length < MIN_MATCH:
                tokens.append(data[offset])
                offset += 1
                continue

            tokens.append((best_length, best_distance))
            if best_length <= INSERT_LIMIT:
                for inner in range(offset + 1, offset + best_length):
                    if len(data) - inner >= MIN_MATCH:
                        self._insert((self.stream_bytes + inner) & POSITION_MASK,
                                     data, inner)
            offset += best_length
        return tokens

    # ------------------------------------------------------------ tile
    def compress_tile(self, data, depth=None):
        depth = self.depth if depth is None else check_depth(depth)
        if not data:
            raise ValueError("a tile has at least one byte")

        out = bytearray()
        if self.new_stream_pending:
            out += ZLIB_HEADER
            self.window = bytearray()
            self.stream_bytes = 0
            self.new_stream_pending = False
            # Every stream starts from cleared tables, so its bytes never
            # depend on power-up contents or on an earlier stream
            self.head[:] = [START_ENTRY] * HEAD_ENTRIES
            self.link[:] = [START_ENTRY] * LINK_ENTRIES

        self.tokens = self._parse(data, depth)

        writer = BitWriter()
        writer.bits(0, 1)
        writer.bits(1, 2)
        for token in self.tokens:
            if isinstance(token, int):
                writer.huffman(*fixed_literal_code(token))
                continue
            length, distance = token
            code = length_symbol(length)
            writer.huffman(*fixed_literal_code(257 + code))
            writer.bits(length - LENGTH_BASE[code], LENGTH_EXTRA[code])
            code = distance_symbol(distance)
            writer.huffman(code, 5)
            writer.bits(distance - DISTANCE_BASE[code], DISTANCE_EXTRA[code])
        writer.huffman(*fixed_literal_code(256))

        # sync flush: empty stored block
        writer.bits(0, 3)
        writer.align()
        out += writer.out + SYNC_FLUSH

        self.window = (self.window + data)[-HISTORY_SIZE:]
        self.stream_bytes += len(data)
        return bytes(out)


def check_depth(depth):
    if not MIN_DEPTH <= depth <= MAX_DEPTH:
        raise ValueError(f"depth is {MIN_DEPTH} to {MAX_DEPTH} candidates, got {depth}")
    return depth


def match_length(buffer, earlier, here, limit):
    if buffer[earlier:earlier + limit] == buffer[here:here + limit]:
        return limit
    length = 0
    while length < limit and buffer[earlier + length] == buffer[here + length]:
        length += 1
    return length
