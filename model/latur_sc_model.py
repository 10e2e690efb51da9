"""Latur-SC reference model"""
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import ATAN_BASE, ATAN_DELTA, RECIP_SEED, SQRT_HALF_RECIP, SQRT_SEED  # noqa: E402

POSITION_BITS = 24
POSITION_MASK = (1 << POSITION_BITS) - 1
NEAR_LIMIT = 1 << 22
FRACTION_BITS = 6
TILE_SPAN = 7


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Geometry:
    """Static geometry registers, named as the mapper's inputs."""

    FIELDS = ("beam_scale", "beam_offset", "elev_scale", "elev_offset", "range_scale",
              "range_offset", "beam_count", "elev_count", "range_count")

    def __init__(self, beam_scale, beam_offset, elev_scale, elev_offset, range_scale,
                 range_offset, beam_count, elev_count, range_count):
        self.beam_scale = beam_scale & 0xFFFF
        self.beam_offset = to_signed(beam_offset, 16)
        self.elev_scale = elev_scale & 0xFFFF
        self.elev_offset = to_signed(elev_offset, 16)
        self.range_scale = range_scale & 0xFFFF
        self.range_offset = to_signed(range_offset, 16)
        self.beam_count = beam_count & 0xFF
        self.elev_count = elev_count & 0xFF
        self.range_count = range_count & 0xFF

    @classmethod
    def from_any(cls, geometry):
        if isinstance(geometry, cls):
            return geometry
        return cls(**{name: geometry[name] for name in cls.FIELDS})

    def as_dict(self):
        return {name: getattr(self, name) for name in self.FIELDS}

    def __repr__(self):
        return "Geometry(%s)" % ", ".join("%s=%d" % item for item in self.as_dict().items())


def floor_log2(value):
    return value.bit_length() - 1


def reciprocal(az):
    # Normalize depth and take one Newton step
    p = floor_log2(az)
    mz = (az << (22 - p)) & ((1 << 23) - 1)
    index = (mz >> 15) & 0x7F
    y0 = RECIP_SEED[index]
    m17 = mz >> 6
    e18 = (m17 * y0) >> 15
    d = (1 << 18) - e18
    y1 = (y0 * d) >> 15
    return p, mz, y0, e18, d, y1


def arctangent(t, negative):
    index = (t >> 10) & 0x7F
    fraction = t & 0x3FF
    magnitude = ATAN_BASE[index] + ((ATAN_DELTA[index] * fraction) >> 10)
    return -magnitude if negative else magnitude


def square_root(s):
    # Normalize to [1, 4) and take one Newton step
    if s == 0:
        return 0, 0, None
    k = floor_log2(s) >> 1
    ms = s << (38 - 2 * k)
    j = (ms >> 33) & 0x7F
    m18 = ms >> 22
    seed = SQRT_SEED[j]
    residue = (m18 << 16) - seed * seed
    correction = (residue * SQRT_HALF_RECIP[j]) >> 30
    r1 = (seed << 2) + correction
    return r1, k, j


def map_pixel(x, y, z, geometry, tile_beam, tile_elev):
    """Map one position (24-bit raw values, 12 fraction bits) to cell and fractions.

    The reciprocal fields (p to y1) are meaningful only when zpos and near hold,
    the cell fields (range and the fractions) only when inside holds, and
    beam_rel and elev_rel only when in_tile holds.
    """
    geometry = Geometry.from_any(geometry)
    x = to_signed(x, POSITION_BITS)
    y = to_signed(y, POSITION_BITS)
    z = to_signed(z, POSITION_BITS)

    # Magnitudes and signs
    ax = abs(x)
    ay = abs(y)
    az = abs(z)
    sx = x < 0
    sy = y < 0
    near = ax < NEAR_LIMIT and ay < NEAR_LIMIT and az < NEAR_LIMIT
    zpos = z > 0
    valid = near and zpos

    # Reciprocal of depth
    if valid:
        p, mz, y0, e18, d, y1 = reciprocal(az)
    else:
        p, mz, y0, e18, d, y1 = 0, 0, 0, 0, 0, 0

    # Ratios and arctangents
    tx = (ax * y1) >> (p + 2)
    ty = (ay * y1) >> (p + 2)
    overx = tx >= (1 << 17)
    overy = ty >= (1 << 17)
    angle_x = arctangent(tx, sx)
    angle_y = arctangent(ty, sy)

    # Range by square root
    qx = ax >> 4
    qy = ay >> 4
    qz = az >> 4
    s = qx * qx + qy * qy + qz * qz
    r1, k, j = square_root(s)

    # Indices with six fraction bits
    bi = ((angle_x * geometry.beam_scale) >> 19) + geometry.beam_offset
    ei = ((angle_y * geometry.elev_scale) >> 19) + geometry.elev_offset
    ri = ((r1 * geometry.range_scale) >> (32 - k)) + geometry.range_offset

    # Inside-volume test
    beam_limit = (geometry.beam_count - 1) << FRACTION_BITS
    elev_limit = (geometry.elev_count - 1) << FRACTION_BITS
    range_limit = (geometry.range_count - 1) << FRACTION_BITS
    inside = (valid and not overx and not overy
              and 0 <= bi < beam_limit and 0 <= ei < elev_limit and 0 <= ri < range_limit)

    # Cell and tile test
    beam = bi >> FRACTION_BITS
    elev = ei >> FRACTION_BITS
    cell_range = ri >> FRACTION_BITS
    beam_rel = beam - (tile_beam & 0xFF)
    elev_rel = elev - (tile_elev & 0xFF)
    in_tile = inside and 0 <= beam_rel < TILE_SPAN and 0 <= elev_rel < TILE_SPAN

    return {
        "inside": inside,
        "in_tile": in_tile,
        "beam": beam,
        "elev": elev,
        "beam_rel": beam_rel,
        "elev_rel": elev_rel,
        "range": cell_range,
        "beam_frac": bi & 0x3F,
        "elev_frac": ei & 0x3F,
        "range_frac": ri & 0x3F,
        "near": near,
        "zpos": zpos,
        "p": p,
        "mz": mz,
        "y0": y0,
        "e18": e18,
        "d": d,
        "y1": y1,
        "tx": tx,
        "ty": ty,
        "overx": overx,
        "overy": overy,
        "angle_x": angle_x,
        "angle_y": angle_y,
        "s": s,
        "k": k,
        "j": j,
        "r1": r1,
        "bi": bi,
        "ei": ei,
        "ri": ri,
    }


def interpolate(corners, fb, fe, fr):
    """Trilinear interpolation of corners[db][de][dr] with one final round half up."""
    v = [[corners[db][de][0] * (64 - fr) + corners[db][de][1] * fr for de in range(2)]
         for db in range(2)]
    w = [v[db][0] * (64 - fe) + v[db][1] * fe for db in range(2)]
    u = w[0] * (64 - fb) + w[1] * fb
    return (u + (1 << 17)) >> 18


# Stream format

TAG_FULL = 0xC0
TAG_RECT = 0xCA
TILE_BEATS = 512
TILE_LINES = 8
LINE_SAMPLES = 128
PIXELS_PER_BEAT = 4


class Plane:
    """Plane registers of a FULL packet: geometry, origin and the column and row steps."""

    def __init__(self, geometry, origin, column_step, row_step):
        self.geometry = Geometry.from_any(geometry)
        self.origin = tuple(value & POSITION_MASK for value in origin)
        self.column_step = tuple(value & POSITION_MASK for value in column_step)
        self.row_step = tuple(value & POSITION_MASK for value in row_step)

    def position(self, column, row):
        return tuple((o + column * u + row * v) & POSITION_MASK
                     for o, u, v in zip(self.origin, self.column_step, self.row_step))


class Rectangle:
    def __init__(self, first_column, first_row, width, height):
        self.first_column = first_column
        self.first_row = first_row
        self.width = width
        self.height = height

    @property
    def pixels(self):
        return self.width * self.height

    def __repr__(self):
        return "Rectangle(%d, %d, %d, %d)" % (self.first_column, self.first_row, self.width, self.height)


def tile_beat_line(beat):
    group = beat >> 5
    word_pair = (beat >> 2) & 7
    line = beat & 3
    beam = ((group >> 2) << 1) | (line >> 1)
    elev = ((group & 3) << 1) | (line & 1)
    return beam, elev, word_pair


def config_header(tag, rectangle, tile_beam=0, tile_elev=0, reuse=0):
    word = (tag & 0xFF) << 120
    word |= (reuse & 1) << 112
    word |= (tile_elev & 0xFF) << 72
    word |= (tile_beam & 0xFF) << 64
    word |= (rectangle.height & 0xFFFF) << 48
    word |= (rectangle.width & 0xFFFF) << 32
    word |= (rectangle.first_row & 0xFFFF) << 16
    word |= rectangle.first_column & 0xFFFF
    return word


def config_plane_word(tag, count, scale, offset, vector):
    word = (tag & 0xFF) << 120
    word |= (count & 0xFF) << 112
    word |= (scale & 0xFFFF) << 96
    word |= (offset & 0xFFFF) << 80
    word |= (vector[2] & POSITION_MASK) << 48
    word |= (vector[1] & POSITION_MASK) << 24
    word |= vector[0] & POSITION_MASK
    return word


def full_packet(plane, rectangle, tile_beam=0, tile_elev=0, reuse=0):
    """Four configuration beats as (tuser, tlast, tdata)."""
    g = plane.geometry
    words = [
        config_header(TAG_FULL, rectangle, tile_beam, tile_elev, reuse),
        config_plane_word(0xC1, g.beam_count, g.beam_scale, g.beam_offset, plane.origin),
        config_plane_word(0xC2, g.elev_count, g.elev_scale, g.elev_offset, plane.column_step),
        config_plane_word(0xC3, g.range_count, g.range_scale, g.range_offset, plane.row_step),
    ]
    return [(1, int(n == 3), word) for n, word in enumerate(words)]


def rect_packet(rectangle, tile_beam=0, tile_elev=0, reuse=0):
    return [(1, 1, config_header(TAG_RECT, rectangle, tile_beam, tile_elev, reuse))]


def tile_packet(sample, tile_beam, tile_elev):
    """512 tile beats; sample(beam, elev, range) gives the absolute sample value."""
    beats = []
    for beat in range(TILE_BEATS):
        beam, elev, word_pair = tile_beat_line(beat)
        data = 0
        for j in range(16):
            data |= (sample(tile_beam + beam, tile_elev + elev, 16 * word_pair + j) & 0xFF) << (8 * j)
        beats.append((0, int(beat == TILE_BEATS - 1), data))
    return beats


def decode_header(word):
    return {
        "tag": (word >> 120) & 0xFF,
        "reuse": (word >> 112) & 1,
        "tile_elev": (word >> 72) & 0xFF,
        "tile_beam": (word >> 64) & 0xFF,
        "rectangle": Rectangle(word & 0xFFFF, (word >> 16) & 0xFFFF,
                               (word >> 32) & 0xFFFF, (word >> 48) & 0xFFFF),
    }


def decode_plane_word(word):
    return ((word >> 112) & 0xFF, (word >> 96) & 0xFFFF, to_signed(word >> 80, 16),
            (word & POSITION_MASK, (word >> 24) & POSITION_MASK, (word >> 48) & POSITION_MASK))


class UnknownSample(Exception):
    """A job read a tile word that was never written since the model started."""


class Tile:
    def __init__(self, number, tile_beam, tile_elev):
        self.number = number
        self.half = number & 1
        self.tile_beam = tile_beam
        self.tile_elev = tile_elev
        self.error = False


class Job:
    def __init__(self, plane, rectangle, tile, packet_index):
        self.plane = plane
        self.rectangle = rectangle
        self.tile = tile
        self.packet_index = packet_index
        self.pixels = []
        self.out_of_tile = False

    @property
    def error(self):
        return self.out_of_tile or self.tile.error


class StreamModel:
    """Input beats in, output beats out, independent of timing.

    Feed beats with feed(); output beats collect in output as
    (tdata, tkeep, tlast, tuser). Bytes beyond tkeep are zero.
    """

    def __init__(self):
        self.halves = [[-1] * (TILE_LINES * TILE_LINES * LINE_SAMPLES) for _ in range(2)]
        self.reset()

    def reset(self):
        # Keep the tile buffer contents, which reset does not clear
        self.plane = None
        self.tiles_started = 0
        self.recent_tile = None
        self.waiting_job = None
        self.packet = None
        self.beat_index = 0
        self.config_words = []
        self.writing_tile = None
        self.packet_count = 0
        self.planes_loaded = 0
        self.jobs = []
        self.dropped = []
        self.output = []

    def forget_tile_buffer(self):
        for half in self.halves:
            half[:] = [-1] * len(half)

    # Packet framing

    def feed(self, beats):
        for beat in beats:
            self.feed_beat(*beat)
        return self.output

    def feed_beat(self, tuser, tlast, data):
        if self.packet is None:
            self.start_packet(tuser, tlast, data)
        elif self.packet == "discard":
            pass
        elif self.packet == "full":
            self.full_beat(tlast, data)
        elif self.packet == "tile":
            self.tile_beat(tlast, data)
        self.beat_index += 1
        if tlast:
            self.end_packet()

    def end_packet(self):
        self.packet = None
        self.beat_index = 0
        self.config_words = []
        self.packet_count += 1

    def discard(self, reason):
        self.dropped.append((self.packet_count, reason))
        self.packet = "discard"

    def start_packet(self, tuser, tlast, data):
        self.beat_index = 0
        if not tuser:
            if self.waiting_job is None:
                self.discard("tile packet with no job waiting")
                return
            self.packet = "tile"
            self.writing_tile = self.waiting_job.tile
            self.tile_beat(tlast, data)
            return

        if self.waiting_job is not None:
            self.discard("configuration while a tile is awaited")
            return
        tag = (data >> 120) & 0xFF
        if tag == TAG_RECT:
            if not tlast:
                self.discard("RECT longer than one beat")
                return
            if self.plane is None:
                self.dropped.append((self.packet_count, "RECT without a valid plane"))
                return
            self.add_job(decode_header(data), self.plane)
        elif tag == TAG_FULL:
            # Invalidate the plane as soon as a FULL header is taken
            self.plane = None
            self.config_words = [data]
            if tlast:
                self.dropped.append((self.packet_count, "FULL ended on beat 1"))
                return
            self.packet = "full"
        else:
            self.discard("unknown tag %02x" % tag)

    def full_beat(self, tlast, data):
        tag = (data >> 120) & 0xFF
        expected = TAG_FULL + self.beat_index
        if tag != expected:
            self.discard("FULL beat %d tag %02x" % (self.beat_index + 1, tag))
            return
        self.config_words.append(data)
        if self.beat_index < 3:
            if tlast:
                self.dropped.append((self.packet_count, "FULL ended on beat %d" % (self.beat_index + 1)))
            return
        if not tlast:
            self.discard("FULL longer than four beats")
            return
        counts = []
        scales = []
        offsets = []
        vectors = []
        for word in self.config_words[1:]:
            count, scale, offset, vector = decode_plane_word(word)
            counts.append(count)
            scales.append(scale)
            offsets.append(offset)
            vectors.append(vector)
        geometry = Geometry(scales[0], offsets[0], scales[1], offsets[1], scales[2], offsets[2],
                            counts[0], counts[1], counts[2])
        self.plane = Plane(geometry, vectors[0], vectors[1], vectors[2])
        self.planes_loaded += 1
        self.add_job(decode_header(self.config_words[0]), self.plane)

    # Jobs and tiles

    def add_job(self, header, plane):
        if header["reuse"]:
            if self.recent_tile is None:
                self.dropped.append((self.packet_count, "reuse without a valid tile"))
                return
            job = Job(plane, header["rectangle"], self.recent_tile, self.packet_count)
            self.run_job(job)
            return
        tile = Tile(self.tiles_started, header["tile_beam"], header["tile_elev"])
        self.tiles_started += 1
        self.waiting_job = Job(plane, header["rectangle"], tile, self.packet_count)

    def tile_beat(self, tlast, data):
        if self.writing_tile is None:
            return
        memory = self.halves[self.writing_tile.half]
        beam, elev, word_pair = tile_beat_line(self.beat_index)
        base = (beam * TILE_LINES + elev) * LINE_SAMPLES + 16 * word_pair
        for j in range(16):
            memory[base + j] = (data >> (8 * j)) & 0xFF
        last_beat = self.beat_index == TILE_BEATS - 1
        if tlast and not last_beat:
            self.writing_tile.error = True
        if tlast or last_beat:
            if not tlast:
                self.writing_tile.error = True
                self.packet = "discard"
            self.complete_tile()

    def complete_tile(self):
        job = self.waiting_job
        self.recent_tile = self.writing_tile
        self.writing_tile = None
        self.waiting_job = None
        self.run_job(job)

    def sample(self, half, beam_rel, elev_rel, sample_range):
        value = self.halves[half][(beam_rel * TILE_LINES + elev_rel) * LINE_SAMPLES + sample_range]
        if value < 0:
            raise UnknownSample("half %d beam %d elevation %d range %d" % (half, beam_rel, elev_rel, sample_range))
        return value

    def run_job(self, job):
        tile = job.tile
        rectangle = job.rectangle
        for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
            for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
                x, y, z = job.plane.position(column, row)
                m = map_pixel(x, y, z, job.plane.geometry, tile.tile_beam, tile.tile_elev)
                if not m["inside"]:
                    job.pixels.append(0)
                    continue
                if not m["in_tile"]:
                    job.out_of_tile = True
                    job.pixels.append(0)
                    continue
                corners = [[[self.sample(tile.half, m["beam_rel"] + db, m["elev_rel"] + de, m["range"] + dr)
                             for dr in range(2)] for de in range(2)] for db in range(2)]
                job.pixels.append(interpolate(corners, m["beam_frac"], m["elev_frac"], m["range_frac"]))
        self.jobs.append(job)
        self.output.extend(pack_pixels(job.pixels, job.error))


def corner_banks(mapped, half=0):
    """Bank index to word address for the eight corners of an in-tile pixel."""
    words = {}
    for db in range(2):
        for de in range(2):
            beam = mapped["beam_rel"] + db
            elev = mapped["elev_rel"] + de
            for sample_range in (mapped["range"], mapped["range"] + 1):
                word = sample_range >> 3
                bank = ((beam & 1) << 2) | ((elev & 1) << 1) | (word & 1)
                words[bank] = (half << 7) | ((beam >> 1) << 5) | ((elev >> 1) << 3) | (word >> 1)
    return words


def conflict_cycles(bank_needs):
    """Extra cycles of one group under the longest conflict-free prefix rule."""
    extra = 0
    remaining = [need for need in bank_needs if need is not None]
    while remaining:
        taken = {}
        issued = 0
        for need in remaining:
            if any(bank in taken and taken[bank] != word for bank, word in need.items()):
                break
            taken.update(need)
            issued += 1
        remaining = remaining[issued:]
        if remaining:
            extra += 1
    return extra


def pack_pixels(pixels, error):
    beats = []
    for start in range(0, len(pixels), PIXELS_PER_BEAT):
        chunk = pixels[start:start + PIXELS_PER_BEAT]
        data = 0
        for n, value in enumerate(chunk):
            data |= value << (8 * n)
        last = start + PIXELS_PER_BEAT >= len(pixels)
        keep = (1 << len(chunk)) - 1
        beats.append((data, keep, int(last), int(last and error)))
    return beats


def run_stream(beats, model=None):
    """Expected output beats for a beat sequence, from the reset state unless a model is given."""
    model = model or StreamModel()
    model.feed(beats)
    return model.output


# Self-check

def check_widths():
    """Exhaust the Newton steps over their normalized inputs and check the stated widths."""
    largest_y1 = 0
    for mz in range(1 << 22, 1 << 23):
        index = (mz >> 15) & 0x7F
        y0 = RECIP_SEED[index]
        e18 = ((mz >> 6) * y0) >> 15
        y1 = (y0 * ((1 << 18) - e18)) >> 15
        largest_y1 = max(largest_y1, y1)
    assert largest_y1 < 1 << 18, largest_y1
    print(f"reciprocal: largest y1 {largest_y1} fits 18 bits")

    largest_r1 = 0
    for m18 in range(1 << 16, 1 << 18):
        j = m18 >> 11
        seed = SQRT_SEED[j]
        r1 = (seed << 2) + ((((m18 << 16) - seed * seed) * SQRT_HALF_RECIP[j]) >> 30)
        largest_r1 = max(largest_r1, r1)
    assert largest_r1 < 1 << 19, largest_r1
    print(f"square root: largest r1 {largest_r1} fits 19 bits")


def check_accuracy(count=200000, seed=1):
    """Compare the indices with floating point over random positions inside the reference volume."""
    rng = random.Random(seed)
    scale = round(63 / (math.pi / 3) * 512)
    geometry = Geometry(scale, 2016, scale, 2016, 4096, 0, 64, 64, 128)
    worst = {"bi": 0.0, "ei": 0.0, "ri": 0.0}
    inside = 0
    for _ in range(count):
        x = rng.randint(-(1 << 22) + 1, (1 << 22) - 1)
        y = rng.randint(-(1 << 22) + 1, (1 << 22) - 1)
        z = rng.randint(1, (1 << 22) - 1)
        if rng.random() < 0.5:
            x >>= rng.randint(0, 20)
            y >>= rng.randint(0, 20)
            z = max(1, z >> rng.randint(0, 20))
        m = map_pixel(x & POSITION_MASK, y & POSITION_MASK, z, geometry, 0, 0)
        if not m["inside"]:
            continue
        inside += 1
        exact = {
            "bi": (math.atan(x / z) * scale / 512 + 31.5) * 64,
            "ei": (math.atan(y / z) * scale / 512 + 31.5) * 64,
            "ri": math.sqrt(x * x + y * y + z * z) / 4096 * 64,
        }
        for key in worst:
            worst[key] = max(worst[key], abs(m[key] - exact[key]))
    print(f"accuracy over {inside} inside positions, worst error in 1/64 index steps: "
          + ", ".join(f"{key} {value:.2f}" for key, value in worst.items()))
    assert max(worst.values()) < 2.0, worst
    return worst


if __name__ == "__main__":
    check_widths()
    check_accuracy()
