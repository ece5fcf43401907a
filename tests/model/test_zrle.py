# ============================================================================
# test_zrle.py : ZRLE subencoding choice and tile bytes
# ============================================================================

import random
import unittest

from model import rfbe
from tests.model.helpers import (A, X, assert_same, le, mixed_tiles, solid_tile,
                                 workload_tiles)


def runs_tile(runs):
    tile = []
    for colour, length in runs:
        tile.extend([colour] * length)
    assert len(tile) == 4096, len(tile)
    return tile


def cycle_tile(colours):
    return [0x3000 + index % colours for index in range(4096)]


class Subencodings(unittest.TestCase):

    def test_solid(self):
        self.assertEqual(rfbe.zrle_tile(solid_tile(A)), bytes.fromhex("01 34 12"))

    def test_two_colours_packed(self):
        tile = [A if (x + y) % 2 == 0 else X for y in range(64) for x in range(64)]
        data = rfbe.zrle_tile(tile)
        self.assertEqual(data[:5], bytes.fromhex("02 34 12 cd ab"))
        self.assertEqual(data[5:13], b"\x55" * 8)
        self.assertEqual(data[13:21], b"\xaa" * 8)
        self.assertEqual(len(data), 1 + 4 + 512)

    def test_three_and_four_colours_packed(self):
        data = rfbe.zrle_tile(cycle_tile(4))
        self.assertEqual(data[0], 4)
        self.assertEqual(data[1:9], b"".join(le(0x3000 + index) for index in range(4)))
        self.assertEqual(data[9:], b"\x1b" * 1024)

        data = rfbe.zrle_tile(cycle_tile(3))
        self.assertEqual(data[0], 3)
        # indices 0 1 2 0, 1 2 0 1, 2 0 1 2, ...
        self.assertEqual(data[7:10], bytes((0b00011000, 0b01100001, 0b10000110)))
        self.assertEqual(len(data), 1 + 6 + 1024)

    def test_sixteen_colours_packed(self):
        data = rfbe.zrle_tile(cycle_tile(16))
        self.assertEqual(data[0], 16)
        self.assertEqual(data[33:41], bytes.fromhex("01 23 45 67 89 ab cd ef"))
        self.assertEqual(len(data), 1 + 32 + 2048)

    def test_seventeen_colours_raw_at_16_entries(self):
        tile = cycle_tile(17)
        self.assertEqual(rfbe.zrle_sizes(tile, 16), {"plain_rle": 12289, "raw": 8193})
        data = rfbe.zrle_tile(tile, 16)
        self.assertEqual(data, b"\x00" + b"".join(le(value) for value in tile))

    def test_seventeen_colours_palette_rle_at_32_entries(self):
        data = rfbe.zrle_tile(cycle_tile(17), 32)
        self.assertEqual(data[0], 128 + 17)
        self.assertEqual(data[35:52], bytes(range(17)))
        self.assertEqual(len(data), 1 + 34 + 4096)

    def test_nine_colours_have_no_palette_at_8_entries(self):
        tile = runs_tile([(0x3000 + index % 9, 64) for index in range(64)])
        self.assertEqual(set(rfbe.zrle_sizes(tile, 8)), {"plain_rle", "raw"})
        self.assertEqual(rfbe.zrle_choice(tile, 8), "plain_rle")
        self.assertEqual(rfbe.zrle_choice(tile, 16), "palette_rle")

    def test_noise_goes_raw(self):
        rng = random.Random(5)
        tile = [rng.randrange(0x10000) for _ in range(4096)]
        self.assertEqual(rfbe.zrle_tile(tile), b"\x00" + b"".join(le(value) for value in tile))


class RunLengths(unittest.TestCase):

    def test_run_of_4095(self):
        tile = runs_tile([(A, 4095), (X, 1)])
        expected = bytes.fromhex("80 34 12") + b"\xff" * 16 + bytes.fromhex("0e cd ab 00")
        self.assertEqual(rfbe.zrle_tile(tile), expected)

    def test_runs_across_255(self):
        tile = runs_tile([(A, 255), (X, 256), (A, 257), (X, 511), (A, 2817)])
        expected = bytes.fromhex(
            "82 34 12 cd ab"
            " 80 fe"
            " 81 ff 00"
            " 80 ff 01"
            " 81 ff ff 00"
            " 80" + " ff" * 11 + " 0b")
        self.assertEqual(rfbe.zrle_sizes(tile)["plain_rle"], 31)
        self.assertEqual(rfbe.zrle_tile(tile), expected)

    def test_runs_carry_over_rows(self):
        tile = runs_tile([(A, 2048), (X, 2048)])
        expected = (bytes.fromhex("80 34 12") + b"\xff" * 8 + b"\x07"
                    + bytes.fromhex("cd ab") + b"\xff" * 8 + b"\x07")
        self.assertEqual(rfbe.zrle_sizes(tile)["palette_rle"], 25)
        self.assertEqual(rfbe.zrle_tile(tile), expected)


class Ties(unittest.TestCase):

    def test_packed_before_palette_rle(self):
        tile = runs_tile([(A if index % 2 == 0 else X, 16) for index in range(256)])
        sizes = rfbe.zrle_sizes(tile)
        self.assertEqual(sizes["packed_palette"], 517)
        self.assertEqual(sizes["palette_rle"], 517)
        self.assertEqual(rfbe.zrle_tile(tile)[0], 2)

    def test_palette_rle_before_plain_rle(self):
        runs = [(0x3000 + index % 17, 120) for index in range(33)] + [(0x3000 + 33 % 17, 136)]
        tile = runs_tile(runs)
        sizes = rfbe.zrle_sizes(tile, 32)
        self.assertNotIn("packed_palette", sizes)
        self.assertEqual(sizes["palette_rle"], 103)
        self.assertEqual(sizes["plain_rle"], 103)
        self.assertEqual(rfbe.zrle_tile(tile, 32)[0], 128 + 17)

    def test_plain_rle_before_raw(self):
        lengths = [2] * 768 + [1] * 1960 + [300, 300]
        tile = runs_tile([(0x3000 + index % 17, length) for index, length in enumerate(lengths)])
        sizes = rfbe.zrle_sizes(tile, 16)
        self.assertEqual(sizes, {"plain_rle": 8193, "raw": 8193})
        data = rfbe.zrle_tile(tile, 16)
        self.assertEqual(data[:4], bytes.fromhex("80 00 30 01"))
        self.assertEqual(len(data), 8193)


class RoundTrip(unittest.TestCase):

    def test_workload_decodes(self):
        for palette_entries in (8, 16, 32):
            for index, (_, pixels) in enumerate(workload_tiles()):
                with self.subTest(tile=index, palette_entries=palette_entries):
                    data = rfbe.zrle_tile(pixels, palette_entries)
                    assert_same(self, rfbe.zrle_decode(data), pixels)
                    sizes = rfbe.zrle_sizes(pixels, palette_entries)
                    self.assertEqual(len(data), min(sizes.values()))

    def test_mixed_tiles_decode(self):
        for palette_entries in (16, 32):
            for index, pixels in enumerate(mixed_tiles(12, 40)):
                with self.subTest(tile=index, palette_entries=palette_entries):
                    data = rfbe.zrle_tile(pixels, palette_entries)
                    assert_same(self, rfbe.zrle_decode(data), pixels)
                    self.assertEqual(len(data), min(rfbe.zrle_sizes(pixels, palette_entries).values()))

    def test_decoder_refuses_short_run_data(self):
        with self.assertRaises(rfbe.DecodeError):
            rfbe.zrle_decode(bytes.fromhex("80 34 12 fe"))


if __name__ == "__main__":
    unittest.main()
