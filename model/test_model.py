#!/usr/bin/env python3
# ============================================================================
# test_model.py : checks of the reference model against known values
# ============================================================================

import os
import random
import struct
import sys
import unittest
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atr_fp
import atr_model
from atr_cases import Case

ONE = 0x3F800000
HALF = 0x3F000000
TWO = 0x40000000
LARGEST = 0x7F7FFFFF
SMALLEST = 0x00800000
NEGATIVE_ZERO = 0x80000000


def as_float32(bits):
    return numpy.frombuffer(struct.pack("<I", bits), dtype=numpy.float32)[0]


def as_bits(value):
    return struct.unpack("<I", numpy.float32(value).tobytes())[0]


def normal_or_zero(bits):
    exponent = (bits >> 23) & 0xFF
    return 0 < exponent < 255


# ----------------------------------------------------------------------------
# Rounding and special values
# ----------------------------------------------------------------------------

class RoundingTest(unittest.TestCase):

    def test_ties_to_even(self):
        self.assertEqual(atr_fp.add(ONE, 0x33800000), ONE)
        self.assertEqual(atr_fp.add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(atr_fp.add(0x4B000000, HALF), 0x4B000000)
        self.assertEqual(atr_fp.add(0x4B000001, HALF), 0x4B000002)

    def test_flush_after_rounding(self):
        below = Fraction(2 ** 24 - 1, 2 ** 150)
        rounds_up = Fraction(2 ** 25 - 1, 2 ** 151)
        self.assertEqual(atr_fp.round_value(below), 0)
        self.assertEqual(atr_fp.round_value(-below), NEGATIVE_ZERO)
        self.assertEqual(atr_fp.round_value(rounds_up), SMALLEST)
        self.assertEqual(atr_fp.multiply(SMALLEST, HALF), 0)
        self.assertEqual(atr_fp.multiply(0x80800000, HALF), NEGATIVE_ZERO)
        self.assertEqual(atr_fp.add(0x00C00000, 0x80800000), 0)
        self.assertEqual(atr_fp.add(0x80C00000, 0x00800000), NEGATIVE_ZERO)

    def test_overflow(self):
        self.assertEqual(atr_fp.add(LARGEST, LARGEST), 0x7F800000)
        self.assertEqual(atr_fp.multiply(LARGEST, TWO), 0x7F800000)
        self.assertEqual(atr_fp.multiply(LARGEST, 0xC0000000), 0xFF800000)
        self.assertEqual(atr_fp.round_value(Fraction(2 ** 128) - Fraction(2 ** 103)), 0x7F800000)
        self.assertEqual(atr_fp.round_value(Fraction(2 ** 128) - Fraction(2 ** 104) - 1), LARGEST)

    def test_zeros(self):
        self.assertEqual(atr_fp.add(NEGATIVE_ZERO, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(atr_fp.add(NEGATIVE_ZERO, 0), 0)
        self.assertEqual(atr_fp.add(ONE, 0xBF800000), 0)
        self.assertEqual(atr_fp.add(0xBF800000, ONE), 0)
        self.assertEqual(atr_fp.multiply(NEGATIVE_ZERO, ONE), NEGATIVE_ZERO)
        self.assertEqual(atr_fp.multiply(0, 0xBF800000), NEGATIVE_ZERO)

    def test_subnormal_inputs(self):
        self.assertEqual(atr_fp.add(0x00000001, NEGATIVE_ZERO), 0)
        self.assertEqual(atr_fp.add(0x807FFFFF, NEGATIVE_ZERO), NEGATIVE_ZERO)
        self.assertEqual(atr_fp.multiply(0x00000001, ONE), 0)
        self.assertEqual(atr_fp.multiply(0x80000001, ONE), NEGATIVE_ZERO)
        self.assertEqual(atr_fp.add(0x00400000, ONE), ONE)

    def test_nan_and_infinity(self):
        self.assertEqual(atr_fp.add(0x7F800000, 0xFF800000), atr_fp.QUIET_NAN)
        self.assertEqual(atr_fp.multiply(0x7F800000, 0), atr_fp.QUIET_NAN)
        self.assertEqual(atr_fp.multiply(NEGATIVE_ZERO, 0xFF800000), atr_fp.QUIET_NAN)
        self.assertEqual(atr_fp.multiply(0x00000001, 0x7F800000), atr_fp.QUIET_NAN)
        self.assertEqual(atr_fp.add(0x7F800001, ONE), atr_fp.QUIET_NAN)
        self.assertEqual(atr_fp.add(0xFFC00001, 0x7F800000), atr_fp.QUIET_NAN)
        self.assertEqual(atr_fp.add(0x7F800000, LARGEST), 0x7F800000)
        self.assertEqual(atr_fp.multiply(0xFF800000, 0xBF800000), 0x7F800000)

    def test_integer_offsets(self):
        self.assertEqual(atr_fp.from_integer(0), 0)
        self.assertEqual(atr_fp.from_integer(1), ONE)
        self.assertEqual(atr_fp.from_integer(-2048), 0xC5000000)
        self.assertEqual(atr_fp.from_integer(2047), 0x44FFE000)


class NumpyAgreementTest(unittest.TestCase):
    """Away from the subnormal range, binary32 arithmetic is IEEE 754."""

    def test_random_operations(self):
        rng = random.Random(11)
        checked = 0
        with numpy.errstate(all="ignore"):
            for _ in range(20000):
                x = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
                y = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
                if rng.random() < 0.5:
                    y = (y & 0x807FFFFF) | ((((x >> 23) & 0xFF) + rng.randint(-30, 30)) % 254 + 1) << 23
                for ours, theirs in ((atr_fp.add(x, y), as_float32(x) + as_float32(y)),
                                     (atr_fp.multiply(x, y), as_float32(x) * as_float32(y))):
                    reference = as_bits(theirs)
                    if normal_or_zero(reference) or reference in (0, NEGATIVE_ZERO):
                        self.assertEqual(ours, reference, f"{x:08x} {y:08x}")
                        checked += 1
        self.assertGreater(checked, 30000)

    def test_plane_evaluation(self):
        rng = random.Random(12)
        for _ in range(3000):
            a, b, c = ((rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
                       for _ in range(3))
            x0 = rng.randint(-2048, 2047)
            y0 = rng.randint(-2048, 2047)
            fa, fb, fc = as_float32(a), as_float32(b), as_float32(c)
            fx, fy = numpy.float32(x0), numpy.float32(y0)
            origin = (fa * fx + fb * fy) + fc
            expected = [origin, origin + fa, origin + fb, origin + (fa + fb)]
            self.assertEqual(atr_fp.interpolate(a, b, c, x0, y0), [as_bits(v) for v in expected])


# ----------------------------------------------------------------------------
# Packets, status words and waves
# ----------------------------------------------------------------------------

class PacketTest(unittest.TestCase):

    def test_status_after_errors(self):
        case = Case("unit", seed=1)
        case.layout(3, 1)
        first = case.primitive()
        case.layout(9, 1)
        case.unknown(0x5)
        case.primitive(beats=1)
        case.status(held=2)
        word = case.statuses[-1]["word"]
        self.assertEqual(word & 0xFF, 2)
        self.assertEqual((word >> 8) & 0x7F, 2)
        self.assertEqual((word >> 15) & 1, 0)
        self.assertEqual((word >> 16) & 1, 1)
        self.assertEqual((word >> 17) & 1, 1)
        self.assertEqual((word >> 18) & 0xF, 3)
        self.assertEqual((word >> 22) & 0x7, 1)
        self.assertEqual((word >> 25) & 0x7F, 0)
        self.assertEqual(word >> 32, 2)
        self.assertEqual(first.slot, 0)

    def test_short_and_long_primitives(self):
        case = Case("unit", seed=2)
        case.layout(8, 2)
        short = case.primitive(beats=2)
        self.assertEqual(short.components[2:], [(0, 0, 0)] * 6)
        self.assertNotEqual(short.components[0], (0, 0, 0))
        self.assertTrue(case.ingest.length_error)
        case.layout(3, 3)
        long = case.primitive(beats=5)
        self.assertEqual(len(long.components), 3)
        self.assertEqual(long.flats[3], 0)
        components = [record for record in case.setup if record.get("component")]
        self.assertEqual(len(components), 1 + 2)

    def test_reset_restarts_ring(self):
        case = Case("unit", seed=3)
        case.layout(0, 0)
        for _ in range(5):
            case.primitive()
        case.reset(4)
        primitive = case.primitive()
        self.assertEqual(primitive.slot, 0)
        self.assertEqual((primitive.ni, primitive.nf), (0, 0))
        self.assertEqual(case.setup[-1]["reset"], 1)


class WaveTest(unittest.TestCase):

    def build(self, layouts, coverage=None, timeouts=()):
        case = Case("unit", seed=4)
        quads = []
        for number, (ni, nf) in enumerate(layouts):
            case.layout(ni, nf)
            primitive = case.primitive()
            quads.append(case.quad(primitive, 0, coverage=None if coverage is None else coverage[number],
                                   last=True, timeout=number in timeouts))
        return quads

    def test_closing_rules(self):
        quads = self.build([(2, 2)] * 9 + [(3, 0)] * 2 + [(3, 0)] * 2, timeouts=(11,))
        sizes = [len(w.quads) for w in atr_model.pack_waves(quads)]
        self.assertEqual(sizes, [8, 1, 2, 2])

    def test_end_markers_take_no_lane(self):
        quads = self.build([(2, 0)] * 10 + [(4, 0)], coverage=[1, 0, 2, 3, 0, 4, 5, 6, 7, 8, 0])
        waves = atr_model.pack_waves(quads)
        self.assertEqual([len(w.quads) for w in waves], [8])
        self.assertEqual(atr_model.wave_mask(waves[0]), 0x87654321)

    def test_empty_layout_wave(self):
        quads = self.build([(0, 0)] * 3, coverage=[15, 3, 1])
        waves = atr_model.pack_waves(quads)
        self.assertEqual(atr_model.wave_beats(waves[0]), [(0, True, True)])
        self.assertEqual(atr_model.wave_mask(waves[0]), 0x13F)

    def test_entry_order_and_odd_counts(self):
        case = Case("unit", seed=5)
        case.layout(3, 3)
        components = [(ONE, 0, 0), (TWO, 0, 0), (HALF, 0, 0)]
        flats = [0x11111111, 0x22222222, 0x33333333, 0x44444444]
        primitive = case.primitive(flats=flats, components=components)
        quad = case.quad(primitive, 0, x=2, y=5, coverage=15, last=True)
        entries = atr_model.quad_entries(quad)
        self.assertEqual(len(entries), 4)
        pixel = lambda beat, index: ((beat >> (64 * index)) & 0xFFFFFFFF, beat >> (64 * index + 32) & 0xFFFFFFFF)
        self.assertEqual(pixel(entries[0], 0), (as_bits(2.0), as_bits(4.0)))
        self.assertEqual(pixel(entries[0], 3), (as_bits(3.0), as_bits(6.0)))
        self.assertEqual(pixel(entries[1], 1), (as_bits(1.5), 0))
        for index in range(4):
            self.assertEqual(pixel(entries[2], index), (0x11111111, 0x22222222))
            self.assertEqual(pixel(entries[3], index), (0x33333333, 0))


if __name__ == "__main__":
    unittest.main()
