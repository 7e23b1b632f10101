#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench runs into tests/cases
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from atr_cases import (Case, TIMEOUT_GAP, SHD_UNTIL_STALL, SHD_RANDOM, SHD_AFTER_QUADS,
                       FIGURE_WAVE_CYCLES, normal_float)

COMMAND = "python3 model/gen_cases.py"
ALL_SLICES = 0xF


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", seed=1, max_cycles=12000)
    case.figures = FIGURE_WAVE_CYCLES
    case.layout(8, 4)
    for number in range(15):
        primitive = case.primitive()
        case.spread(primitive, [32, 32, 32, 32], ports="both", last_slice=number % 4)
    return case


# ----------------------------------------------------------------------------
# Ring fill, flat-only crossbar traffic and slot reuse
# ----------------------------------------------------------------------------

def ring():
    case = Case("ring", seed=2, max_cycles=20000)

    # 128 one-quad flat-only primitives fill the ring while the rasterizer holds back
    case.layout(0, 4)
    primitives = [case.primitive() for _ in range(128)]
    overflow = case.primitive()
    status = case.status(held=127)

    for primitive in primitives + [overflow]:
        options = {}
        if primitive.ident == primitives[0].ident:
            options = {"after": overflow.header_beat, "hold": True}
        elif primitive.ident == primitives[1].ident:
            options = {"after": status, "hold": True, "timeout": True}
        elif primitive.ident < primitives[6].ident:
            options = {"after": status, "gap": TIMEOUT_GAP, "timeout": True}
        case.quad(primitive, 2 * (primitive.ident % 4), last=True, **options)

    # Slot 1 is taken again after slice 0 last read its flat words
    case.layout(1, 3)
    reused = case.primitive()
    case.spread(reused, [8, 0, 0, 0], ports="single")
    case.layout(2, 0)
    between = case.primitive()
    case.quad(between, 0, last=True)
    case.layout(1, 3)
    for number in range(126):
        primitive = case.primitive()
        slice_index = 1 + number % 3
        case.quad(primitive, 2 * slice_index + case.rng.randint(0, 1), last=True)
    again = case.primitive()
    assert again.slot == reused.slot
    case.spread(again, [8, 0, 0, 0], ports="single")

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# One shader quarter held while the ring fills
# ----------------------------------------------------------------------------

def holdback():
    case = Case("holdback", seed=3, max_cycles=20000)
    case.shader(SHD_UNTIL_STALL, 0xE, 400)

    # Alternate layouts so that every wave holds one quad, however long the slice waits
    for number in range(200):
        case.layout(*[(2, 2), (3, 1)][number % 2])
        primitive = case.primitive()
        case.quad(primitive, 0)
        case.quad(primitive, 2 + 2 * (number % 3), coverage=0, last=True)
        if number == 100:
            case.status()
    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Layouts, end markers, malformed packets and back-pressure
# ----------------------------------------------------------------------------

def layouts():
    case = Case("layouts", seed=4, max_cycles=30000)
    case.determined = False
    case.shader(SHD_RANDOM, ALL_SLICES, 60000)

    def traffic(count, markers=0.2):
        for _ in range(count):
            primitive = case.primitive()
            counts = [case.rng.randint(0, 3) for _ in range(4)]
            if sum(counts) == 0:
                counts[case.rng.randint(0, 3)] = 1
            case.spread(primitive, counts, ports="random", end_markers=markers)

    case.layout(0, 0)
    traffic(12, markers=0.3)
    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)

    case.layout(0, 1)
    traffic(8)
    case.layout(0, 3)
    traffic(8)
    case.status()
    for ni, nf in [(1, 0), (3, 1), (5, 3), (7, 2), (8, 4), (2, 4), (6, 0), (4, 1)]:
        case.layout(ni, nf)
        traffic(6)

    # Malformed and unknown packets
    case.unknown(0x0)
    case.unknown(0x7, beats=3)
    traffic(2)
    case.layout(9, 1)
    case.layout(2, 5)
    traffic(2)
    case.status()
    case.layout(3, 2, extra_beats=1)
    traffic(3)
    case.status(extra_beats=1)
    case.layout(8, 2)
    primitive = case.primitive(beats=2)
    case.spread(primitive, [1, 1, 1, 1], ports="random")
    primitive = case.primitive(beats=1)
    case.spread(primitive, [2, 0, 1, 0], ports="random")
    case.layout(3, 3)
    primitive = case.primitive(beats=4)
    case.spread(primitive, [1, 2, 0, 1], ports="random")
    case.layout(0, 2)
    primitive = case.primitive(beats=2)
    case.spread(primitive, [1, 1, 1, 1], ports="random")
    case.unknown(0xF, beats=2)
    traffic(4)

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Small primitives and timeout closing
# ----------------------------------------------------------------------------

def small():
    case = Case("small", seed=5, max_cycles=20000)
    case.layout(8, 4)
    for number in range(64):
        primitive = case.primitive()
        case.quad(primitive, 2 * (number % 4) + case.rng.randint(0, 1), last=True)

    # Groups of one-quad primitives, apart by more than the timeout
    for size in [3, 5, 1, 6]:
        started = set()
        for number in range(4 * size):
            primitive = case.primitive()
            slice_index = number % 4
            options = {}
            if slice_index not in started:
                options = {"barrier": 2, "gap": 200, "timeout": True}
                started.add(slice_index)
            case.quad(primitive, 2 * slice_index + case.rng.randint(0, 1), last=True, **options)

    # Quads 100 cycles apart on each slice still share their waves
    for number in range(40):
        primitive = case.primitive()
        slice_index = number % 4
        options = {"barrier": 1, "gap": 100}
        if number < 4:
            options = {"barrier": 2, "gap": 200, "timeout": True}
        case.quad(primitive, 2 * slice_index + case.rng.randint(0, 1), last=True, **options)

    # A quad that opens a wave restarts the idle count, and so does an end marker
    first = [case.primitive() for _ in range(4)]
    case.layout(2, 1)
    second = [case.primitive() for _ in range(4)]
    marker = [case.primitive() for _ in range(4)]
    third = [case.primitive() for _ in range(4)]
    for slice_index in range(4):
        port = 2 * slice_index
        case.quad(first[slice_index], port, last=True, barrier=2, gap=200, timeout=True)
        case.quad(second[slice_index], port, last=True, barrier=1, gap=100)
        case.quad(marker[slice_index], port, coverage=0, last=True, barrier=1, gap=100)
        case.quad(third[slice_index], port, last=True, barrier=1, gap=100)

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Lane order across the two ports of a slice
# ----------------------------------------------------------------------------

def order():
    case = Case("order", seed=6, max_cycles=20000)
    case.layout(4, 2)

    # Older primitives keep their last quads for later
    older = [case.primitive() for _ in range(4)]
    for primitive in older:
        for slice_index in range(4):
            for number in range(3):
                case.quad(primitive, 2 * slice_index + number % 2)

    # A new slot on the even port, then a ready slot on the odd port a cycle later
    for probe_round in range(2):
        newer = case.primitive(sync=case.mark(), gap=TIMEOUT_GAP)
        for slice_index in range(4):
            case.quad(newer, 2 * slice_index, probe=1, timeout=True)
            case.quad(older[slice_index], 2 * slice_index + 1, after=newer.last_beat,
                      gap=1, probe=2, free=True)
        case.quad(newer, 0, last=True)

    # Two quads offered in one cycle on both ports
    for probe_round in range(2):
        newer = case.primitive(sync=case.mark(), gap=TIMEOUT_GAP)
        for slice_index in range(4):
            case.quad(newer, 2 * slice_index, probe=3, timeout=True)
            case.quad(older[(slice_index + 1) % 4], 2 * slice_index + 1, after=newer.last_beat,
                      probe=3, free=True)
        case.quad(newer, 1, last=True)

    for primitive in older:
        case.quad(primitive, 2 * case.rng.randint(0, 3), last=True)

    # Free pairs on both ports
    for _ in range(16):
        primitive = case.primitive()
        case.spread(primitive, [case.rng.randint(1, 6) for _ in range(4)], ports="both")

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Coefficient writes starved by quad reads, back-pressure on every slice
# ----------------------------------------------------------------------------

def starve():
    case = Case("starve", seed=7, max_cycles=20000)
    case.determined = False

    # Ni = 2 quads read banks s and s+1 every cycle, Ni = 8 writes wait on bank s+1
    case.layout(2, 0)
    reader = case.primitive()
    case.spread(reader, [200, 0, 0, 0], ports="both")
    case.layout(8, 0, sync=reader.quads[24].ident)
    writer = case.primitive()
    case.spread(writer, [8, 8, 8, 8], ports="both", last_slice=0)

    case.shader(SHD_AFTER_QUADS, ALL_SLICES, case.mark())
    case.shader(SHD_RANDOM, ALL_SLICES, 60000)
    first = True
    for ni, nf in [(6, 3), (3, 2)]:
        case.layout(ni, nf, sync=case.mark() if first else 0, gap=TIMEOUT_GAP if first else 0)
        for _ in range(15):
            primitive = case.primitive()
            options = {"timeout": True} if first else {}
            case.spread(primitive, [case.rng.randint(1, 6) for _ in range(4)],
                                  ports="both", **options)
            first = False

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Special values through the interpolator
# ----------------------------------------------------------------------------

SPECIAL_VALUES = [
    0x00000000, 0x80000000,             # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
    0x00800000, 0x80800000, 0x00C00000,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,  # largest normals
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0x7F800001, 0xFFC00001,  # NaNs
    0x3F800000, 0xBF800000, 0x3F000000, 0x40400000,
    0x33800000, 0x34000000, 0x3F800001, 0x4B000000, 0x4B800001,
]


def fp_components(rng):
    """(a, b, c) sets with specials, ties, cancellation, flush and overflow."""
    sets = [
        (0x3F800000, 0xBF800000, 0x00000000),  # 1, -1: v0 cancels where x0 = y0
        (0x3F800000, 0x33800000, 0x3F800000),  # ties at 1 + 2^-24
        (0x3F800001, 0x33800000, 0x3F800001),  # ties to the odd neighbour
        (0x4B000000, 0x3F000000, 0x4B000001),  # ties at 2^23
        (0x00C00000, 0x80800000, 0x00000000),  # sums below 2^-126 flush
        (0x80C00000, 0x00800000, 0x80000000),  # negative flush
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF),  # overflow to infinity
        (0xFF7FFFFF, 0x7F7FFFFF, 0x00000000),  # large cancellation
        (0x7F800000, 0xFF800000, 0x3F800000),  # inf - inf
        (0x7F800000, 0x00000000, 0x3F800000),  # inf times zero offsets
        (0x00000001, 0x807FFFFF, 0x80000000),  # subnormal inputs
        (0x7FC00000, 0x3F800000, 0x3F800000),  # NaN input
        (0x7F800001, 0xFFC00001, 0x00000000),  # signalling and negative NaNs
        (0x80000000, 0x80000000, 0x80000000),  # negative zeros
        (0x00000000, 0x80000000, 0x80000000),
        (0x3F800000, 0x3F800000, 0xFF800000),  # infinite c
        (0x0D800000, 0x0D000000, 0x00800000),  # near the flush threshold
    ]
    while len(sets) < 40:
        choice = rng.random()
        if choice < 0.4:
            sets.append(tuple(rng.choice(SPECIAL_VALUES) for _ in range(3)))
        elif choice < 0.7:
            sets.append(tuple(normal_float(rng, -126, -104) if rng.random() < 0.7
                              else rng.choice(SPECIAL_VALUES) for _ in range(3)))
        else:
            sets.append(tuple(normal_float(rng, 110, 127) for _ in range(3)))
    return sets


def fp():
    case = Case("fp", seed=8, max_cycles=20000)
    sets = fp_components(case.rng)
    offsets = [(0, 0), (1, 1), (-1, -1), (2047, -2048), (-2048, 2047), (1, 0), (0, 1), (5, 5),
               (-2048, -2048), (2047, 2047), (3, -7), (-1, 1)]
    flat_specials = [0x7F800001, 0x00000001, 0x80000000, 0xFFC00001]

    for ni, nf in [(8, 0), (7, 1), (2, 4)]:
        case.layout(ni, nf)
        for start in range(0, len(sets), ni or 1):
            chosen = [sets[(start + k) % len(sets)] for k in range(ni)]
            flats = flat_specials if case.rng.random() < 0.3 else None
            primitive = case.primitive(flats=flats, components=chosen)
            for slice_index in range(4):
                for number, (x, y) in enumerate(case.rng.sample(offsets, 3)):
                    case.quad(primitive, 2 * slice_index + number % 2, x=x, y=y)
            primitive.quads[-1].last = True

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Reset in mid-traffic
# ----------------------------------------------------------------------------

def reset():
    case = Case("reset", seed=9, max_cycles=20000)
    case.determined = False
    case.shader(SHD_RANDOM, ALL_SLICES, 60000)

    case.unknown(0x9)
    case.layout(8, 4)
    for _ in range(30):
        primitive = case.primitive()
        case.spread(primitive, [case.rng.randint(1, 4) for _ in range(4)], ports="both")
    case.status()
    middle = len(case.quads) // 2

    # The first beat after reset is a one-beat primitive of the reset layout
    case.reset(4)
    first = case.setup.__len__()
    primitive = case.primitive(sync=middle)
    assert case.setup[first]["reset"] == 1
    case.spread(primitive, [1, 1, 1, 1], ports="single")
    case.status()
    case.layout(3, 3)
    for _ in range(20):
        primitive = case.primitive()
        case.spread(primitive, [case.rng.randint(1, 4) for _ in range(4)], ports="both")

    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


RUNS = [workload, ring, holdback, layouts, small, order, starve, fp, reset]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench runs.")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for build in RUNS:
        case = build()
        waves = case.write(os.path.join(arguments.out, f"{case.name}.hex"), COMMAND)
        lanes = sum(len(w.quads) for w in waves)
        print(f"{case.name:10s} {len(case.setup):5d} beats {len(case.quads):5d} quads "
              f"{len(waves):4d} waves {lanes:5d} lanes {len(case.statuses):3d} status")


if __name__ == "__main__":
    main()
