# ============================================================================
# test_hextile.py : Hextile encoder and decoder
# ============================================================================

import unittest

from model import rfbe
from tests.model.helpers import (A, X, Y, assert_same, le, mixed_tiles,
                                 put_subtile, solid_tile, subtile_with,
                                 workload_tiles)


def hexbytes(text):
    return bytes.fromhex(text)


class HandVectors(unittest.TestCase):

    def test_solid_tile(self):
        expected = hexbytes("02 34 12") + bytes(15)
        self.assertEqual(rfbe.hextile_tile(solid_tile(A)), expected)

    def test_run_counts_covered_pixels(self):
        # rows 0 and 1: .XX. and XXX. on background A
        tile = solid_tile(A)
        put_subtile(tile, 0, subtile_with(A, {(1, 0): X, (2, 0): X,
                                              (0, 1): X, (1, 1): X, (2, 1): X}))
        expected = hexbytes("0e 34 12 cd ab 02 10 11 01 20") + bytes(15)
        self.assertEqual(rfbe.hextile_tile(tile), expected)

    def test_height_stops_at_first_other_row(self):
        tile = solid_tile(A)
        put_subtile(tile, 0, subtile_with(A, {(5, 3): X, (5, 4): X, (5, 6): X}))
        expected = hexbytes("0e 34 12 cd ab 02 53 01 56 00") + bytes(15)
        self.assertEqual(rfbe.hextile_tile(tile), expected)

    def test_rectangle_spans_rows_and_columns(self):
        block = subtile_with(A, {(x, y): X for x in range(3, 9) for y in range(2, 12)})
        block[2 * 16 + 9] = X
        tile = solid_tile(A)
        put_subtile(tile, 0, block)
        # (3,2) runs to x = 9 in row 2, which row 3 breaks, then (3,3) 6x9
        expected = hexbytes("0e 34 12 cd ab 02 32 60 33 58") + bytes(15)
        self.assertEqual(rfbe.hextile_tile(tile), expected)

    def test_last_colours_across_subtiles(self):
        noisy = [0x0100 + index % 17 for index in range(256)]
        subtiles = {
            0: [A] * 256,
            1: [A] * 256,
            2: subtile_with(A, {(0, 0): X}),
            3: subtile_with(A, {(15, 15): X}),
            4: [X] * 256,
            5: subtile_with(X, {(3, 4): A}),
            6: subtile_with(X, {(0, 0): A, (1, 0): Y}),
            7: subtile_with(X, {(0, 0): A}),
            8: noisy,
            9: [X] * 256,
            10: subtile_with(X, {(0, 0): A}),
        }
        tile = solid_tile(X)
        for index, block in subtiles.items():
            put_subtile(tile, index, block)

        raw = b"\x01" + b"".join(le(value) for value in noisy)
        expected = (
            hexbytes("02 34 12")                           # 0 solid A
            + hexbytes("00")                               # 1 solid A again
            + hexbytes("0c cd ab 01 00 00")                # 2 background kept
            + hexbytes("08 01 ff 00")                      # 3 both kept
            + hexbytes("02 cd ab")                         # 4 solid X
            + hexbytes("0c 34 12 01 34 00")                # 5 foreground A
            + hexbytes("18 02 34 12 00 00 0f 0f 10 00")    # 6 coloured
            + hexbytes("0c 34 12 01 00 00")                # 7 foreground sent again
            + raw                                          # 8 17 colours
            + hexbytes("02 cd ab")                         # 9 background after raw
            + hexbytes("0c 34 12 01 00 00")                # 10 foreground after raw
            + bytes(5)                                     # 11 to 15 solid X
        )
        self.assertEqual(rfbe.hextile_tile(tile), expected)

    def test_background_tie_takes_first_colour(self):
        block = [X if (x + y) % 2 == 0 else A for y in range(16) for x in range(16)]
        tile = solid_tile(X)
        put_subtile(tile, 0, block)
        data = rfbe.hextile_tile(tile)
        self.assertEqual(data[:6], hexbytes("0e cd ab 34 12 80"))
        self.assertEqual(len(data), 1 + 2 + 2 + 1 + 256 + 15)
        self.assertEqual(data[6:8], hexbytes("10 00"))


class SubrectangleLimit(unittest.TestCase):

    def checker(self):
        # isolated pixels of two colours between background pixels
        return [A if (x + y) % 2 == 0 else (X if x % 4 < 2 else Y)
                for y in range(16) for x in range(16)]

    def test_coloured_list_of_128_goes_raw(self):
        block = self.checker()
        tile = solid_tile(A)
        put_subtile(tile, 0, block)
        data = rfbe.hextile_tile(tile)
        self.assertEqual(data[0], 0x01)
        self.assertEqual(data[1:513], b"".join(le(value) for value in block))
        self.assertEqual(data[513:516], hexbytes("02 34 12"))
        self.assertEqual(len(data), 513 + 3 + 14)

    def test_coloured_list_of_127_is_sent(self):
        block = self.checker()
        block[1] = A
        tile = solid_tile(A)
        put_subtile(tile, 0, block)
        data = rfbe.hextile_tile(tile)
        self.assertEqual(data[:4], hexbytes("1a 34 12 7f"))
        self.assertEqual(data[4:8], le(block[3]) + hexbytes("30 00"))
        self.assertEqual(len(data), 512 + 15)

    def test_two_colour_list_of_128_is_never_raw(self):
        block = [A if (x + y) % 2 == 0 else X for y in range(16) for x in range(16)]
        tile = solid_tile(A)
        put_subtile(tile, 0, block)
        data = rfbe.hextile_tile(tile)
        self.assertEqual(data[:6], hexbytes("0e 34 12 cd ab 80"))
        self.assertEqual(len(data), 262 + 15)


class PaletteLimit(unittest.TestCase):

    def block_of(self, colours):
        # column stripes, and for 17 colours a lower half of the 17th
        if colours <= 16:
            return [0x2000 + x % colours for y in range(16) for x in range(16)]
        return [0x2000 + (x if y < 8 else 16) for y in range(16) for x in range(16)]

    def first_subtile_flags(self, colours, palette_entries):
        tile = solid_tile(0x2000)
        put_subtile(tile, 0, self.block_of(colours))
        return rfbe.hextile_tile(tile, palette_entries)[0]

    def test_limit_follows_palette_entries(self):
        self.assertEqual(self.first_subtile_flags(16, 16), 0x1a)
        self.assertEqual(self.first_subtile_flags(17, 16), 0x01)
        self.assertEqual(self.first_subtile_flags(8, 8), 0x1a)
        self.assertEqual(self.first_subtile_flags(9, 8), 0x01)
        self.assertEqual(self.first_subtile_flags(16, 32), 0x1a)
        self.assertEqual(self.first_subtile_flags(17, 32), 0x01)


class RoundTrip(unittest.TestCase):

    def test_workload_decodes(self):
        for palette_entries in (8, 16, 32):
            for index, (_, pixels) in enumerate(workload_tiles()):
                with self.subTest(tile=index, palette_entries=palette_entries):
                    data = rfbe.hextile_tile(pixels, palette_entries)
                    assert_same(self, rfbe.hextile_decode(data), pixels)

    def test_mixed_tiles_decode(self):
        for index, pixels in enumerate(mixed_tiles(11, 40)):
            with self.subTest(tile=index):
                data = rfbe.hextile_tile(pixels)
                assert_same(self, rfbe.hextile_decode(data), pixels)
                self.assertLessEqual(len(data), 16 * 513)


class DecoderRefusesBadData(unittest.TestCase):

    def test_undefined_background(self):
        with self.assertRaises(rfbe.DecodeError):
            rfbe.hextile_decode(bytes(16))

    def test_foreground_undefined_after_coloured(self):
        data = hexbytes("1a 34 12 01 cd ab 00 00") + hexbytes("08 01 00 00") + bytes(14)
        with self.assertRaises(rfbe.DecodeError):
            rfbe.hextile_decode(data)

    def test_trailing_bytes(self):
        with self.assertRaises(rfbe.DecodeError):
            rfbe.hextile_decode(rfbe.hextile_tile(solid_tile(A)) + b"\x00")


if __name__ == "__main__":
    unittest.main()
