# ============================================================================
# chip.py : byte stream of the chip for a sequence of tiles
# ============================================================================

from .deflate import DeflateStream, check_depth
from .framer import HEXTILE, ZRLE, frame
from .hextile import hextile_tile
from .zrle import zrle_tile


class Chip:
    """Frames of successive tiles, with the sequence number and zlib stream."""

    def __init__(self, palette_entries=16, head=None, link=None):
        self.palette_entries = palette_entries
        self.deflate = DeflateStream(head=head, link=link)
        self.sequence = 0

    def _payload(self, pixels, encoding, depth):
        if encoding == HEXTILE:
            return hextile_tile(pixels, self.palette_entries), False
        if encoding == ZRLE:
            new_stream = self.deflate.new_stream_pending
            data = zrle_tile(pixels, self.palette_entries)
            return self.deflate.compress_tile(data, check_depth(depth)), new_stream
        raise ValueError(f"encoding is 5 or 16, got {encoding}")

    def encode(self, pixels, encoding, depth=4):
        payload, new_stream = self._payload(pixels, encoding, depth)
        out = frame(self.sequence, encoding, new_stream, payload)
        self.sequence = (self.sequence + 1) & 0xFFFF
        return out

    def skip_tile(self, pixels, encoding, depth=4):
        """A tile encoded in full whose frame is lost on the stream port."""
        self._payload(pixels, encoding, depth)
        self.sequence = (self.sequence + 1) & 0xFFFF

    # ------------------------------------------------------------ commands and resets
    def restart(self):
        self.deflate.restart()

    def stream_out_reset(self):
        self.deflate.restart()

    def encoder_reset(self):
        self.sequence = 0
        self.deflate.restart()

    def bist(self):
        # March C- ends on a pass that writes 0 to every word
        self.encoder_reset()
        self.deflate.fill_tables(head=0, link=0)
