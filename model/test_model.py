#!/usr/bin/env python3
"""Unit tests of the reference model."""

import math
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import idc_model as model
import gen_cases


def reflect(i, n):
    while i < 0 or i >= n:
        if i < 0:
            i = -i
        if i >= n:
            i = 2 * (n - 1) - i
    return i


def direct_lift(x):
    """The lifting equations term by term, with exact division and explicit mirroring."""
    n = len(x)

    def sample(i):
        return x[reflect(i, n)]

    def high(j):
        total = 9 * (sample(2 * j) + sample(2 * j + 2)) - (sample(2 * j - 2) + sample(2 * j + 4)) + 8
        return sample(2 * j + 1) - math.floor(Fraction(total, 16))

    def low(j):
        return sample(2 * j) - math.floor(Fraction(-(high(j - 1) + high(j)) + 2, 4))

    return [low(j) for j in range(n // 2)], [high(j) for j in range(n // 2)]


def decode_strip(bits, depth):
    """Inverse of the coder, used to show that every emitted bit is accounted for."""
    magnitudes = [0] * model.STRIP_COEFFICIENTS
    signs = [0] * model.STRIP_COEFFICIENTS
    group_known = [[False] * model.GROUPS for _ in range(model.BLOCKS)]
    family_known = [[False] * model.FAMILIES for _ in range(model.BLOCKS)]
    stream = iter(bits)

    def group(block, g, plane):
        if not group_known[block][g]:
            if not next(stream):
                return
            group_known[block][g] = True
        base = block * model.BLOCK_SIZE + 4 * g
        for i in range(base, base + 4):
            if next(stream):
                first = magnitudes[i] == 0
                magnitudes[i] |= 1 << plane
                if first:
                    signs[i] = next(stream)

    for plane in range(depth - 1, -1, -1):
        for block in range(model.BLOCKS):
            group(block, 0, plane)
            for f in range(model.FAMILIES):
                if not family_known[block][f]:
                    family_known[block][f] = bool(next(stream))
                if family_known[block][f]:
                    group(block, 1 + f, plane)
            for k in range(12):
                if family_known[block][k // 4]:
                    group(block, 4 + k, plane)

    leftover = sum(1 for _ in stream)
    return magnitudes, signs, leftover


def first_mismatch(got, expected):
    """Index of the first difference, or None. Big lists make unittest's own diff crawl."""
    for i, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return i
    if len(got) != len(expected):
        return min(len(got), len(expected))
    return None


def strip_sources():
    return {
        "natural": gen_cases.natural_rows(8, 21),
        "noise": gen_cases.noise_rows(8, 22),
        "sparse": gen_cases.sparse_rows(8, 23),
        "zeros": gen_cases.flat_rows(8, 0),
    }


def random_block(rng):
    magnitudes = []
    for _ in range(model.GROUPS):
        length = rng.choice([0, 0, 0, 1, 2, 3, 5, 8, 11, 14, 15])
        for _ in range(4):
            magnitudes.append(rng.getrandbits(length) if rng.getrandbits(1) else 0)
    signs = [rng.getrandbits(1) if m else 0 for m in magnitudes]
    return magnitudes, signs


class Lifting(unittest.TestCase):

    def test_mirror_examples(self):
        x = list(range(100, 108))
        self.assertEqual(x[model.mirror(-2, 8)], x[2])
        self.assertEqual(x[model.mirror(8, 8)], x[6])
        self.assertEqual(x[model.mirror(10, 8)], x[4])

    def test_against_direct_formulas(self):
        rng = random.Random(7)
        for n in (2, 4, 8, 512):
            for bound in (4095, 1 << 20):
                for _ in range(20 if n < 512 else 3):
                    if bound == 4095:
                        x = [rng.randint(0, 4095) for _ in range(n)]
                    else:
                        x = [rng.randint(-bound, bound) for _ in range(n)]
                    low, high = model.lift(x)
                    direct_low, direct_high = direct_lift(x)
                    self.assertIsNone(first_mismatch(low, direct_low), "low, n=%d" % n)
                    self.assertIsNone(first_mismatch(high, direct_high), "high, n=%d" % n)

    def test_first_high_repeats(self):
        rng = random.Random(8)
        for n in (2, 4, 8):
            x = [rng.randint(0, 4095) for _ in range(n)]
            low, high = model.lift(x)
            expected = x[0] - ((-(2 * high[0]) + 2) >> 2)
            self.assertEqual(low[0], expected)

    def test_odd_length_refused(self):
        with self.assertRaises(ValueError):
            model.lift([1, 2, 3])


class Transform(unittest.TestCase):

    def test_flat_strip(self):
        levels = model.dwt_strip(gen_cases.flat_rows(8, 1234))
        self.assertEqual(levels[2]["LL"], [[1234] * 64])
        for level in levels:
            for name in model.FAMILY_BANDS:
                self.assertTrue(all(v == 0 for row in level[name] for v in row), name)

    def test_subband_orientation(self):
        vertical = [[4000 * (c % 2) for c in range(model.WIDTH)] for _ in range(8)]
        level1 = model.dwt_strip(vertical)[0]
        self.assertTrue(any(v for row in level1["HL"] for v in row))
        self.assertFalse(any(v for row in level1["LH"] for v in row))
        self.assertFalse(any(v for row in level1["HH"] for v in row))

        horizontal = [[4000 * (r % 2)] * model.WIDTH for r in range(8)]
        level1 = model.dwt_strip(horizontal)[0]
        self.assertTrue(any(v for row in level1["LH"] for v in row))
        self.assertFalse(any(v for row in level1["HL"] for v in row))
        self.assertFalse(any(v for row in level1["HH"] for v in row))

    def test_sizes(self):
        levels = model.dwt_strip(gen_cases.noise_rows(8, 9))
        for index, (rows, width) in enumerate([(4, 256), (2, 128), (1, 64)]):
            for name in ("LL", "HL", "LH", "HH"):
                self.assertEqual(len(levels[index][name]), rows)
                self.assertEqual(len(levels[index][name][0]), width)
        self.assertEqual(len(model.strip_coefficients(gen_cases.noise_rows(8, 9))), 4096)

    def test_pixel_range_checked(self):
        rows = gen_cases.flat_rows(8, 0)
        rows[3][7] = 4096
        with self.assertRaises(ValueError):
            model.dwt_strip(rows)


class Layout(unittest.TestCase):

    def tagged_levels(self):
        levels = []
        for level, (rows, width) in enumerate([(4, 256), (2, 128), (1, 64)], start=1):
            bands = {}
            for name in ("LL", "HL", "LH", "HH"):
                bands[name] = [[(level, name, r, c) for c in range(width)] for r in range(rows)]
            levels.append(bands)
        return levels

    def test_block_positions(self):
        block = model.block_coefficients(self.tagged_levels(), 5)
        expected = {
            0: (3, "LL", 0, 5),
            1: (3, "HL", 0, 5),
            2: (3, "LH", 0, 5),
            3: (3, "HH", 0, 5),
            4: (2, "HL", 0, 10),
            7: (2, "HL", 1, 11),
            8: (2, "LH", 0, 10),
            15: (2, "HH", 1, 11),
            16: (1, "HL", 0, 20),
            19: (1, "HL", 1, 21),
            20: (1, "HL", 0, 22),
            24: (1, "HL", 2, 20),
            31: (1, "HL", 3, 23),
            32: (1, "LH", 0, 20),
            48: (1, "HH", 0, 20),
            63: (1, "HH", 3, 23),
        }
        for position, tag in expected.items():
            self.assertEqual(block[position], tag, "position %d" % position)
        self.assertEqual(len(set(block)), 64)

    def test_sign_magnitude_and_saturation(self):
        values = [0, -1, 5, 32767, -32767, 32768, -100000]
        assembly = model.assemble(values)
        self.assertEqual(assembly.signs, [0, 1, 0, 0, 1, 0, 1])
        self.assertEqual(assembly.magnitudes, [0, 1, 5, 32767, 32767, 32767, 32767])
        self.assertEqual(assembly.saturated, 2)
        self.assertEqual(assembly.depth, 15)
        self.assertEqual(model.assemble([0, 3, -4]).depth, 3)
        self.assertEqual(model.assemble([0, 3, -4]).saturated, 0)
        lanes = [model.store_lane(s, m) for s, m in zip(assembly.signs, assembly.magnitudes)]
        self.assertEqual(lanes, [0x0000, 0x8001, 0x0005, 0x7FFF, 0xFFFF, 0x7FFF, 0xFFFF])

    def test_store_image(self):
        image = model.strip_store_image(gen_cases.flat_rows(8, 0xABC))
        self.assertEqual(len(image), 512)
        for address, lanes in enumerate(image):
            expected = [0xABC] + [0] * 7 if address % 8 == 0 else [0] * 8
            self.assertEqual(lanes, expected, "address %d" % address)

        noise = gen_cases.noise_rows(8, 10)
        image = model.strip_store_image(noise)
        assembly = model.assemble(model.strip_coefficients(noise))
        block, word, lane = 37, 5, 6
        index = 64 * block + 8 * word + lane
        self.assertEqual(image[8 * block + word][lane],
                         (assembly.signs[index] << 15) | assembly.magnitudes[index])

    def test_macro_words(self):
        lanes = [0x0001, 0x0002, 0x0003, 0x8004, 0x8005, 0x0006, 0x0007, 0xFFFF]
        north, south = model.macro_words(lanes)
        self.assertEqual(north, 0x8004000300020001)
        self.assertEqual(south, 0xFFFF000700068005)
        self.assertEqual(model.store_word(lanes), (south << 64) | north)


class Coder(unittest.TestCase):

    def test_worked_example(self):
        magnitudes = [0] * 64
        signs = [0] * 64
        magnitudes[2] = 5
        signs[2] = 1
        expected = (
            [0] + [0, 0, 0]
            + [1, 0, 0, 1, 1, 0] + [0, 0, 0]
            + [0, 0, 0, 0] + [0, 0, 0]
            + [0, 0, 1, 0] + [0, 0, 0]
        )
        self.assertEqual(len(expected), 27)
        self.assertEqual(model.code_block(magnitudes, signs, 4), expected)
        self.assertEqual(model.block_bits(magnitudes, 4), 27)

    def test_closed_form_on_strips(self):
        for name, rows in strip_sources().items():
            assembly = model.assemble(model.strip_coefficients(rows))
            bits = model.code_strip(assembly.magnitudes, assembly.signs, assembly.depth)
            self.assertEqual(model.segment_bits(assembly.magnitudes, assembly.depth), len(bits), name)
            if name == "zeros":
                self.assertEqual((assembly.depth, len(bits)), (0, 0))
            else:
                self.assertGreater(len(bits), 0, name)

    def test_closed_form_on_random_blocks(self):
        rng = random.Random(11)
        for _ in range(400):
            magnitudes, signs = random_block(rng)
            top = max(m.bit_length() for m in magnitudes)
            depth = rng.randint(top, 15) if top else rng.randint(0, 15)
            bits = model.code_block(magnitudes, signs, depth)
            self.assertEqual(model.block_bits(magnitudes, depth), len(bits))

    def test_decodes_back(self):
        sources = strip_sources()
        rng = random.Random(12)
        magnitudes, signs = [], []
        for _ in range(model.BLOCKS):
            block_magnitudes, block_signs = random_block(rng)
            magnitudes += block_magnitudes
            signs += block_signs
        sources["random"] = None
        for name, rows in sources.items():
            if rows is None:
                depth = max(m.bit_length() for m in magnitudes)
                assembly = model.Assembly(signs, magnitudes, depth, 0)
            else:
                assembly = model.assemble(model.strip_coefficients(rows))
            bits = model.code_strip(assembly.magnitudes, assembly.signs, assembly.depth)
            decoded, decoded_signs, leftover = decode_strip(bits, assembly.depth)
            expected_signs = [s if m else 0 for s, m in zip(assembly.signs, assembly.magnitudes)]
            self.assertIsNone(first_mismatch(decoded, assembly.magnitudes), name)
            self.assertIsNone(first_mismatch(decoded_signs, expected_signs), name)
            self.assertEqual(leftover, 0, name)


class Framer(unittest.TestCase):

    def test_header_fields(self):
        h0, h1 = model.header_words(0xA5, 63, 1, 0, 15, 1, 1, 0xBEEF)
        self.assertEqual(h0, 0x1ACFA5FE)
        self.assertEqual(h1, 0xFC00BEEF)
        h0, h1 = model.header_words(300, 1, 0, 1, 9, 0, 0, 7)
        self.assertEqual(h0, 0x1ACF2C05)
        self.assertEqual(h1, 0x90000007)
        self.assertEqual(model.header_words(0, 0, 1, 1, 0, 0, 0, 0), [0x1ACF0003, 0])
        for bad in ((0, 64, 0, 0, 0, 0, 0, 0), (0, 0, 0, 0, 16, 0, 0, 0), (0, 0, 0, 0, 0, 0, 0, 1 << 16)):
            with self.assertRaises(ValueError):
                model.header_words(*bad)

    def test_packing_order(self):
        self.assertEqual(model.pack_bits([1, 1, 0, 1], 1), [0xD0000000])
        pattern = [int(c) for c in "0001" "0010" "0011" "0100" "0101" "0110" "0111" "1000" "1001"]
        self.assertEqual(model.pack_bits(pattern, 5), [0x12345678, 0x90000000])
        self.assertEqual(model.pack_bits(pattern, 4), [0x12345678])
        self.assertEqual(model.pack_bits([], 0), [])

    def test_truncation(self):
        rng = random.Random(13)
        bits = [rng.getrandbits(1) for _ in range(45)]
        bits[0] = bits[44] = 1
        cases = {
            # limit: (count, truncated, data words)
            0: (0, 1, 0),
            1: (1, 1, 1),
            3: (3, 1, 1),
            4: (4, 1, 1),
            5: (5, 1, 2),
            6: (6, 0, 2),
            7: (6, 0, 2),
            100: (6, 0, 2),
        }
        for limit, (count, truncated, data_words) in cases.items():
            words, got_count, got_truncated = model.frame_segment(bits, 3, 0, 0, 1, 1, 1, limit)
            self.assertEqual((got_count, got_truncated), (count, truncated), "limit %d" % limit)
            self.assertEqual(len(words), 2 + data_words, "limit %d" % limit)
            self.assertEqual(words[1] & 0xFFFF, count)
            self.assertEqual((words[1] >> 27) & 1, truncated)
            self.assertEqual(words[1] >> 28, 3)
            stream = []
            for word in words[2:]:
                stream += [(word >> (31 - i)) & 1 for i in range(32)]
            kept = min(8 * count, len(bits))
            self.assertEqual(stream[:kept], bits[:kept], "limit %d" % limit)
            self.assertFalse(any(stream[kept:]), "limit %d" % limit)

        words, count, truncated = model.frame_segment(bits, 3, 0, 0, 1, 1, 0, 0)
        self.assertEqual((count, truncated, len(words)), (6, 0, 4))

    def test_frame_flags(self):
        rows = gen_cases.noise_rows(24, 14)
        segments = model.encode_frame(rows, 24, 0, 0x2000, 300)
        self.assertEqual(len(segments), 3)
        for s, segment in enumerate(segments):
            h0 = segment.words[0]
            self.assertEqual(h0 >> 16, 0x1ACF)
            self.assertEqual((h0 >> 8) & 0xFF, 300 % 256)
            self.assertEqual((h0 >> 2) & 0x3F, s)
            self.assertEqual((h0 >> 1) & 1, int(s == 0))
            self.assertEqual(h0 & 1, int(s == 2))
            self.assertEqual(len(segment.words), 2 + (segment.count + 3) // 4)
        self.assertTrue(model.frame_segments(rows, 24, 0, 0x2000, 300)
                        == [segment.words for segment in segments])
        with self.assertRaises(ValueError):
            model.encode_frame(rows, 12, 0, 0x2000, 0)


class Cases(unittest.TestCase):

    def test_cases_are_current(self):
        folder = gen_cases.DEFAULT_OUT
        self.assertTrue(os.path.isdir(folder), "no cases in %s" % folder)
        self.assertEqual(sorted(os.listdir(folder)), sorted(gen_cases.CASE_BUILDERS))
        for name, builder in gen_cases.CASE_BUILDERS.items():
            for file_name, text in gen_cases.case_files(builder()).items():
                with open(os.path.join(folder, name, file_name)) as handle:
                    self.assertTrue(handle.read() == text, "%s/%s is stale" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
