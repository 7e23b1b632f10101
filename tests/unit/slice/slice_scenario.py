#!/usr/bin/env python3
# ============================================================================
# slice_scenario.py : slice bench scenarios and output check
# ============================================================================

import random
import sys

import fp_reference as ref

LARGEST = (8, 4)


def random_coefficient(rng):
    exponent = rng.randint(110, 140)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def generate(kind, seed, path):
    rng = random.Random(seed)
    count = {"steady": 12, "large": 10}.get(kind, rng.choice([60, 80]))
    primitives = []
    for index in range(count):
        if kind == "steady":
            ni, nf, quads = 8, 4, 40
        elif kind == "large":
            ni, nf, quads = 8, 4, rng.randint(16, 64)
        elif kind == "burst":
            ni, nf = rng.choice([(2, 0), (1, 0), (2, 1), (8, 4), (2, 0)])
            quads = rng.randint(4, 12)
        elif kind == "small":
            ni, nf = rng.choice([(8, 4), (1, 1), (0, 3), (0, 0), (3, 0), (8, 4)])
            quads = rng.randint(1, 3)
        elif kind == "mixed":
            ni, nf = rng.choice([LARGEST, LARGEST, (rng.randint(0, 8), rng.randint(0, 4))])
            quads = rng.randint(1, 14)
        else:
            raise SystemExit(f"unknown scenario {kind}")
        coefficients = [[random_coefficient(rng) for _ in range(3)] for _ in range(8)]
        flats = [random_coefficient(rng) for _ in range(4)]
        full = kind in ("steady", "large")
        quad_list = []
        for _ in range(quads):
            coverage = 15 if full else rng.choice([15, 15, 15, rng.randint(0, 15)])
            quad_list.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047), coverage))
        # Some primitives end on an end marker
        if not full and rng.random() < 0.3:
            quad_list.append((0, 0, 0))
        primitives.append((index % 16, ni, nf, coefficients, flats, quad_list))
    with open(path, "w") as handle:
        for slot, ni, nf, coefficients, flats, quad_list in primitives:
            words = " ".join(f"{value:08x}" for triple in coefficients for value in triple)
            flat_words = " ".join(f"{value:08x}" for value in flats)
            handle.write(f"0 {slot:x} {ni:x} {nf:x} {len(quad_list):x} {words} {flat_words}\n")
            for x, y, coverage in quad_list:
                handle.write(f"1 {x & 0xfff:03x} {y & 0xfff:03x} {coverage:x}\n")


def read_scenario(path):
    primitives = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "0":
            slot, ni, nf, count = (int(value, 16) for value in fields[1:5])
            values = [int(value, 16) for value in fields[5:]]
            coefficients = [values[3 * c:3 * c + 3] for c in range(8)]
            primitives.append({"slot": slot, "ni": ni, "nf": nf, "coefficients": coefficients,
                               "flats": values[24:28], "quads": []})
        else:
            x, y, coverage = (int(value, 16) for value in fields[1:4])
            x -= 4096 if x & 0x800 else 0
            y -= 4096 if y & 0x800 else 0
            primitives[-1]["quads"].append((x, y, coverage))
    return primitives


def expected_waves(primitives, accepted):
    quads = [(primitive, quad) for primitive in primitives for quad in primitive["quads"]]
    assert len(quads) == len(accepted), f"{len(accepted)} of {len(quads)} quads accepted"
    waves = []
    current = None
    last_cycle = None
    for (primitive, (x, y, coverage)), cycle in zip(quads, accepted):
        if current is not None and last_cycle is not None and cycle - last_cycle > 128:
            waves.append(current)
            current = None
        last_cycle = cycle
        if coverage == 0:
            continue
        layout = (primitive["ni"], primitive["nf"])
        if current is not None and current["layout"] != layout:
            waves.append(current)
            current = None
        if current is None:
            current = {"layout": layout, "quads": []}
        current["quads"].append((primitive, x, y, coverage))
        if len(current["quads"]) == 8:
            waves.append(current)
            current = None
    if current is not None:
        waves.append(current)
    beats = []
    for wave in waves:
        ni, nf = wave["layout"]
        mask = 0
        for lane, (_, _, _, coverage) in enumerate(wave["quads"]):
            mask |= coverage << (4 * lane)
        layout = (nf << 4) | ni
        entries = []
        for primitive, x, y, _ in wave["quads"]:
            for pair in range((ni + 1) // 2):
                pixels = []
                for component in (2 * pair, 2 * pair + 1):
                    if component < ni:
                        a, b, c = primitive["coefficients"][component]
                        pixels.append(ref.interpolate(a, b, c, x, y))
                    else:
                        pixels.append([0, 0, 0, 0])
                entries.append(sum((pixels[0][p] | (pixels[1][p] << 32)) << (64 * p)
                                   for p in range(4)))
            for word in range((nf + 1) // 2):
                low = primitive["flats"][2 * word]
                high = primitive["flats"][2 * word + 1] if 2 * word + 1 < nf else 0
                entries.append(sum((low | (high << 32)) << (64 * p) for p in range(4)))
        if not entries:
            entries = [0]
        for index, data in enumerate(entries):
            beats.append((data, mask, layout, int(index == 0), int(index == len(entries) - 1)))
    return beats


def check(scenario, log):
    primitives = read_scenario(scenario)
    accepted = []
    beats = []
    beat_cycles = []
    retired = {}
    for line in open(log):
        fields = line.split()
        if fields[0] == "A":
            accepted.append(int(fields[1]))
        elif fields[0] == "B":
            beat_cycles.append(int(fields[1]))
            beats.append((int(fields[2], 16), int(fields[3], 16), int(fields[4], 16),
                          int(fields[5]), int(fields[6])))
        elif fields[0] == "R":
            retired[int(fields[1])] = retired.get(int(fields[1]), 0) + 1
    expected = expected_waves(primitives, accepted)
    errors = 0
    if len(beats) != len(expected):
        print(f"beat count {len(beats)} expected {len(expected)}")
        errors += 1
    for index, (got, want) in enumerate(zip(beats, expected)):
        if got != want:
            if errors < 5:
                print(f"beat {index}: got mask {got[1]:x} layout {got[2]:x} first {got[3]} "
                      f"last {got[4]}\n  data {got[0]:064x}\n  want {want[0]:064x} "
                      f"mask {want[1]:x} layout {want[2]:x} first {want[3]} last {want[4]}")
            errors += 1
    quads_per_slot = {}
    for primitive in primitives:
        quads_per_slot[primitive["slot"]] = quads_per_slot.get(primitive["slot"], 0) + len(primitive["quads"])
    if retired != quads_per_slot:
        print(f"retire counts differ: {retired} expected {quads_per_slot}")
        errors += 1
    starts = [cycle for cycle, beat in zip(beat_cycles, beats) if beat[3]]
    if len(starts) > 3:
        intervals = [later - earlier for earlier, later in zip(starts, starts[1:])]
        steady = intervals[1:-1] if len(intervals) > 2 else intervals
        print(f"FIGURE wave_interval max {max(steady)} mean {sum(steady) / len(steady):.2f}")
    print(f"{'PASS' if errors == 0 else 'FAIL'} {len(beats)} beats, {len(accepted)} quads, "
          f"{errors} errors")
    return errors


if __name__ == "__main__":
    if sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]), sys.argv[4])
    else:
        sys.exit(1 if check(sys.argv[2], sys.argv[3]) else 0)
