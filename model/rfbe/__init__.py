# ============================================================================
# __init__.py : reference model of the Paxton-RFBE byte stream
# ============================================================================

from .chip import Chip
from .decode import (DecodeError, ZlibTiles, decode_frames, hextile_decode,
                     inflate_tile, zrle_decode)
from .deflate import DeflateStream, hash3
from .framer import HEXTILE, ZRLE, Frame, frame, parse_frames
from .hextile import hextile_tile, subrectangles
from .tile import TILE_PIXELS, TILE_SIZE, background_of, palette_of
from .zrle import zrle_choice, zrle_sizes, zrle_tile

__all__ = [
    "Chip", "DecodeError", "DeflateStream", "Frame", "HEXTILE", "TILE_PIXELS",
    "TILE_SIZE", "ZRLE", "ZlibTiles", "background_of", "decode_frames", "frame",
    "hash3", "hextile_decode", "hextile_tile", "inflate_tile", "palette_of",
    "parse_frames", "subrectangles", "zrle_choice", "zrle_decode", "zrle_sizes",
    "zrle_tile",
]
