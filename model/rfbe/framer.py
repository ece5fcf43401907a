# ============================================================================
# framer.py : stream-out frames of encoded tiles
# ============================================================================

from collections import namedtuple

# ---------------------------------------------------------------- constants
HEXTILE         = 5
ZRLE            = 16
ENCODINGS       = (HEXTILE, ZRLE)
CHUNK_BYTES     = 32
FLAG_NEW_STREAM = 0x01
END_BYTE        = 0x00

Frame = namedtuple("Frame", "sequence encoding new_stream payload")


def frame(seq, encoding, new_stream, payload):
    if encoding not in ENCODINGS:
        raise ValueError(f"encoding is 5 or 16, got {encoding}")
    if new_stream and encoding != ZRLE:
        raise ValueError("only a ZRLE payload begins a zlib stream")
    if not 0 <= seq <= 0xFFFF:
        raise ValueError(f"sequence number {seq} is not 16 bits")

    out = bytearray((seq >> 8, seq & 0xFF, encoding,
                     FLAG_NEW_STREAM if new_stream else 0))
    for start in range(0, len(payload), CHUNK_BYTES):
        chunk = payload[start:start + CHUNK_BYTES]
        out.append(len(chunk))
        out += chunk
    out.append(END_BYTE)
    return bytes(out)


def parse_frames(data):
    """Split a byte stream into frames, checking every rule of the layout."""
    frames = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"frame header cut short at byte {offset}")
        seq = data[offset] << 8 | data[offset + 1]
        encoding = data[offset + 2]
        flags = data[offset + 3]
        if encoding not in ENCODINGS:
            raise ValueError(f"encoding {encoding} at byte {offset + 2}")
        if flags & ~FLAG_NEW_STREAM:
            raise ValueError(f"flags {flags:#04x} at byte {offset + 3}")
        if flags and encoding != ZRLE:
            raise ValueError(f"new-stream flag on a Hextile frame at byte {offset}")
        offset += 4

        payload = bytearray()
        last_length = CHUNK_BYTES
        while True:
            if offset >= len(data):
                raise ValueError("frame without its end byte")
            length = data[offset]
            offset += 1
            if length == END_BYTE:
                break
            if length > CHUNK_BYTES:
                raise ValueError(f"chunk length {length} at byte {offset - 1}")
            if last_length != CHUNK_BYTES:
                raise ValueError(f"short chunk before the last at byte {offset - 1}")
            if offset + length > len(data):
                raise ValueError("chunk cut short")
            payload += data[offset:offset + length]
            offset += length
            last_length = length
        frames.append(Frame(seq, encoding, bool(flags), bytes(payload)))
    return frames
