#!/usr/bin/env python3
"""Self-test of the T.6 and chip models: python3 model/test_model.py"""

import hashlib
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chip
import gen_cases
import t6
from t6 import WIDTH


def roundtrip_mismatches(lines, data):
    """What differs between the lines of a band and the decoding of its bytes."""
    result = t6.decode_band(data)
    problems = []
    if result.error:
        problems.append(f"{result.error} error: {result.reason}")
    if len(result.lines) != len(lines):
        problems.append(f"{len(result.lines)} lines decoded, {len(lines)} coded")
    for index, (decoded, coded) in enumerate(zip(result.lines, lines)):
        if t6.pixels_from_changes(decoded) != t6.pixels_from_changes(coded):
            problems.append(f"line {index} differs")
    return problems


def naive_modes(reference, line):
    """Mode choice worked out on pixels, straight from the T.4 definitions."""
    above = t6.pixels_from_changes(reference)
    current = t6.pixels_from_changes(line)

    def colour(pixels, position):
        return 0 if position < 0 else pixels[position]

    def next_change(pixels, position, wanted=None):
        for index in range(max(position + 1, 0), WIDTH):
            if pixels[index] != colour(pixels, index - 1) and (wanted is None or pixels[index] == wanted):
                return index
        return WIDTH

    modes = []
    a0 = -1
    a0_colour = 0
    while a0 < WIDTH:
        a1 = next_change(current, a0)
        a2 = next_change(current, a1)
        b1 = next_change(above, a0, 1 - a0_colour)
        b2 = next_change(above, b1)
        if b2 < a1:
            modes.append("P")
            a0 = b2
        elif abs(a1 - b1) <= 3:
            modes.append(t6.vertical_name(a1 - b1))
            a0 = a1
            a0_colour ^= 1
        else:
            modes.append("H")
            a0 = a2
    return modes


def random_line(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return tuple(sorted(rng.sample(range(WIDTH), rng.randint(0, 60))))
    if kind == 1:
        return tuple(range(rng.randint(0, 2), WIDTH, rng.randint(1, 3)))
    if kind == 2:
        changes = []
        position = rng.randint(0, 3)
        while position < WIDTH:
            changes.append(position)
            position += rng.choice((1, 1, 2, 3, 5, rng.randint(1, WIDTH)))
        return tuple(changes)
    if kind == 3:
        return tuple(position for position in (rng.randint(0, 2), WIDTH - rng.randint(1, 3)) if position < WIDTH)
    return ()


def adversarial_lines():
    every = tuple(range(WIDTH))
    return [
        [()],
        [(0,)],
        [(WIDTH - 1,)],
        [every],
        [every, ()],
        [every, tuple(range(1, WIDTH))],
        [every, every],
        [(1000,), ()],
        [(), (0,)],
        [(0, 1), (WIDTH - 2,)],
        [(2045,), ()],
        [(10, 20), (30,), (2046,), (2047,)],
        [every, tuple(range(0, WIDTH, 2)), tuple(range(1, WIDTH, 2))],
        [],
    ]


class CodeTables(unittest.TestCase):
    def test_table_sizes(self):
        for colour in (0, 1):
            self.assertEqual(len(t6.TERMINATING[colour]), 64)
            self.assertEqual(len(t6.MAKEUP[colour]), 27)
        self.assertEqual(len(t6.EXTENDED_MAKEUP), 13)

    def test_prefix_free(self):
        for colour in (0, 1):
            t6._build_tree(t6._run_entries(colour))
        t6._build_tree(t6._mode_entries())
        with self.assertRaises(ValueError):
            t6._build_tree([("01", 1), ("011", 2)])

    def test_known_codes(self):
        self.assertEqual(t6.encode_band([()]), bytes([0x80, 0x08, 0x00, 0x80]))
        coder = t6.encode_line((), tuple([0]))
        self.assertEqual(coder.bits, "001" + "00110101" + "000000010011" + "0000110111")


class KnownBands(unittest.TestCase):
    # Each digest is of the bytes that libtiff's Group 4 encoder writes for the
    # same lines. The first band uses all 192 run codes of a 2,048-pixel line
    # and the second every mode code, so that a wrong table entry fails here
    # even though the encoder and decoder would still agree with each other.

    def test_every_run_code(self):
        data = t6.encode_band(gen_cases.run_length_lines(random.Random(7)))
        self.assertEqual(len(t6.decode_band(data).used_codes), 192)
        self.assertEqual(hashlib.sha256(data).hexdigest(),
                         "242a3c588b4fd4463ce465d9f00579eb1bc841c949acec43db3a44838c76b5f6")

    def test_every_mode_code(self):
        data = t6.encode_band(gen_cases.texture(random.Random(8), 6, 300))
        modes = {mode for stats in t6.decode_band(data).stats for mode, _ in stats.modes}
        self.assertEqual(modes, {"P", "H", "V0", "VR1", "VR2", "VR3", "VL1", "VL2", "VL3"})
        self.assertEqual(hashlib.sha256(data).hexdigest(),
                         "9112638f6f069f40d4993a6d1e092f13558aac3867558239e36a069a1a1171f3")


class Encoder(unittest.TestCase):
    def test_modes_match_pixel_definition(self):
        rng = random.Random(1)
        for _ in range(120):
            reference = random_line(rng)
            line = random_line(rng)
            coder = t6.encode_line(reference, line)
            self.assertEqual([name for name, _, _ in coder.codes], naive_modes(reference, line))

    def test_roundtrip_random(self):
        rng = random.Random(2)
        for _ in range(100):
            lines = [random_line(rng) for _ in range(rng.randint(1, 6))]
            self.assertEqual(roundtrip_mismatches(lines, t6.encode_band(lines)), [])

    def test_roundtrip_adversarial(self):
        for lines in adversarial_lines():
            self.assertEqual(roundtrip_mismatches(lines, t6.encode_band(lines)), [], lines[:1])

    def test_corrupted_stream_fails(self):
        rng = random.Random(3)
        lines = [random_line(rng) for _ in range(4)]
        data = bytearray(t6.encode_band(lines))
        data[len(data) // 2] ^= 0x10
        self.assertNotEqual(roundtrip_mismatches(lines, bytes(data)), [])

    def test_coder_refuses_illegal_modes(self):
        with self.assertRaises(t6.CodeError):
            t6.LineCoder(()).pass_mode()
        with self.assertRaises(t6.CodeError):
            t6.LineCoder((2,)).vertical(-3)
        coder = t6.LineCoder(())
        coder.horizontal(10, 5)
        with self.assertRaises(t6.CodeError):
            coder.horizontal(0, 5)


class BandErrors(unittest.TestCase):
    def setUp(self):
        rng = random.Random(4)
        self.lines = [tuple(sorted(rng.sample(range(WIDTH), 200))) for _ in range(3)]
        self.writer = t6.BandWriter()
        for line in self.lines:
            self.writer.add_line(line)

    def band(self, eofb=True, extra=b""):
        if eofb:
            self.writer.add_eofb()
        return self.writer.to_bytes() + extra

    def test_good_band(self):
        result = t6.decode_band(self.band())
        self.assertIsNone(result.error)
        self.assertTrue(result.band_last)

    def test_bad_code_wins_over_length(self):
        data = bytearray(self.band())
        start = self.writer.line_ends[0] // 8 + 2
        data[start:start + 3] = bytes(3)
        result = t6.decode_band(bytes(data), len(data) + 5)
        self.assertEqual((result.error, len(result.lines)), ("code", 1))

    def test_code_error_past_the_limit_is_a_length_error(self):
        data = bytearray(self.band())
        cut = self.writer.line_ends[1] // 8 + 8
        data[cut:cut + 3] = bytes(3)
        result = t6.decode_band(bytes(data), cut)
        self.assertEqual((result.error, len(result.lines)), ("length", 2))

    def test_length_too_large_keeps_band_last(self):
        data = self.band()
        result = t6.decode_band(data, len(data) + 1)
        self.assertEqual((result.error, len(result.lines), result.band_last), ("length", 3, True))

    def test_missing_eofb(self):
        result = t6.decode_band(self.band(eofb=False))
        self.assertEqual((result.error, len(result.lines), result.band_last), ("eofb", 3, False))

    def test_bits_after_eofb(self):
        result = t6.decode_band(self.band(extra=b"\x01"))
        self.assertEqual((result.error, len(result.lines), result.band_last), ("eofb", 3, True))

    def test_zero_bytes_after_eofb(self):
        self.assertIsNone(t6.decode_band(self.band(extra=bytes(3))).error)

    def test_eol_inside_a_line(self):
        coder = t6.encode_line((), (100, 200))
        bits = coder.codes[0][1] + t6.EOFB
        data = int(bits + "0" * (-len(bits) % 8), 2).to_bytes((len(bits) + 7) // 8, "big")
        self.assertEqual(t6.decode_band(data).error, "code")

    def test_zeros_at_the_data_end(self):
        # V0 over white, then line 1 from H(1,2), H(1,1) at a0 = 5
        start = "1" + t6.HORIZONTAL + "000111" + "11" + t6.HORIZONTAL + "000111" + "010"
        cases = [
            (start + "0" * 8, None, ("code", 1)),
            (start + "0" * 8, 5, ("code", 1)),
            (start + t6.VERTICAL[-1] + "0" * 5, None, ("eofb", 1)),
            (start[:12] + t6.EOL, None, ("code", 1)),
            ("1" + "0" * 7, None, ("eofb", 1)),
        ]
        for bits, length_header, expected in cases:
            data = int(bits, 2).to_bytes(len(bits) // 8, "big")
            result = t6.decode_band(data, length_header)
            self.assertEqual((result.error, len(result.lines)), expected, bits)

    def test_zeros_and_a_one_at_a_mode_code(self):
        # At the start of line 1 and at a0 = 3 inside it, followed by ones
        starts = ["1", "1" + t6.HORIZONTAL + "000111" + "11"]
        for zeros in range(6, 11):
            for start in starts:
                bits = start + "0" * zeros + "1"
                bits += "1" * (-len(bits) % 8 + 8)
                data = int(bits, 2).to_bytes(len(bits) // 8, "big")
                for length_header in (None, len(data) + 1):
                    result = t6.decode_band(data, length_header)
                    self.assertEqual((result.error, len(result.lines)), ("code", 1), bits)

    def test_vertical_left_of_a0(self):
        bits = t6.HORIZONTAL + t6.WHITE_TERMINATING[10] + t6.BLACK_TERMINATING[2] + t6.VERTICAL[-3] + t6.EOFB
        writer = t6.BandWriter()
        writer.add_line((14, 20))
        writer.add_bits(bits)
        self.assertEqual(t6.decode_band(writer.to_bytes()).reason, "vertical code outside a0 and the line end")

    def test_run_beyond_line_end(self):
        bits = t6.HORIZONTAL + t6.EXTENDED_MAKEUP[2048] + t6.WHITE_TERMINATING[1] + t6.BLACK_TERMINATING[0]
        data = int(bits + "0" * (-len(bits) % 8), 2).to_bytes((len(bits) + 7) // 8, "big")
        self.assertEqual(t6.decode_band(data).reason, "run beyond the line end")


class ChipModel(unittest.TestCase):
    def bands(self):
        rng = random.Random(5)
        bands = []
        for plane in range(chip.PLANES):
            for number in range(2):
                lines = [tuple(sorted(rng.sample(range(WIDTH), 300))) for _ in range(rng.randint(1, 4))]
                writer = t6.BandWriter()
                for line in lines:
                    writer.add_line(line)
                writer.add_eofb()
                bands.append(chip.make_band(plane, number, writer))
        return bands

    def test_schedule_keeps_link_rules(self):
        planes = {}
        for band in self.bands():
            planes.setdefault(band.plane, []).append(band)
        bursts = chip.schedule(planes)
        open_bands = {}
        for burst in bursts:
            self.assertLessEqual(len(burst.words), chip.BURST_LIMIT)
            self.assertEqual(chip.check_header(burst.header, open_bands, chip.LANES), 0)
            if burst.first:
                open_bands[burst.band.plane] = burst.band.number
            if burst.last:
                del open_bands[burst.band.plane]
        outcome = chip.run_chip(chip.link_words(bursts))
        self.assertEqual((outcome.link_error, outcome.band_error), (0, 0))

    def test_opened_band_joins_turns(self):
        # With three lanes one plane waits for a lane. Its next band must take
        # its turn with the others and not every burst until it catches up.
        rng = random.Random(7)
        planes = {}
        for plane in range(chip.PLANES):
            for number in range(3):
                writer = t6.BandWriter()
                for _ in range(8):
                    writer.add_line(tuple(sorted(rng.sample(range(WIDTH), 300))))
                writer.add_eofb()
                planes.setdefault(plane, []).append(chip.make_band(plane, number, writer))

        open_bands = set()
        previous = None
        streak = longest = 0
        for burst in chip.schedule(planes, lanes=3):
            plane = burst.band.plane
            open_bands.add(plane)
            if plane == previous and len(open_bands) > 1:
                streak += 1
            else:
                streak = 1
            longest = max(longest, streak)
            previous = plane
            if burst.last:
                open_bands.discard(plane)
        self.assertLessEqual(longest, 2)

    def test_first_line_shares_turns(self):
        # A band's first line is coded against white, at about 6 bits per
        # change, so it takes six bursts. With three lanes it must share the
        # link with the open bands and not take those bursts in one run.
        dense = [tuple(range(WIDTH)), tuple(range(1, WIDTH))]
        planes = {}
        for plane in range(chip.PLANES):
            for number in range(3):
                lines = [dense[(plane + index) % 2] for index in range(8)]
                if plane == 0:
                    lines = [dense[0]] * 8
                planes.setdefault(plane, []).append(gen_cases.good_band(plane, number, lines))

        open_bands = set()
        previous = None
        streak = longest = 0
        for burst in chip.schedule(planes, lanes=3):
            plane = burst.band.plane
            open_bands.add(plane)
            streak = streak + 1 if plane == previous and len(open_bands) > 1 else 1
            longest = max(longest, streak)
            previous = plane
            if burst.last:
                open_bands.discard(plane)
        self.assertLessEqual(longest, 2)

    def test_header_checks(self):
        good = 0xA << 28 | 1 << 26 | 1 << 25 | 1 << 24 | 5 << 16 | 8
        self.assertEqual(chip.check_header(good, {}, 4), 0)
        self.assertEqual(chip.check_header(good & ~0x7F | 65, {}, 4), 1 << 1)
        self.assertEqual(chip.check_header(good | 1 << 22, {}, 4), 1 << 0)
        self.assertEqual(chip.check_header(good, {1: 5}, 4), 1 << 2)
        self.assertEqual(chip.check_header(good & ~(3 << 24) | 1 << 14, {1: 4}, 4), 1 << 4 | 1 << 7)
        self.assertEqual(chip.check_header(good, {0: 0, 2: 0, 3: 0}, 3), 1 << 5)


if __name__ == "__main__":
    unittest.main()
