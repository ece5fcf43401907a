# ============================================================================
# test_chip.py : sequence numbers, streams and resets of the chip model
# ============================================================================

import unittest

from model import rfbe
from tests.model.helpers import assert_same, mixed_tiles, workload_tiles


class Sequence(unittest.TestCase):

    def test_numbers_and_flags(self):
        tiles = [pixels for _, pixels in workload_tiles()[6:12]]
        chip = rfbe.Chip()
        encodings = [rfbe.HEXTILE, rfbe.ZRLE, rfbe.ZRLE, rfbe.HEXTILE, rfbe.ZRLE, rfbe.ZRLE]
        stream = b"".join(chip.encode(pixels, encoding) for pixels, encoding in zip(tiles, encodings))
        decoded = rfbe.decode_frames(stream)
        self.assertEqual([item.sequence for item, _ in decoded], list(range(6)))
        self.assertEqual([item.encoding for item, _ in decoded], encodings)
        self.assertEqual([item.new_stream for item, _ in decoded],
                         [False, True, False, False, False, False])
        assert_same(self, [pixels for _, pixels in decoded], tiles)

    def test_wrap(self):
        chip = rfbe.Chip()
        chip.sequence = 0xFFFF
        tile = workload_tiles()[0][1]
        first = chip.encode(tile, rfbe.HEXTILE)
        second = chip.encode(tile, rfbe.HEXTILE)
        self.assertEqual(first[:2] + second[:2], bytes.fromhex("ff ff 00 00"))

    def test_frame_holds_payload(self):
        tile = workload_tiles()[8][1]
        chip = rfbe.Chip(palette_entries=8)
        self.assertEqual(chip.encode(tile, rfbe.HEXTILE),
                         rfbe.frame(0, 5, False, rfbe.hextile_tile(tile, 8)))
        stream = rfbe.DeflateStream(depth=2)
        self.assertEqual(chip.encode(tile, rfbe.ZRLE, depth=2),
                         rfbe.frame(1, 16, True, stream.compress_tile(rfbe.zrle_tile(tile, 8))))


class Resets(unittest.TestCase):

    def tiles(self):
        return [pixels for _, pixels in workload_tiles()[8:14]]

    def test_restart(self):
        tiles = self.tiles()
        chip = rfbe.Chip()
        frames = [chip.encode(tiles[0], rfbe.ZRLE), chip.encode(tiles[1], rfbe.ZRLE)]
        chip.restart()
        frames += [chip.encode(tiles[2], rfbe.HEXTILE), chip.encode(tiles[3], rfbe.ZRLE)]
        decoded = rfbe.decode_frames(b"".join(frames))
        self.assertEqual([item.new_stream for item, _ in decoded], [True, False, False, True])
        self.assertEqual([item.sequence for item, _ in decoded], [0, 1, 2, 3])
        self.assertEqual(decoded[3][0].payload[:2], b"\x48\x0d")

    def test_encoder_reset(self):
        tiles = self.tiles()
        chip = rfbe.Chip()
        chip.encode(tiles[0], rfbe.ZRLE)
        chip.encode(tiles[1], rfbe.ZRLE)
        chip.encoder_reset()
        frame = chip.encode(tiles[2], rfbe.ZRLE)
        self.assertEqual(frame[:4], bytes.fromhex("00 00 10 01"))
        self.assertEqual(frame[5:7], b"\x48\x0d")
        assert_same(self, rfbe.decode_frames(frame)[0][1], tiles[2])

    def test_skipped_tile_advances_stream(self):
        tiles = self.tiles()
        encodings = [rfbe.ZRLE, rfbe.ZRLE, rfbe.HEXTILE, rfbe.ZRLE]
        sent = rfbe.Chip()
        frames = [sent.encode(pixels, encoding) for pixels, encoding in zip(tiles, encodings)]

        dropped = rfbe.Chip()
        dropped.encode(tiles[0], rfbe.ZRLE)
        dropped.skip_tile(tiles[1], rfbe.ZRLE)
        dropped.skip_tile(tiles[2], rfbe.HEXTILE)
        self.assertEqual(dropped.encode(tiles[3], rfbe.ZRLE), frames[3])

    def test_stream_out_reset(self):
        tiles = self.tiles()
        chip = rfbe.Chip()
        chip.encode(tiles[0], rfbe.ZRLE)
        chip.skip_tile(tiles[1], rfbe.ZRLE)
        chip.stream_out_reset()
        frames = [chip.encode(tiles[2], rfbe.ZRLE), chip.encode(tiles[3], rfbe.ZRLE)]
        decoded = rfbe.decode_frames(b"".join(frames))
        self.assertEqual([item.sequence for item, _ in decoded], [2, 3])
        self.assertEqual([item.new_stream for item, _ in decoded], [True, False])
        assert_same(self, [pixels for _, pixels in decoded], tiles[2:4])

    def test_bist_clears_tables(self):
        chip = rfbe.Chip(head=0xFFFF, link=0xFFFF)
        chip.encode(self.tiles()[0], rfbe.ZRLE)
        chip.bist()
        self.assertEqual(chip.sequence, 0)
        self.assertEqual(set(chip.deflate.head) | set(chip.deflate.link), {0})
        self.assertTrue(chip.deflate.new_stream_pending)


class MixedStream(unittest.TestCase):

    def test_alternating_encodings_decode(self):
        tiles = mixed_tiles(31, 24)
        chip = rfbe.Chip()
        stream = bytearray()
        for index, pixels in enumerate(tiles):
            stream += chip.encode(pixels, rfbe.ZRLE if index % 3 else rfbe.HEXTILE, 1 + index % 8)
        decoded = rfbe.decode_frames(bytes(stream))
        assert_same(self, [pixels for _, pixels in decoded], tiles)


if __name__ == "__main__":
    unittest.main()
