#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench runs into tests/cases
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atr_model
from atr_cases import (Case, TIMEOUT_GAP, SHD_UNTIL_STALL, SHD_RANDOM, SHD_AFTER_QUADS,
                       SHD_RANDOM_QUADS, SHD_WAVE_ENDS, FIGURE_WAVE_CYCLES, FIGURE_RATE,
                       normal_float)

COMMAND = "python3 model/gen_cases.py"
ALL_SLICES = 0xF


# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

RATE_WAVES = 8
RATE_OFFSETS = 12
RATE_SETTLE = 100

# Stretch kinds, the tag that the bench reads from each wave record
STRETCH_ONE_SLOT = 1
STRETCH_ALTERNATE = 2
STRETCH_PAIRS = 3

# A slice starts its stretch once the quads that the top still holds for the
# slice before it have gone in, so that no flat read of theirs meets its own
SLICE_CHANGE_GAP = 48


def workload():
    case = Case("workload", seed=1, max_cycles=60000)
    case.figures = FIGURE_WAVE_CYCLES | FIGURE_RATE
    case.share_beats = True
    case.layout(8, 4)
    for number in range(15):
        primitive = case.primitive()
        case.spread(primitive, [32, 32, 32, 32], ports="both", last_slice=number % 4)
    layout_rates(case)
    return case


def layout_rates(case):
    """Full waves of every layout but (0, 0), first from one slot, then from two."""
    layouts = [(ni, nf) for ni in range(atr_model.MAX_NI + 1)
               for nf in range(atr_model.MAX_NF + 1) if ni + nf]

    # Two primitives of each layout, all loaded once the twelve-component
    # quads are accepted
    primitives = []
    for number, (ni, nf) in enumerate(layouts):
        case.layout(ni, nf, sync=case.mark() if number == 0 else 0)
        primitives.append((case.primitive(), case.primitive()))
    loaded = primitives[-1][1].last_beat

    # The first quads on both ports of every slice wait 100 cycles past the
    # last beat, so that every write and commit is done. One slot per layout
    # keeps its flat words. Twelve offsets a primitive keep the case file small.
    quads = atr_model.WAVE_QUADS * RATE_WAVES
    offsets = {}
    expected = [[] for _ in range(4)]
    for number, (ni, nf) in enumerate(layouts):
        for primitive in primitives[number]:
            offsets[primitive.ident] = [(case.rng.randint(-2048, 2047), case.rng.randint(-2048, 2047))
                                        for _ in range(RATE_OFFSETS)]
        primitive = primitives[number][0]
        options = {"after": loaded, "gap": RATE_SETTLE} if number == 0 else {}
        case.spread(primitive, [quads] * 4, ports="both", coverage=0xF,
                    offsets=offsets[primitive.ident], lead=2, stretch=STRETCH_ONE_SLOT, **options)
        for slice_index in range(4):
            expected[slice_index].append((STRETCH_ONE_SLOT, ni, nf))

    # Then each layout on one slice, slices in turn, with its two slots one
    # of each in turn and then in runs of two
    slice_before = None
    for number, (ni, nf) in enumerate(layouts):
        slice_index = number % 4
        for kind in (STRETCH_ALTERNATE, STRETCH_PAIRS):
            gap = SLICE_CHANGE_GAP if slice_index != slice_before else 0
            slot_change_stretch(case, primitives[number], kind, slice_index, offsets, gap)
            expected[slice_index].append((kind, ni, nf))
            slice_before = slice_index

    # Each primitive's last quad is its last in the case
    for both in primitives:
        for primitive in both:
            for quad in primitive.quads:
                quad.last = False
            primitive.quads[-1].last = True

    # Every stretch is eight full waves, and consecutive waves of one kind and
    # layout on a slice belong to one stretch, as the bench reads them
    waves = atr_model.pack_waves(case.quads)
    for slice_index in range(4):
        found = []
        key_before = None
        for wave in waves:
            if wave.slice != slice_index:
                continue
            kind = case.stretch_of.get(wave.quads[0].ident, 0)
            key = (kind, wave.ni, wave.nf)
            if kind and key != key_before:
                found.append((key, []))
            if kind:
                found[-1][1].append(len(wave.quads))
            key_before = key
        if [key for key, _ in found] != expected[slice_index]:
            raise ValueError(f"workload: slice {slice_index} has stretches {[key for key, _ in found]}")
        for key, sizes in found:
            if sizes != [atr_model.WAVE_QUADS] * RATE_WAVES:
                raise ValueError(f"workload: stretch {key} on slice {slice_index} has waves of {sizes} quads")


def slot_change_stretch(case, both, kind, slice_index, offsets, gap):
    """64 full quads of the two primitives in both on one slice, alternating or in runs of two.

    The quads go on the two ports of the slice in turn, each once the quad
    before it is accepted, because the top takes the quads of its two ports
    in any order and the slice must see the slots in this order.
    """
    run = 1 if kind == STRETCH_ALTERNATE else 2
    taken = {primitive.ident: 0 for primitive in both}
    for number in range(atr_model.WAVE_QUADS * RATE_WAVES):
        primitive = both[(number // run) % 2]
        x, y = offsets[primitive.ident][taken[primitive.ident] % RATE_OFFSETS]
        taken[primitive.ident] += 1
        options = {"barrier": 2, "gap": gap} if number == 0 else {"barrier": 1}
        quad = case.quad(primitive, 2 * slice_index + number % 2, x=x, y=y, coverage=0xF, **options)
        case.stretch_of[quad.ident] = kind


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

    every_slot(case)
    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


def every_slot(case):
    """Every slot on every slice, with a layout that changes with any one slot bit."""
    layouts = [(0, 4), (1, 2)]
    primitives = {}
    for _ in range(atr_model.SLOTS):
        slot = case.ingest.sequence % atr_model.SLOTS
        layout = layouts[bin(slot).count("1") % 2]
        if (case.ingest.ni, case.ingest.nf) != layout:
            case.layout(*layout)
        primitives[slot] = case.primitive()
    last_beat = max(p.last_beat for p in primitives.values())

    # Flat words kept for one slot, then a slot one bit away in each direction.
    # The walk starts after every commit has reached the slices.
    for slice_index, base in enumerate([0x00, 0x7F, 0x2A, 0x55]):
        walk = [base]
        for bit in range(7):
            walk += [base ^ (1 << bit), base]
        for number, slot in enumerate(walk):
            case.quad(primitives[slot], 2 * slice_index, after=last_beat,
                      gap=100 if number == 0 else 0, timeout=number == 0)

    ring_fill(case, primitives, last_beat)

    for slot in range(atr_model.SLOTS):
        for slice_index in range(4):
            case.quad(primitives[slot], 2 * slice_index, after=last_beat,
                      last=slice_index == 3)


# Flat-only slots whose two words lie in store banks 0 and 1
RING_FILL_SLOTS = [slot for slot in range(0, atr_model.SLOTS, 4) if bin(slot).count("1") % 2 == 0]
RING_FILL_QUADS = 64


def ring_fill(case, primitives, loaded):
    """A new (0, 4) slot in every quad on all four slices at once, so that flat returns fall behind."""
    # Only the first quad of each slice waits for the quads before it, so the
    # four slices run the stretch together and their requests keep meeting on
    # banks 0 and 1.
    for number in range(RING_FILL_QUADS):
        for slice_index in range(4):
            slot = RING_FILL_SLOTS[(number + 4 * slice_index + 1) % len(RING_FILL_SLOTS)]
            case.quad(primitives[slot], 2 * slice_index, after=loaded,
                      barrier=2 if number == 0 else 0)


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
    window_orders(case)
    no_reads(case)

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

    # Random back-pressure on every slice from the end of the runs without reads
    case.shader(SHD_RANDOM_QUADS, ALL_SLICES, case.mark())

    handover(case, HANDOVER_ROUNDS, stalls=True)
    window_mixed(case)
    flat_singles(case)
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

    small_singles(case)
    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


SMALL_GROUPS = 8
SMALL_PRIMITIVES = 24


def small_singles(case):
    """Two-quad primitives of the one-entry layouts and of (4, 0), offered together on every slice.

    Each primitive sends its two quads on both ports of one slice, so the
    second one has the slot of the first on port 1, and the next primitive
    brings another slot. A quarter of the last quads are end markers. Each
    group is loaded 200 cycles after the quads of the one before, and its
    first quads open new waves.
    """
    layouts = SINGLE_LAYOUTS + [(4, 0)]
    for _ in range(SMALL_GROUPS):
        primitives = []
        layout = None
        for number in range(SMALL_PRIMITIVES):
            if number % 3 == 0:
                layout = case.rng.choice([item for item in layouts if item != layout])
                case.layout(*layout, sync=case.mark() if number == 0 else 0,
                            gap=200 if number == 0 else 0)
            primitives.append(case.primitive())
        loaded = primitives[-1].last_beat

        started = set()
        for number, primitive in enumerate(primitives):
            slice_index = number % 4
            options = {"after": loaded}
            if slice_index not in started:
                options["timeout"] = True
                started.add(slice_index)
            marker = case.rng.random() < 0.25
            case.quad(primitive, 2 * slice_index, **options)
            case.quad(primitive, 2 * slice_index + 1, coverage=0 if marker else None, last=True,
                      after=loaded)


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
    single_readers(case)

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
# One-entry quads back to back and the buffer handover
# ----------------------------------------------------------------------------

SINGLE_LAYOUTS = [(1, 0), (2, 0), (0, 1), (0, 2)]
SINGLE_COUNTS = [8, 8, 7, 6, 5, 3, 2, 1, 9, 12, 16]
LARGER_LAYOUTS = [(3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0), (8, 4), (2, 2), (4, 2)]
LARGER_WAVES = [((4, 0), 7), ((4, 0), 8), ((3, 0), 7), ((3, 0), 8), ((6, 0), 5), ((5, 0), 5),
                ((8, 0), 4), ((7, 0), 4), ((6, 0), 4), ((8, 4), 2), ((8, 4), 1), ((2, 2), 4),
                ((4, 2), 3), ((8, 0), 8), ((4, 0), 6)]
CHAIN_WAVES = [((4, 0), 5), ((4, 0), 6), ((3, 0), 5), ((8, 0), 3)]
HANDOVER_ROUNDS = 24
CHAIN_ROUNDS = 20
HANDOVER_WRITERS = 12
SINGLE_READS = 96
SINGLE_WRITERS = 8


def handover(case, rounds, stalls=False, markers=0.05):
    """One-entry waves between larger ones on both ports of every slice.

    Each round is a run of one-entry quads, of one slot, of two slots in
    pairs or of two slots at random, then a wave of 7 to 32 beats. The chain
    rounds that come first send a wave of 10 to 12 beats, eight quads of
    (2, 0), one or two of (1, 0) and three of (2, 0), so that the first quad
    of the last wave waits for the buffer of the eight-quad wave while the
    wave before that is read. Primitives of (8, 0) are loaded while the quads
    run, so that their coefficient writes meet the reads.
    """
    rng = case.rng
    pool = [{} for _ in range(4)]
    for layout in SINGLE_LAYOUTS + LARGER_LAYOUTS:
        case.layout(*layout)
        for slice_index in range(4):
            count = 2 if layout in SINGLE_LAYOUTS else 1
            pool[slice_index][layout] = [case.primitive() for _ in range(count)]
    loaded = len(case.setup) - 1
    start = case.mark()

    # Chain rounds
    sequences = [[] for _ in range(4)]
    chains = [0] * 4
    for slice_index in range(4):
        singles = pool[slice_index]
        for _ in range(CHAIN_ROUNDS):
            layout, count = rng.choice(CHAIN_WAVES)
            sequences[slice_index] += singles[(1, 0)][:1] + pool[slice_index][layout] * count
            sequences[slice_index] += singles[(2, 0)][:1] * 8 + singles[(1, 0)][:1] * rng.randint(1, 2)
            sequences[slice_index] += singles[(2, 0)][1:] * 3
        chains[slice_index] = len(sequences[slice_index])

        # A run of one-entry quads, then one larger wave
        for _ in range(rounds):
            first, second = pool[slice_index][rng.choice(SINGLE_LAYOUTS)]
            count = rng.choice(SINGLE_COUNTS)
            mode = rng.random()
            for number in range(count):
                if mode < 0.5:
                    sequences[slice_index].append(first)
                elif mode < 0.75:
                    sequences[slice_index].append(first if number // 2 % 2 == 0 else second)
                else:
                    sequences[slice_index].append(rng.choice([first, second]))
            layout, count = rng.choice(LARGER_WAVES)
            sequences[slice_index] += pool[slice_index][layout] * count

    # Quads alternate between the two ports of each slice. The chain rounds
    # run with every shader port ready, so that the output FIFO stays empty.
    created = []
    for number in range(max(len(sequence) for sequence in sequences)):
        if stalls and number == max(chains):
            case.shader(SHD_AFTER_QUADS, ALL_SLICES, case.mark())
            case.shader(SHD_WAVE_ENDS, ALL_SLICES, 0)
        for slice_index, sequence in enumerate(sequences):
            if number < len(sequence):
                options = {"after": loaded, "barrier": 2} if number == 0 else {}
                coverage = 0 if rng.random() < markers else rng.randint(1, 15)
                created.append(case.quad(sequence[number], 2 * slice_index + number % 2,
                                         coverage=coverage, **options))
    end = case.mark()
    if stalls:
        case.shd[-1]["count"] = end

    # Coefficient writes while the quads run, each primitive read at the end
    case.layout(8, 0, sync=start)
    for number in range(HANDOVER_WRITERS):
        writer = case.primitive(sync=start + (end - start) * number // HANDOVER_WRITERS)
        created += case.spread(writer, [1, 1, 1, 1], ports="single")

    # Each primitive ends with its last quad
    finals = {}
    for quad in created:
        finals[quad.primitive.ident] = quad
    for slice_index in range(4):
        for primitives in pool[slice_index].values():
            for primitive in primitives:
                if primitive.ident not in finals:
                    finals[primitive.ident] = case.quad(primitive, 2 * slice_index)
    for quad in finals.values():
        quad.last = True


def single_readers(case):
    """Quads of (2, 0) and (1, 0) back to back on every slice while Ni = 8 writes wait."""
    case.layout(2, 0)
    reader = case.primitive()
    case.layout(1, 0)
    other = case.primitive()
    start = case.mark()

    # Runs of one slot, so that each quad follows the one before it from port 1
    for slice_index in range(4):
        number = 0
        while number < SINGLE_READS:
            run = case.rng.randint(8, 24)
            for _ in range(run):
                case.quad(reader, 2 * slice_index + number % 2)
                number += 1
            for _ in range(case.rng.randint(1, 8)):
                case.quad(other, 2 * slice_index + number % 2)
                number += 1
    end = case.mark()

    # Writes of every bank while the reads run
    case.layout(8, 0, sync=start)
    writers = [case.primitive(sync=start + (end - start) * number // SINGLE_WRITERS)
               for number in range(SINGLE_WRITERS)]
    for number, writer in enumerate(writers):
        case.spread(writer, [1, 1, 1, 1], ports="single", last_slice=number % 4)
    reader.quads[-1].last = True
    other.quads[-1].last = True


FLAT_ROUNDS = 14
FLAT_SLOTS = 60


def flat_singles(case):
    """One-entry waves around a flat-only wave whose flat words are still being read.

    Each round on every slice sends one to eight quads of (2, 0), (1, 0) or
    (0, 2), then one to eight (0, 1) quads of a slot that the slice has not
    kept, then one to eight quads of (1, 0) or (2, 0), then one to four quads
    of a larger layout. The (0, 1) wave closes before its flat words return,
    so its buffer cannot pass to a later wave until it is complete and read.
    """
    rng = case.rng
    pool = {}
    for layout in [(2, 0), (1, 0), (4, 0), (3, 0), (0, 2), (8, 0), (2, 2)]:
        case.layout(*layout)
        pool[layout] = case.primitive()
    case.layout(0, 1)
    fresh = [case.primitive() for _ in range(FLAT_SLOTS)]
    loaded = len(case.setup) - 1

    sequences = [[] for _ in range(4)]
    for slice_index in range(4):
        for number in range(FLAT_ROUNDS):
            sequences[slice_index] += [pool[rng.choice([(2, 0), (1, 0), (0, 2)])]] * rng.randint(1, 8)
            sequences[slice_index] += [fresh[(slice_index * FLAT_ROUNDS + number) % FLAT_SLOTS]] \
                * rng.randint(1, 8)
            sequences[slice_index] += [pool[rng.choice([(1, 0), (2, 0)])]] * rng.randint(1, 8)
            sequences[slice_index] += [pool[rng.choice([(4, 0), (3, 0), (8, 0), (2, 2), (1, 0)])]] \
                * rng.randint(1, 4)

    # Quads alternate between the two ports of each slice
    created = []
    for number in range(max(len(sequence) for sequence in sequences)):
        for slice_index, sequence in enumerate(sequences):
            if number < len(sequence):
                options = {"after": loaded, "barrier": 2} if number == 0 else {}
                coverage = 0 if rng.random() < 0.15 else rng.randint(1, 15)
                created.append(case.quad(sequence[number], 2 * slice_index + number % 2,
                                         coverage=coverage, **options))

    # Each primitive ends with its last quad
    finals = {}
    for quad in created:
        finals[quad.primitive.ident] = quad
    for primitive in list(pool.values()) + fresh:
        if primitive.ident not in finals:
            finals[primitive.ident] = case.quad(primitive, 0)
    for quad in finals.values():
        quad.last = True


# ----------------------------------------------------------------------------
# Quads without coefficient reads through the retire path
# ----------------------------------------------------------------------------

def no_reads(case):
    """Quads that need no coefficient reads, with every shader port ready."""

    # Long runs of quads that read nothing, offered on both ports of every slice
    case.layout(0, 0)
    for _ in range(3):
        primitive = case.primitive()
        case.spread(primitive, [40, 40, 40, 40], ports="both", end_markers=0.3,
                    last_slice=case.rng.randint(0, 3))

    # End markers of the largest layout read neither coefficients nor flat words
    case.layout(8, 4)
    primitive = case.primitive()
    case.spread(primitive, [40, 40, 40, 40], ports="both", end_markers=1.0)

    # One flat read a slice, then quads that keep the flat words
    case.layout(0, 4)
    for _ in range(2):
        primitive = case.primitive()
        case.spread(primitive, [40, 40, 40, 40], ports="both", end_markers=0.2)

    # Runs of markers and flat-free quads between twelve-component quads
    for _ in range(6):
        case.layout(8, 4)
        primitive = case.primitive()
        case.spread(primitive, [6, 6, 6, 6], ports="both", end_markers=0.5)
        case.layout(0, 0)
        primitive = case.primitive()
        case.spread(primitive, [12, 12, 12, 12], ports="both", end_markers=0.5)

    case.shader(SHD_AFTER_QUADS, ALL_SLICES, case.mark())
    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)


# ----------------------------------------------------------------------------
# Twelve-component quads behind quads of other layouts with flat components
# ----------------------------------------------------------------------------

ORDER_LAYOUTS = [(7, 4), (8, 3), (6, 4), (0, 4), (2, 2), (8, 2)]
ORDER_LIST = ([(1, layout, count) for layout in ORDER_LAYOUTS for count in (1, 2, 3)] +
              [(extra, layout, 2) for extra in range(2, 8) for layout in ORDER_LAYOUTS[:2]])
ORDER_GAP = 200
MIXED_LAYOUTS = [(6, 4), (7, 3), (8, 2), (7, 4), (8, 3)]
MIXED_ROUNDS = 12
STALL_SPAN = 100
STALL_SPANS = 40


def run_slices(case, sequences, after, gap=0, coverage=None):
    """Quads of the primitives in sequences[s], in order, on port 2s of every slice.

    The first quad of each slice waits for setup beat after, for every quad
    listed before it and then for gap cycles. The four first quads are listed
    together, so that no slice waits for the others.
    """
    created = [[] for _ in sequences]
    for slice_index, sequence in enumerate(sequences):
        created[slice_index].append(case.quad(sequence[0], 2 * slice_index, coverage=coverage,
                                              after=after, barrier=2, gap=gap))
    for number in range(1, max(len(sequence) for sequence in sequences)):
        for slice_index, sequence in enumerate(sequences):
            if number < len(sequence):
                created[slice_index].append(case.quad(sequence[number], 2 * slice_index,
                                                      coverage=coverage))

    # Each primitive serves one slice and ends with its last quad there
    finals = {}
    for quads in created:
        for quad in quads:
            finals[quad.primitive.ident] = quad
    for quad in finals.values():
        quad.last = True


def window_orders(case):
    """Twelve-component quads around quads of other layouts with flat components, every shader port ready."""

    # Slot 0 with Ni = 8 and Nf = 4, slot 1 with Ni = 7 and Nf = 4, from reset
    case.layout(8, 4)
    first = case.primitive()
    case.layout(7, 4)
    second = case.primitive()
    assert (first.slot, second.slot) == (0, 1)

    # The same order with 8 + k twelve-component quads and one to three quads of
    # another layout, chained on every slice. Each run of twelve-component quads
    # also ends the order before it.
    orders = [ORDER_LIST[number::4] for number in range(4)]

    # One twelve-component primitive for every slice, and one of each other layout it uses
    case.layout(8, 4)
    largest = [case.primitive() for _ in range(4)]
    others = {}
    for layout in ORDER_LAYOUTS:
        case.layout(*layout)
        for slice_index in range(4):
            if any(order[1] == layout for order in orders[slice_index]):
                others[slice_index, layout] = case.primitive()
    loaded = len(case.setup) - 1

    # Slice 0 alone: 9 quads of slot 0, 2 of slot 1 and 4 of slot 0, each
    # presented once the one before is accepted. No coefficient write runs.
    for number in range(9):
        case.quad(first, 0, coverage=0xF, after=loaded, gap=RATE_SETTLE if number == 0 else 0)
    for number in range(2):
        case.quad(second, 0, coverage=0xF, last=number == 1)
    for number in range(4):
        case.quad(first, 0, coverage=0xF, last=number == 3)

    # The chains wait until the last wave above has timed out and been read
    sequences = [[] for _ in range(4)]
    for slice_index in range(4):
        for extra, layout, count in orders[slice_index]:
            sequences[slice_index] += [largest[slice_index]] * (8 + extra)
            sequences[slice_index] += [others[slice_index, layout]] * count
        sequences[slice_index] += [largest[slice_index]] * 4
    run_slices(case, sequences, loaded, gap=ORDER_GAP, coverage=0xF)

    case.status(held=0, sync=case.mark(), gap=RATE_SETTLE)


def window_mixed(case):
    """Runs of twelve-component quads and of layouts with 10 or 11 components, under shader stalls."""

    # Two twelve-component slots and one slot of each other layout for every slice
    case.layout(8, 4)
    largest = [[case.primitive() for _ in range(2)] for _ in range(4)]
    others = [[] for _ in range(4)]
    for layout in MIXED_LAYOUTS:
        case.layout(*layout)
        for slice_index in range(4):
            others[slice_index].append(case.primitive())
    loaded = len(case.setup) - 1

    # A full wave and one or two quads more, then one or two quads of another layout
    sequences = [[] for _ in range(4)]
    for _ in range(MIXED_ROUNDS):
        for slice_index in range(4):
            sequences[slice_index] += [case.rng.choice(largest[slice_index])] * case.rng.randint(9, 10)
            sequences[slice_index] += [case.rng.choice(others[slice_index])] * case.rng.randint(1, 2)
    for slice_index in range(4):
        for primitive in largest[slice_index] + others[slice_index]:
            if all(other.ident != primitive.ident for other in sequences[slice_index]):
                sequences[slice_index].append(primitive)
    run_slices(case, sequences, loaded)

    # Random back-pressure on one slice at a time
    for span in range(STALL_SPANS):
        case.shader(SHD_RANDOM, 1 << (span % 4), STALL_SPAN)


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

    limits(case)
    case.status(held=0, sync=case.mark(), gap=TIMEOUT_GAP)
    return case


# ----------------------------------------------------------------------------
# Adder and multiplier limits on every slice, component and pixel
# ----------------------------------------------------------------------------

def pack_float(sign, exponent, significand):
    """Bits of sign x significand x 2^(exponent - 23), significand in [2^23, 2^24)."""
    assert 1 << 23 <= significand < 1 << 24 and -126 <= exponent <= 127
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def cancellation_pairs(rng):
    """Differences of nearby values that leave 0 to 24 leading zeros in the sum."""
    pairs = []

    # Equal exponents: the difference has 1 to 23 leading zeros
    for zeros in range(1, 24):
        for single in (True, False):
            low = 1 << (23 - zeros)
            difference = low if single else rng.randrange(low, 2 * low)
            smaller = rng.randrange(1 << 23, (1 << 24) - difference)
            exponent = rng.randint(-100, 100)
            sign = rng.getrandbits(1)
            pairs.append((pack_float(sign, exponent, smaller + difference),
                          pack_float(1 - sign, exponent, smaller)))

    # Exponents one apart: 2L - S leaves 0 to 24 leading zeros
    for zeros in range(0, 25):
        for single in (True, False):
            low = 1 << (24 - zeros)
            difference = low if single else rng.randrange(low, min(2 * low, 3 << 23))
            first = max(1 << 23, (1 << 24) - difference)
            last = min(1 << 24, (1 << 25) - difference)
            smaller = rng.randrange(first, last)
            if (smaller + difference) % 2:
                smaller += 1 if smaller + 1 < last else -1
            larger = (smaller + difference) // 2
            exponent = rng.randint(-100, 100)
            sign = rng.getrandbits(1)
            pairs.append((pack_float(sign, exponent, larger),
                          pack_float(1 - sign, exponent - 1, smaller)))
    return pairs


def limit_pairs(rng):
    """Exact zeros, overflow, flush, ties, special and far-apart operands of one add."""
    largest = 0x7F7FFFFF
    pairs = [
        # Exact zeros and signed zeros
        (0x3FC00000, 0xBFC00000), (0xC1234567, 0x41234567),
        (0x00800000, 0x80800000), (0x7F7FFFFF, 0xFF7FFFFF),
        (0x00000000, 0x80000000), (0x80000000, 0x80000000),
        (0x80000000, 0x00000000), (0x00000000, 0x00000000),
        # Overflow, by carry and by rounding, and just short of it
        (largest, largest), (0xFF7FFFFF, 0xFF7FFFFF),
        (0x7F000000, 0x7F000000), (0x7F7FFFFF, 0x73000000),
        (0xFF7FFFFF, 0xF3000000), (0x7F7FFFFF, 0x72FFFFFF),
        (0x7F7FFFFE, 0x73000000), (0x7F7FFFFF, 0xF3000000),
        # Flush: at 2^-126, just below, far below, and same-sign tiny sums
        (0x01000000, 0x80800000), (0x01000000, 0x80800001),
        (0x00800001, 0x80800000), (0x00FFFFFF, 0x80800000),
        (0x81000001, 0x00800001), (0x00800000, 0x00800000),
        (0x01400000, 0x81000000), (0x01000001, 0x81000000),
        # Ties to even, down and up, with and without a carry
        (0x3F800000, 0x33800000), (0x3F800001, 0x33800000),
        (0x3F800000, 0xB3000000), (0x4B000000, 0x3F000000),
        (0x4B000001, 0x3F000000), (0xBFFFFFFF, 0xB4000000),
        # NaN and infinite operands
        (0x7F800000, 0xFF800000), (0x7F800000, 0x7F800000),
        (0xFF800000, 0x3F800000), (0x3F800000, 0x7F800000),
        (0x7FC00000, 0x3F800000), (0x3F800000, 0xFF800001),
        (0x7F800001, 0xFF800000),
        # Subnormal operands read as zero
        (0x00000001, 0x3F800000), (0xBF800000, 0x807FFFFF),
        (0x00400000, 0x80400000), (0x807FFFFF, 0x807FFFFF),
        (0x00000001, 0x00800000),
    ]

    # Ties at every alignment distance
    for distance in range(1, 25, 3):
        larger = rng.randrange(1 << 23, 1 << 24)
        smaller = (rng.randrange(1 << 23, 1 << 24) >> distance << distance) | (1 << (distance - 1))
        exponent = rng.randint(-60, 60)
        sign = rng.getrandbits(1)
        pairs.append((pack_float(sign, exponent, larger),
                      pack_float(sign ^ (distance % 2), exponent - distance, smaller)))

    # Random operands far apart and near the flush threshold
    for distance in [2, 5, 11, 23, 24, 25, 26, 27, 28, 40]:
        exponent = rng.randint(-80, 80)
        pairs.append((pack_float(rng.getrandbits(1), exponent, rng.randrange(1 << 23, 1 << 24)),
                      pack_float(rng.getrandbits(1), exponent - distance, rng.randrange(1 << 23, 1 << 24))))
    for _ in range(8):
        pairs.append((pack_float(0, rng.randint(-126, -124), rng.randrange(1 << 23, 1 << 24)),
                      pack_float(1, rng.randint(-126, -124), rng.randrange(1 << 23, 1 << 24))))
    return pairs


def product_cases():
    """(a, x0) pairs: overflow exactly at 2^128, by rounding and just short, ties."""
    cases = [
        (0x7F000000, 2), (0xFF000000, 2), (0x7F000000, -2), (0x7EFFFFFF, 2),
        (0x7EAAAAAA, 3), (0x7EAAAAAB, 3), (0x7F7FFFFF, -2048), (0x7F7FFFFF, 1),
        (0x3F800001, 3), (0x3F800003, 3), (0xBF800001, -5), (0x3F800001, 2047),
        (0x00800000, 1), (0x00800001, -1),
    ]

    # Products that reach 2^128 only by rounding up, and the next value below
    found = 0
    for factor in range(3, 2048, 2):
        shift = factor.bit_length() - 1
        significand = -(-(((1 << 25) - 1) << (shift - 1)) // factor)
        if significand * factor < 1 << (24 + shift) and found < 4:
            for value in (significand, significand - 1):
                cases.append((pack_float(0, 127 - shift, value), factor))
            found += 1
    return cases


def limits(case):
    pairs = cancellation_pairs(case.rng) + limit_pairs(case.rng)

    # Each pair (p, q) reaches every adder of both components on every slice.
    # (p, q, 0) at (1, 1) feeds a + b and a x0 + b y0, (q, 0, p) feeds
    # (a x0 + b y0) + c at (1, 1) and v0 + a, v0 + (a + b) at (0, 0), and
    # (0, q, p) feeds v0 + b and v0 + (a + b) at (0, 0).
    case.layout(6, 0)
    for number, (left, right) in enumerate(pairs):
        if number % 2:
            left, right = right, left
        sets = [(left, right, 0), (right, 0, left), (0, right, left)]
        primitive = case.primitive(components=[sets[k // 2] for k in range(6)])
        for slice_index in range(4):
            case.quad(primitive, 2 * slice_index, x=1, y=1)
            case.quad(primitive, 2 * slice_index + 1, x=0, y=0)
        primitive.quads[-1].last = True

    # Products a x0 and b y0, each alone in v0
    case.layout(4, 0)
    products = product_cases()
    for number, (value, factor) in enumerate(products):
        other_value, other_factor = products[(number + 1) % len(products)]
        sets = [(value, 0, 0), (0, other_value, 0)]
        primitive = case.primitive(components=[sets[k // 2] for k in range(4)])
        for slice_index in range(4):
            case.quad(primitive, 2 * slice_index + slice_index % 2, x=factor, y=other_factor)
        primitive.quads[-1].last = True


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
