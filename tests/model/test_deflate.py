# ============================================================================
# test_deflate.py : LZ77 rules, bit stream and zlib decoding
# ============================================================================

import random
import unittest
import zlib

from model import rfbe
from model.rfbe.deflate import DISTANCE_BASE, DISTANCE_EXTRA, hash3
from tests.model.helpers import assert_same, mixed_tiles, workload_tiles


def matches(tokens):
    return [token for token in tokens if isinstance(token, tuple)]


def filler(rng, length, banned, before=b""):
    """Random bytes whose three-byte hashes, also across the joins, avoid banned."""
    out = bytearray(before)
    start = len(out)
    while len(out) < start + length:
        value = rng.randrange(256)
        if len(out) >= 2 and hash3(out[-2], out[-1], value) in banned:
            continue
        out.append(value)
    return bytes(out[start:])


def stream_decode(payloads):
    """Every tile through Python's zlib and through the model's own inflater."""
    zlib_tiles = rfbe.ZlibTiles()
    history = b""
    out = []
    for index, payload in enumerate(payloads):
        data = zlib_tiles.feed(payload, index == 0)
        _, own = rfbe.inflate_tile(payload, history, index == 0)
        if own != data:
            raise AssertionError(f"own inflater differs from zlib at tile {index}")
        history = (history + data)[-4096:]
        out.append(data)
    return out


class BitStream(unittest.TestCase):

    def test_hand_vector(self):
        # literal 'a', then length 4 at distance 1, end of block, sync flush
        stream = rfbe.DeflateStream()
        self.assertEqual(stream.compress_tile(b"aaaaa"),
                         bytes.fromhex("48 0d 4a 04 01 00 00 00 00 ff ff"))
        self.assertEqual(stream.tokens, [0x61, (4, 1)])
        self.assertEqual(stream.compress_tile(b"a"), bytes.fromhex("4a 04 00 00 00 ff ff"))

    def test_every_length_code(self):
        rng = random.Random(3)
        stream = rfbe.DeflateStream(depth=8)
        payloads = []
        tiles = []
        seen = set()
        for length in range(3, 259):
            block = bytes(rng.randrange(256) for _ in range(length))
            gap = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 200)))
            tiles.append(block + gap + block)
            payloads.append(stream.compress_tile(tiles[-1]))
            seen.add(stream.tokens[-1][0] if isinstance(stream.tokens[-1], tuple) else None)
        assert_same(self, stream_decode(payloads), tiles)
        self.assertTrue(set(range(3, 259)) <= seen)

    def test_every_distance_code(self):
        rng = random.Random(4)
        distances = []
        for base, extra in zip(DISTANCE_BASE[:24], DISTANCE_EXTRA[:24]):
            distances += [base, min(base + (1 << extra) - 1, 3834)]
        stream = rfbe.DeflateStream(depth=8)
        payloads = []
        tiles = []
        for distance in sorted(set(distances)):
            if distance < 12:
                tile = bytes(rng.randrange(256) for _ in range(distance)) * (24 // distance + 1)
            else:
                pattern = bytes(rng.randrange(256) for _ in range(12))
                banned = {hash3(*pattern[index:index + 3]) for index in range(10)}
                tile = pattern + filler(rng, distance - 12, banned, pattern) + pattern
            tiles.append(tile)
            payloads.append(stream.compress_tile(tile))
            with self.subTest(distance=distance):
                self.assertIn(distance, [token[1] for token in matches(stream.tokens)])
        assert_same(self, stream_decode(payloads), tiles)


class Distances(unittest.TestCase):

    def case(self, distance):
        rng = random.Random(distance)
        pattern = bytes(rng.randrange(256) for _ in range(24))
        banned = {hash3(*pattern[index:index + 3]) for index in range(len(pattern) - 2)}
        gap = filler(rng, distance - len(pattern), banned, pattern)
        tail = filler(rng, 50, banned, pattern)
        data = pattern + gap + pattern + tail
        stream = rfbe.DeflateStream(depth=8)
        payload = stream.compress_tile(data)
        return data, payload, stream.tokens

    def test_distances_3800_to_4096(self):
        for distance in (3800, 3833, 3834, 3835, 3900, 4000, 4095, 4096):
            with self.subTest(distance=distance):
                data, payload, tokens = self.case(distance)
                assert_same(self, stream_decode([payload]), [data])
                found = matches(tokens)
                self.assertTrue(all(token[1] <= 3834 for token in found))
                if distance <= 3834:
                    self.assertIn((24, distance), found)
                else:
                    self.assertFalse(any(token[1] == distance for token in found))

    def test_distance_limit_across_tiles(self):
        rng = random.Random(9)
        pattern = bytes(rng.randrange(256) for _ in range(30))
        banned = {hash3(*pattern[index:index + 3]) for index in range(len(pattern) - 2)}
        first = pattern + filler(rng, 3834 - 30 - 100, banned, pattern)
        second = filler(rng, 100, banned, first) + pattern + filler(rng, 20, banned, pattern)
        stream = rfbe.DeflateStream(depth=8)
        payloads = [stream.compress_tile(first), stream.compress_tile(second)]
        self.assertIn((30, 3834), matches(stream.tokens))
        assert_same(self, stream_decode(payloads), [first, second])


class ChainRules(unittest.TestCase):

    def test_depth_reaches_older_candidate(self):
        data = b"abcdefgh" + b"abcZ" + b"qrst" + b"abcdefgh"
        expected = {
            1: [(3, 8), (3, 8), (5, 16)],
            2: [(3, 8), (8, 16)],
            8: [(3, 8), (8, 16)],
        }
        for depth, tokens in expected.items():
            with self.subTest(depth=depth):
                stream = rfbe.DeflateStream(depth=depth)
                payload = stream.compress_tile(data)
                self.assertEqual(matches(stream.tokens), tokens)
                assert_same(self, stream_decode([payload]), [data])

    def test_equal_lengths_take_first_tried(self):
        stream = rfbe.DeflateStream()
        stream.compress_tile(b"abcd1" + b"abcd2" + b"abcd3")
        self.assertEqual(matches(stream.tokens), [(4, 5), (4, 5)])

    def test_inner_positions_inserted_up_to_length_4(self):
        stream = rfbe.DeflateStream()
        stream.compress_tile(b"abcdX" + b"abcdY" + b"bcdQ")
        self.assertEqual(matches(stream.tokens), [(4, 5), (3, 4)])

    def test_inner_positions_skipped_above_length_4(self):
        stream = rfbe.DeflateStream()
        stream.compress_tile(b"abcdeX" + b"abcdeY" + b"bcdQ")
        self.assertEqual(matches(stream.tokens), [(5, 6), (3, 11)])

    def test_length_limits(self):
        stream = rfbe.DeflateStream()
        stream.compress_tile(bytes(600))
        # only positions 0, 1 and 259 are inserted
        self.assertEqual(stream.tokens, [0, (258, 1), (258, 258), (83, 258)])

        rng = random.Random(4)
        tile = bytes(rng.randrange(256) for _ in range(100))
        stream = rfbe.DeflateStream()
        stream.compress_tile(tile)
        stream.compress_tile(tile)
        self.assertEqual(stream.tokens, [(100, 100)])

    def test_first_failing_candidate_ends_chain(self):
        first = bytes(range(10, 40)) + b"XY"
        second = b"Z" + bytes(range(100, 140)) + b"XYZ" + bytes(range(150, 160))
        outputs = []
        for head in (len(first) - 2, 0xFFFF):
            stream = rfbe.DeflateStream()
            stream.compress_tile(first)
            stream.head[hash3(*b"XYZ")] = head
            stream.link[0xFFFF % 4096] = len(first) - 2
            stream.compress_tile(second)
            outputs.append(matches(stream.tokens))
        self.assertEqual(outputs, [[(3, 43)], []])

    def test_positions_across_tile_end_not_inserted(self):
        first = bytes(range(10, 40)) + b"XY"
        second = b"Z" + bytes(range(100, 140)) + b"XYZ" + bytes(range(150, 160))
        stream = rfbe.DeflateStream()
        stream.compress_tile(first)
        stream.compress_tile(second)
        self.assertEqual(matches(stream.tokens), [])


class StreamStart(unittest.TestCase):

    def test_restart_begins_new_stream(self):
        tiles = [rfbe.zrle_tile(pixels) for _, pixels in workload_tiles()[8:12]]
        stream = rfbe.DeflateStream()
        first = [stream.compress_tile(tile) for tile in tiles[:2]]
        self.assertFalse(stream.new_stream_pending)
        stream.restart()
        self.assertTrue(stream.new_stream_pending)
        second = [stream.compress_tile(tile) for tile in tiles]
        self.assertEqual(second[0][:2], b"\x48\x0d")
        self.assertNotEqual(second[1][:2], b"\x48\x0d")
        assert_same(self, stream_decode(first), tiles[:2])
        assert_same(self, stream_decode(second), tiles)

    def test_wrap_head_at_current_position(self):
        # 1 2 3 has a hash that no other position of the 64 KB takes
        head = bytes((1, 2, 3))
        tiles = [head + bytes(8189)] + [bytes(8192)] * 7 + [head + bytes(100)]
        stream = rfbe.DeflateStream()
        payloads = [stream.compress_tile(tile) for tile in tiles[:8]]
        self.assertEqual(stream.position, 0)
        self.assertEqual(stream.head[hash3(1, 2, 3)], 0)
        payloads.append(stream.compress_tile(tiles[8]))
        self.assertEqual(stream.tokens[:3], [1, 2, 3])
        assert_same(self, stream_decode(payloads), tiles)

    def test_zero_heads_at_stream_start(self):
        tile = rfbe.zrle_tile(workload_tiles()[8][1])
        stream = rfbe.DeflateStream()
        stream.compress_tile(tile)
        stream.fill_tables(head=0, link=0)
        stream.restart()
        payload = stream.compress_tile(tile)
        self.assertEqual(stream.tokens[0], tile[0])
        assert_same(self, stream_decode([payload]), [tile])

    def test_start_values_do_not_change_ordinary_output(self):
        tiles = [rfbe.zrle_tile(pixels) for _, pixels in workload_tiles()]
        tiles += [rfbe.zrle_tile(pixels) for pixels in mixed_tiles(21, 10)] + tiles
        reference = rfbe.DeflateStream()
        expected = [reference.compress_tile(tile) for tile in tiles]
        self.assertGreater(sum(map(len, tiles)), 65536)
        for fill, seed in ((0xFFFF, None), ("random", 1), ("random", 2), ("random", 3)):
            with self.subTest(fill=fill, seed=seed):
                stream = rfbe.DeflateStream()
                stream.fill_tables(fill, fill, seed)
                self.assertEqual([stream.compress_tile(tile) for tile in tiles], expected)

    def test_stale_head_is_cleared_at_stream_start(self):
        # A head left at a passed but never inserted position (the last two
        # bytes of a tile) would be a valid candidate; the tables are cleared
        # at the stream's start, so the start values never reach the output.
        first = bytes(range(10, 40)) + b"XY"
        second = b"Z" + bytes(range(100, 140)) + b"XYZ" + bytes(range(150, 160))
        outputs = []
        for start in (0, len(first) - 2):
            stream = rfbe.DeflateStream()
            stream.head[hash3(*b"XYZ")] = start
            payloads = [stream.compress_tile(first), stream.compress_tile(second)]
            assert_same(self, stream_decode(payloads), [first, second])
            outputs.append(matches(stream.tokens))
        self.assertEqual(outputs, [[], []])

    def test_tables_cleared_at_every_stream_start(self):
        tile = rfbe.zrle_tile(workload_tiles()[8][1])
        stream = rfbe.DeflateStream()
        stream.fill_tables("random", "random", 7)
        stream.compress_tile(tile)
        self.assertNotIn(0xFFFF, stream.head[:0] + [stream.head[hash3(*tile[:3])]])
        stream.fill_tables("random", "random", 8)
        stream.restart()
        stream.compress_tile(tile[:2])
        self.assertEqual(set(stream.head), {0xFFFF})
        self.assertEqual(set(stream.link), {0xFFFF})


class LongStream(unittest.TestCase):

    def test_workload_and_mixed_tiles_at_every_depth(self):
        tiles = [rfbe.zrle_tile(pixels) for _, pixels in workload_tiles()]
        tiles += [rfbe.zrle_tile(pixels) for pixels in mixed_tiles(22, 12)]
        sizes = {}
        for depth in (1, 4, 8):
            with self.subTest(depth=depth):
                stream = rfbe.DeflateStream(depth=depth)
                payloads = [stream.compress_tile(tile) for tile in tiles]
                assert_same(self, stream_decode(payloads), tiles)
                for payload in payloads:
                    self.assertEqual(payload[-4:], b"\x00\x00\xff\xff")
                sizes[depth] = [len(payload) for payload in payloads]
        self.assertNotEqual(sizes[1], sizes[4])
        self.assertNotEqual(sizes[4], sizes[8])

    def test_python_zlib_default_window(self):
        tiles = [rfbe.zrle_tile(pixels) for _, pixels in workload_tiles()]
        stream = rfbe.DeflateStream()
        inflater = zlib.decompressobj()
        for tile in tiles:
            self.assertEqual(inflater.decompress(stream.compress_tile(tile)), tile)

    def test_zlib_refuses_cut_payload(self):
        stream = rfbe.DeflateStream()
        payload = stream.compress_tile(rfbe.zrle_tile(workload_tiles()[9][1]))
        with self.assertRaises(rfbe.DecodeError):
            rfbe.ZlibTiles().feed(payload[:-1], True)
        with self.assertRaises(rfbe.DecodeError):
            rfbe.inflate_tile(payload[:-4] + b"\x00\x00\xfe\xff", b"", True)


if __name__ == "__main__":
    unittest.main()
