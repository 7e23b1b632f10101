# ============================================================================
# atr_cases.py : testbench case builder and case file writer
# ============================================================================

import random

import atr_model
from atr_model import Ingest, Quad, ceil_half

TIMEOUT_GAP = 400

# Record fields as (low bit, width), shared with tb/atr_tb.sv
HEADER_FIELDS = {
    "setup_count": (0, 16),
    "quad_base":   (16, 20),
    "quad_count":  (36, 16),
    "beat_base":   (52, 20),
    "beat_count":  (72, 20),
    "wave_base":   (92, 20),
    "wave_count":  (112, 16),
    "stat_base":   (128, 20),
    "stat_count":  (148, 16),
    "shd_base":    (164, 20),
    "shd_count":   (184, 16),
    "prim_count":  (200, 20),
    "max_cycles":  (220, 20),
    "figures":     (240, 4),
    "determined":  (244, 1),
}

SETUP_FIELDS = {
    "data":         (0, 256),
    "last":         (256, 1),
    "gap":          (257, 16),
    "sync":         (273, 20),
    "reset":        (293, 1),
    "reset_cycles": (294, 8),
    "header":       (302, 1),
    "prim":         (303, 20),
    "has_previous": (323, 1),
    "previous":     (324, 20),
    "component":    (344, 1),
    "status":       (345, 1),
}

QUAD_FIELDS = {
    "port":      (0, 3),
    "slot":      (3, 7),
    "x":         (10, 12),
    "y":         (22, 12),
    "coverage":  (34, 4),
    "last":      (38, 1),
    "prim":      (39, 20),
    "has_wait":  (59, 1),
    "wait_beat": (60, 20),
    "hold":      (80, 1),
    "barrier":   (81, 2),
    "gap":       (83, 16),
    "beat_base": (99, 20),
    "ni":        (119, 4),
    "nf":        (123, 3),
    "epoch":     (126, 2),
    "probe":     (128, 2),
    "timeout":   (130, 1),
}

WAVE_FIELDS = {
    "slice":   (0, 2),
    "epoch":   (2, 2),
    "quads":   (4, 4),
    "ni":      (8, 4),
    "nf":      (12, 3),
    "stretch": (15, 6),
}

STAT_FIELDS = {
    "word":       (0, 64),
    "exact":      (64, 1),
    "no_length":  (65, 1),
    "epoch":      (66, 2),
    "first_prim": (68, 20),
    "prims":      (88, 8),
}

SHD_FIELDS = {
    "mode":  (0, 4),
    "value": (4, 4),
    "count": (8, 16),
}

SHD_FIXED = 0
SHD_UNTIL_STALL = 1
SHD_RANDOM = 2
SHD_AFTER_QUADS = 3
SHD_RANDOM_QUADS = 4
SHD_WAVE_ENDS = 5

FIGURE_WAVE_CYCLES = 1
FIGURE_LANES = 2
FIGURE_RATE = 4
MAX_STRETCH = 63


def pack(fields, **values):
    word = 0
    for name, value in values.items():
        low, width = fields[name]
        value = int(value)
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


# ----------------------------------------------------------------------------
# Random values
# ----------------------------------------------------------------------------

def normal_float(rng, low_exponent=-6, high_exponent=6):
    exponent = rng.randint(low_exponent, high_exponent) + 127
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    """One testbench run: setup stream, rasterizer quads and expectations."""

    def __init__(self, name, seed, max_cycles=30000):
        self.name = name
        self.rng = random.Random(seed)
        self.max_cycles = max_cycles
        self.ingest = Ingest()
        self.setup = []
        self.quads = []
        self.statuses = []
        self.shd = []
        self.figures = 0
        self.determined = True
        self.reset_pending = 0
        self.stretch_of = {}
        self.share_beats = False

    # Setup stream

    def _beat(self, data, last, gap=0, sync=0, **flags):
        record = {"data": data, "last": int(last), "gap": gap, "sync": sync}
        if self.reset_pending:
            record["reset"] = 1
            record["reset_cycles"] = self.reset_pending
            self.reset_pending = 0
        record.update(flags)
        self.setup.append(record)
        return len(self.setup) - 1

    def _packet(self, beats, gap=0, sync=0, first_flags=None, later_flags=None):
        # Every packet waits while the next slot in the ring is held
        first_flags = dict(first_flags or {})
        if "has_previous" not in first_flags and not first_flags.get("header"):
            previous = self.ingest.ring.get(self.ingest.sequence % atr_model.SLOTS, -1)
            if previous >= 0:
                first_flags["has_previous"] = 1
                first_flags["previous"] = previous
        indices = []
        for number, data in enumerate(beats):
            flags = dict(first_flags or {}) if number == 0 else dict((later_flags or {}).get(number, {}))
            indices.append(self._beat(data, number == len(beats) - 1,
                                      gap if number == 0 else 0,
                                      sync if number == 0 else 0, **flags))
        return indices

    def junk(self, bits):
        return self.rng.getrandbits(bits)

    def layout(self, ni, nf, extra_beats=0, gap=0, sync=0):
        data = 0x2 | (self.junk(4) << 4) | (ni << 8) | (nf << 12) | (self.junk(241) << 15)
        beats = [data] + [self.junk(256) for _ in range(extra_beats)]
        self.ingest.layout(beats)
        return self._packet(beats, gap, sync)[-1]

    def unknown(self, kind, beats=1, gap=0):
        data = [(self.junk(252) << 4) | kind] + [self.junk(256) for _ in range(beats - 1)]
        self.ingest.unknown()
        return self._packet(data, gap)[-1]

    def status(self, held=None, extra_beats=0, gap=0, sync=0):
        members = self.ingest.held_range()
        length_before = self.ingest.length_error
        word = self.ingest.status(held if held is not None else 0)
        index = len(self.statuses)
        self.statuses.append({
            "word": word,
            "exact": int(held is not None),
            "no_length": int(extra_beats > 0 and not length_before),
            "epoch": self.ingest.epoch,
            "first_prim": members[0] if members else 0,
            "prims": len(members),
        })
        data = [(self.junk(252) << 4) | 0x3] + [self.junk(256) for _ in range(extra_beats)]
        if extra_beats:
            self.ingest.length_error = True
        return self._packet(data, gap, sync, first_flags={"status": 1})[-1]

    def primitive(self, flats=None, components=None, beats=None, gap=0, sync=0):
        ni = self.ingest.ni
        nf = self.ingest.nf
        if flats is None:
            flats = [normal_float(self.rng) for _ in range(4)]
        flats = list(flats) + [self.junk(32) for _ in range(4 - len(flats))]
        for index in range(nf, 4):
            flats[index] = self.junk(32)
        if components is None:
            components = [tuple(normal_float(self.rng) for _ in range(3)) for _ in range(ni)]

        header = 0x1 | (self.junk(28) << 4) | (self.junk(96) << 160)
        for index, value in enumerate(flats):
            header |= value << (32 + 32 * index)
        data = [header]
        for beat in range(ceil_half(ni)):
            word = (self.junk(32) << 96) | (self.junk(32) << 224)
            for half in range(2):
                component = 2 * beat + half
                values = components[component] if component < ni else tuple(self.junk(32) for _ in range(3))
                for k, value in enumerate(values):
                    word |= value << (128 * half + 32 * k)
            data.append(word)

        expected = len(data)
        if beats is not None:
            while len(data) < beats:
                data.append(self.junk(256))
            data = data[:beats]

        primitive = self.ingest.primitive(data)
        header_flags = {"header": 1, "prim": primitive.ident}
        if primitive.previous >= 0:
            header_flags["has_previous"] = 1
            header_flags["previous"] = primitive.previous
        later = {number: {"component": 1} for number in range(1, min(len(data), expected))}
        indices = self._packet(data, gap, sync, header_flags, later)
        primitive.header_beat = indices[0]
        primitive.last_beat = indices[-1]
        return primitive

    def reset(self, cycles=4):
        """Assert reset before the next setup beat, which follows in the first cycle after it."""
        self.reset_pending = cycles
        self.ingest.new_epoch()

    def mark(self):
        """Quad count so far, for a setup beat that waits for those quads."""
        return len(self.quads)

    # Rasterizer

    def quad(self, primitive, port, x=None, y=None, coverage=None, last=False, after=None,
             hold=False, barrier=0, gap=0, timeout=False, probe=0, free=False):
        if x is None:
            x = self.rng.randint(-2048, 2047)
        if y is None:
            y = self.rng.randint(-2048, 2047)
        if coverage is None:
            coverage = self.rng.randint(1, 15)
        wait_beat = primitive.last_beat if after is None else max(primitive.last_beat, after)

        # Keep the slice's lane order where it decides a wave boundary
        if not free:
            layout = (primitive.ni, primitive.nf)
            fence = max([q.ident for q in self.quads if q.port == port and q.barrier] + [-1])
            for other in self.quads:
                if other.slice != port // 2 or other.port == port or other.ident <= fence:
                    continue
                if other.layout != layout or other.epoch != primitive.epoch or other.barrier:
                    barrier = max(barrier, 1)
        if timeout and barrier == 0:
            barrier = 1

        quad = Quad(len(self.quads), port, primitive, x, y, coverage, last, wait_beat,
                    hold, barrier, gap, timeout, probe, primitive.epoch)
        primitive.quads.append(quad)
        self.quads.append(quad)
        return quad

    def spread(self, primitive, counts, ports="both", last_slice=None, end_markers=0.0,
               coverage=None, offsets=None, lead=1, stretch=0, **options):
        """Quads of one primitive, counts[s] on slice s; the final one is its last quad.

        The options go to the first lead quads of each slice, and quad k of a
        slice takes offsets[k] in turn when offsets are given. A stretch above 0
        tags the waves of these quads for the bench's rate measurement.
        """
        created = []
        for slice_index, count in enumerate(counts):
            for number in range(count):
                if ports == "both":
                    port = 2 * slice_index + number % 2
                elif ports == "random":
                    port = 2 * slice_index + self.rng.randint(0, 1)
                else:
                    port = 2 * slice_index
                marker = self.rng.random() < end_markers
                x, y = offsets[number % len(offsets)] if offsets else (None, None)
                created.append(self.quad(primitive, port, x=x, y=y, coverage=0 if marker else coverage,
                                         **(options if number < lead else {})))
        if stretch:
            if not 0 < stretch <= MAX_STRETCH:
                raise ValueError(f"{self.name}: stretch {stretch} out of range")
            for quad in created:
                self.stretch_of[quad.ident] = stretch
        if last_slice is not None:
            owners = [q for q in created if q.slice == last_slice]
            chosen = owners[-1]
        else:
            chosen = created[-1]
        chosen.last = True
        return created

    def shader(self, mode, value, count):
        self.shd.append({"mode": mode, "value": value, "count": count})

    # Output

    def check(self):
        for primitive in self.ingest.primitives:
            lasts = [q for q in primitive.quads if q.last]
            if len(primitive.quads) and len(lasts) != 1:
                raise ValueError(f"{self.name}: primitive {primitive.ident} has {len(lasts)} last quads")
            if not primitive.quads:
                raise ValueError(f"{self.name}: primitive {primitive.ident} has no quads")

    def write(self, path, command):
        self.check()
        # Quads of one primitive at one offset can share their entries
        beats = []
        bases = {}
        for quad in self.quads:
            key = (quad.primitive.ident, quad.x, quad.y)
            if self.share_beats and key in bases:
                quad.beat_base = bases[key]
                continue
            quad.beat_base = len(beats)
            bases[key] = quad.beat_base
            beats.extend(atr_model.quad_entries(quad))
        waves = atr_model.pack_waves(self.quads)

        setup_words = [pack(SETUP_FIELDS, **record) for record in self.setup]
        quad_words = [pack(QUAD_FIELDS,
                           port=q.port, slot=q.primitive.slot, x=q.x & 0xFFF, y=q.y & 0xFFF,
                           coverage=q.coverage, last=int(q.last), prim=q.primitive.ident,
                           has_wait=1, wait_beat=q.wait_beat, hold=int(q.hold),
                           barrier=q.barrier, gap=q.gap, beat_base=q.beat_base,
                           ni=q.primitive.ni, nf=q.primitive.nf, epoch=q.epoch, probe=q.probe,
                           timeout=int(q.timeout))
                      for q in self.quads]
        wave_words = [pack(WAVE_FIELDS, slice=w.slice, epoch=w.epoch, quads=len(w.quads),
                           ni=w.ni, nf=w.nf, stretch=self.stretch_of.get(w.quads[0].ident, 0))
                      for w in waves]
        stat_words = [pack(STAT_FIELDS, **s) for s in self.statuses]
        shd_words = [pack(SHD_FIELDS, **s) for s in self.shd]

        sections = [setup_words, quad_words, beats, wave_words, stat_words, shd_words]
        bases = []
        position = 1
        for section in sections:
            bases.append(position)
            position += len(section)
        header = pack(HEADER_FIELDS,
                      setup_count=len(setup_words),
                      quad_base=bases[1], quad_count=len(quad_words),
                      beat_base=bases[2], beat_count=len(beats),
                      wave_base=bases[3], wave_count=len(wave_words),
                      stat_base=bases[4], stat_count=len(stat_words),
                      shd_base=bases[5], shd_count=len(shd_words),
                      prim_count=len(self.ingest.primitives),
                      max_cycles=self.max_cycles, figures=self.figures,
                      determined=int(self.determined))

        with open(path, "w") as handle:
            handle.write(f"// Generated by {command}, do not edit\n")
            handle.write(f"// Run {self.name}: {len(setup_words)} setup beats, {len(quad_words)} quads, "
                         f"{len(waves)} waves, {len(stat_words)} status words\n")
            handle.write(f"{header:x}\n")
            for section in sections:
                for word in section:
                    handle.write(f"{word:x}\n")
        return waves
