# ============================================================================
# atr_model.py : Calistoga-ATR reference model of packets, slots and waves
# ============================================================================

from dataclasses import dataclass, field

import atr_fp

SLOTS = 128
WAVE_QUADS = 8
MAX_NI = 8
MAX_NF = 4

PACKET_PRIMITIVE = 0x1
PACKET_LAYOUT = 0x2
PACKET_STATUS = 0x3


def ceil_half(count):
    return (count + 1) // 2


def entries_of(ni, nf):
    return ceil_half(ni) + ceil_half(nf)


def field_value(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Primitive:
    ident: int
    epoch: int
    sequence: int
    slot: int
    ni: int
    nf: int
    flats: list
    components: list
    header_beat: int = 0
    last_beat: int = 0
    previous: int = -1
    quads: list = field(default_factory=list)


@dataclass
class Quad:
    ident: int
    port: int
    primitive: Primitive
    x: int
    y: int
    coverage: int
    last: bool
    wait_beat: int
    hold: bool
    barrier: int
    gap: int
    timeout: bool
    probe: int
    epoch: int
    beat_base: int = 0

    @property
    def slice(self):
        return self.port // 2

    @property
    def layout(self):
        return (self.primitive.ni, self.primitive.nf)


@dataclass
class Wave:
    slice: int
    epoch: int
    quads: list
    ni: int
    nf: int


# ----------------------------------------------------------------------------
# Ingest
# ----------------------------------------------------------------------------

class Ingest:
    """Packet-level state of the top: layout, slot ring, errors and counts."""

    def __init__(self):
        self.epoch = 0
        self.primitives = []
        self.reset()

    def reset(self):
        self.ni = 0
        self.nf = 0
        self.length_error = False
        self.format_error = False
        self.sequence = 0
        self.ring = {}

    def new_epoch(self):
        self.epoch += 1
        self.reset()

    def primitive(self, beats):
        """Ingest a primitive packet given as a list of 256-bit beats."""
        header = beats[0]
        ni = self.ni
        nf = self.nf
        expected = 1 + ceil_half(ni)
        if len(beats) != expected:
            self.length_error = True

        flats = []
        for index in range(MAX_NF):
            value = field_value(header, 32 + 32 * index, 32)
            flats.append(value if index < nf else 0)

        components = []
        for index in range(ni):
            beat_number = 1 + index // 2
            if beat_number < min(len(beats), expected):
                low = 0 if index % 2 == 0 else 128
                beat = beats[beat_number]
                components.append(tuple(field_value(beat, low + 32 * k, 32) for k in range(3)))
            else:
                components.append((0, 0, 0))

        slot = self.sequence % SLOTS
        previous = self.ring.get(slot, -1)
        primitive = Primitive(len(self.primitives), self.epoch, self.sequence, slot,
                              ni, nf, flats, components, previous=previous)
        self.ring[slot] = primitive.ident
        self.primitives.append(primitive)
        self.sequence += 1
        return primitive

    def layout(self, beats):
        ni = field_value(beats[0], 8, 4)
        nf = field_value(beats[0], 12, 3)
        if ni > MAX_NI or nf > MAX_NF:
            self.format_error = True
        else:
            self.ni = ni
            self.nf = nf
        if len(beats) > 1:
            self.length_error = True

    def status(self, held):
        word = held & 0xFF
        word |= (self.sequence % SLOTS) << 8
        word |= int(self.length_error) << 16
        word |= int(self.format_error) << 17
        word |= self.ni << 18
        word |= self.nf << 22
        word |= (self.sequence % (1 << 32)) << 32
        return word

    def unknown(self):
        self.format_error = True

    def held_range(self):
        """Primitives of this epoch that may hold a slot now."""
        first = max(0, self.sequence - SLOTS)
        members = [p.ident for p in self.primitives
                   if p.epoch == self.epoch and p.sequence >= first]
        return members


# ----------------------------------------------------------------------------
# Shader beats
# ----------------------------------------------------------------------------

def quad_entries(quad):
    """The 256-bit wave entries of one quad, in beat order."""
    primitive = quad.primitive
    ni = primitive.ni
    nf = primitive.nf
    entries = []

    for entry in range(ceil_half(ni)):
        pixels = [[0, 0] for _ in range(4)]
        for half in range(2):
            component = 2 * entry + half
            if component >= ni:
                continue
            a, b, c = primitive.components[component]
            values = atr_fp.interpolate(a, b, c, quad.x, quad.y)
            for pixel in range(4):
                pixels[pixel][half] = values[pixel]
        entries.append(pack_pixels(pixels))

    for entry in range(ceil_half(nf)):
        lower = primitive.flats[2 * entry]
        upper = primitive.flats[2 * entry + 1] if 2 * entry + 1 < nf else 0
        entries.append(pack_pixels([[lower, upper]] * 4))

    return entries


def pack_pixels(pixels):
    beat = 0
    for pixel, (lower, upper) in enumerate(pixels):
        beat |= lower << (64 * pixel)
        beat |= upper << (64 * pixel + 32)
    return beat


# ----------------------------------------------------------------------------
# Wave packing
# ----------------------------------------------------------------------------

def pack_waves(quads, slices=4):
    """Waves of each slice, given quads in top acceptance order."""
    waves = []
    for slice_index in range(slices):
        open_quads = []
        open_epoch = None

        def close():
            if open_quads:
                ni, nf = open_quads[0].layout
                waves.append(Wave(slice_index, open_epoch, list(open_quads), ni, nf))
                open_quads.clear()

        for quad in quads:
            if quad.slice != slice_index:
                continue
            if quad.timeout or (open_epoch is not None and quad.epoch != open_epoch):
                close()
            if quad.coverage == 0:
                continue
            if open_quads and open_quads[0].layout != quad.layout:
                close()
            open_epoch = quad.epoch
            open_quads.append(quad)
            if len(open_quads) == WAVE_QUADS:
                close()
        close()
    return waves


def wave_beats(wave):
    """Beats of a wave as (data, first, last)."""
    if entries_of(wave.ni, wave.nf) == 0:
        return [(0, True, True)]
    data = [entry for quad in wave.quads for entry in quad_entries(quad)]
    return [(value, index == 0, index == len(data) - 1) for index, value in enumerate(data)]


def wave_mask(wave):
    mask = 0
    for lane, quad in enumerate(wave.quads):
        mask |= quad.coverage << (4 * lane)
    return mask
