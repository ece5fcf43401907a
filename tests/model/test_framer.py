# ============================================================================
# test_framer.py : frame layout and frame parser
# ============================================================================

import unittest

from model import rfbe


class FrameBytes(unittest.TestCase):

    def test_one_byte_payload(self):
        self.assertEqual(rfbe.frame(0x1234, 5, False, b"\xaa"),
                         bytes.fromhex("12 34 05 00 01 aa 00"))

    def test_full_last_chunk(self):
        payload = bytes(range(64))
        expected = (bytes.fromhex("00 07 10 01 20") + payload[:32]
                    + b"\x20" + payload[32:] + b"\x00")
        self.assertEqual(rfbe.frame(7, 16, True, payload), expected)

    def test_short_last_chunk(self):
        payload = bytes(range(65))
        expected = (bytes.fromhex("ff ff 10 00 20") + payload[:32] + b"\x20"
                    + payload[32:64] + b"\x01" + payload[64:] + b"\x00")
        self.assertEqual(rfbe.frame(0xFFFF, 16, False, payload), expected)

    def test_refuses_bad_arguments(self):
        with self.assertRaises(ValueError):
            rfbe.frame(0, 6, False, b"x")
        with self.assertRaises(ValueError):
            rfbe.frame(0, 5, True, b"x")
        with self.assertRaises(ValueError):
            rfbe.frame(0x10000, 5, False, b"x")


class Parser(unittest.TestCase):

    def test_round_trip(self):
        frames = [(0, 5, False, bytes(range(100))), (1, 16, True, b"\x48\x0d" + bytes(31)),
                  (2, 16, False, b"\x01" * 32), (3, 5, False, b"\x02")]
        stream = b"".join(rfbe.frame(*item) for item in frames)
        self.assertEqual([tuple(item) for item in rfbe.parse_frames(stream)], frames)

    def test_refuses_broken_streams(self):
        good = rfbe.frame(1, 5, False, bytes(40))
        broken = {
            "short chunk first": bytes.fromhex("00 01 05 00 01 00 01 00 00"),
            "chunk over 32": bytes.fromhex("00 01 05 00 21") + bytes(33) + b"\x00",
            "no end byte": good[:-1],
            "cut header": good + b"\x00\x02",
            "flags bit 1": bytes.fromhex("00 01 10 02 01 00 00"),
            "new stream on Hextile": bytes.fromhex("00 01 05 01 01 00 00"),
            "unknown encoding": bytes.fromhex("00 01 07 00 01 00 00"),
        }
        for name, data in broken.items():
            with self.subTest(name):
                with self.assertRaises(ValueError):
                    rfbe.parse_frames(data)


if __name__ == "__main__":
    unittest.main()
