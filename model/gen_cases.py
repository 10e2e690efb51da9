"""Latur-SC test vector generator"""
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from latur_sc_model import (PIXELS_PER_BEAT, TAG_FULL, TAG_RECT, Geometry, Plane, Rectangle,  # noqa: E402
                            StreamModel, arctangent, config_header, full_packet, map_pixel, reciprocal,
                            rect_packet, tile_packet)
from reference_set import (ANGLE_OFFSET, ANGLE_SCALE, BENCH_WINDOWS, POSITION_ONE, check_cut,  # noqa: E402
                           cut_window, plane_stream, random_sample, reference_geometry,
                           reference_planes, reference_sample, tile_origin)
import budget  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PITCH = POSITION_ONE // 4


def position(x, y, z):
    return tuple(round(value * POSITION_ONE) for value in (x, y, z))


def constant_depth_plane(geometry=None):
    geometry = geometry or reference_geometry()
    return Plane(geometry, position(-37, -37, 64), (PITCH, 0, 0), (0, PITCH, 0))


def azimuth_range_plane(geometry=None):
    geometry = geometry or reference_geometry()
    return Plane(geometry, position(-64, 0, 0), (PITCH, 0, 0), (0, 0, PITCH))


def job(rectangle, tile_beam=0, tile_elev=0, reuse=0, plane=None, sample=reference_sample):
    """Beats of one job: FULL when a plane is given, else RECT, and the tile unless reused."""
    if plane is not None:
        beats = full_packet(plane, rectangle, tile_beam, tile_elev, reuse)
    else:
        beats = rect_packet(rectangle, tile_beam, tile_elev, reuse)
    if not reuse:
        beats += tile_packet(sample, tile_beam, tile_elev)
    return beats


def tile_of_pixel(plane, column, row):
    x, y, z = plane.position(column, row)
    m = map_pixel(x, y, z, plane.geometry, 0, 0)
    if not m["inside"]:
        return None
    return tile_origin(m["beam"], m["elev"])


# Workload

def workload_windows():
    planes = reference_planes()
    return [(name, planes[name], BENCH_WINDOWS[name]) for name in planes]


def case_workload():
    beats = []
    for name, reference, window in workload_windows():
        print(f"  cutting {name} window", flush=True)
        tiles = cut_window(reference.plane, window)
        check_cut(reference.plane, window, tiles)
        beats += plane_stream(reference.plane, tiles)
    return beats


# Random jobs

def random_plane(rng):
    geometry = reference_geometry()
    if rng.random() < 0.25:
        geometry = Geometry(ANGLE_SCALE + rng.randint(-2000, 2000), ANGLE_OFFSET + rng.randint(-64, 64),
                            ANGLE_SCALE + rng.randint(-2000, 2000), ANGLE_OFFSET + rng.randint(-64, 64),
                            POSITION_ONE + rng.randint(-512, 512), rng.randint(-64, 64),
                            rng.randint(16, 64), rng.randint(16, 64), rng.randint(64, 128))
    center = (rng.uniform(-20, 20), rng.uniform(-20, 20), rng.uniform(8, 110))
    theta = rng.uniform(0, math.pi)
    phi = rng.uniform(0, 2 * math.pi)
    pitch = rng.choice((0.25, 0.25, 0.5, 1.0, 0.1))
    normal = (math.sin(theta) * math.cos(phi), math.sin(theta) * math.sin(phi), math.cos(theta))
    reference_axis = (1, 0, 0) if abs(normal[0]) < 0.9 else (0, 1, 0)
    first = cross(normal, reference_axis)
    first = scale(first, pitch / norm(first))
    second = cross(normal, first)
    origin = tuple(c - 32 * a - 32 * b for c, a, b in zip(center, first, second))
    return Plane(geometry, position(*origin), position(*first), position(*second))


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def norm(a):
    return math.sqrt(sum(value * value for value in a))


def scale(a, factor):
    return tuple(value * factor for value in a)


def random_rectangle(rng):
    if rng.random() < 0.1:
        width = rng.choice((0, 1, 2, 3, 5, 31))
        height = rng.choice((0, 1, 2, 7))
    else:
        width = rng.randint(1, 20)
        height = rng.randint(1, 12)
    return Rectangle(rng.randint(0, 64 - min(width, 63)), rng.randint(0, 64 - min(height, 63)), width, height)


def centre_tile(plane, rectangle):
    return tile_of_pixel(plane, rectangle.first_column + rectangle.width // 2,
                         rectangle.first_row + rectangle.height // 2)


def case_random():
    rng = random.Random(20261224)
    beats = []
    plane = None
    recent = None
    tiles = 0
    jobs = 0
    while tiles < 16:
        new_plane = plane is None or rng.random() < 0.12
        if new_plane:
            plane = random_plane(rng)
        reuse = int(recent is not None and rng.random() < 0.7)

        # Prefer rectangles whose centre lies in the tile, with a few that miss it
        rectangle = random_rectangle(rng)
        for _ in range(300):
            tile = centre_tile(plane, rectangle)
            if tile is not None and (not reuse or tile == recent):
                break
            rectangle = random_rectangle(rng)
        if tile is None or rng.random() < 0.08:
            tile = (7 * rng.randint(0, 8), 7 * rng.randint(0, 8))
        if reuse:
            tile = recent

        sample = reference_sample if rng.random() < 0.5 else random_sample(rng.randint(1, 1 << 16))
        beats += job(rectangle, tile[0], tile[1], reuse, plane if new_plane else None, sample)
        if not reuse:
            tiles += 1
            recent = tile
        jobs += 1
    return beats


# Halves and queued jobs

def case_halves():
    plane = constant_depth_plane()
    beats = []
    first = True

    # Alternate halves with one tile origin, so a stale word of either half shows
    for number in range(6):
        sample = random_sample(100 + number)
        beats += job(Rectangle(134, 134, 29, 10), 28, 28, 0, plane if first else None, sample)
        first = False
        for strip in range(3):
            beats += job(Rectangle(134, 144 + 6 * strip, 29, 6), 28, 28, 1)

    # Queue a long run of reuse jobs behind a new tile
    beats += job(Rectangle(72, 72, 31, 8), 14, 14, 0, None, random_sample(200))
    for strip in range(11):
        beats += job(Rectangle(72, 80 + 2 * strip, 31, 2), 14, 14, 1)
    beats += job(Rectangle(72, 102, 31, 1), 14, 14, 1)
    beats += job(Rectangle(103, 72, 31, 31), 21, 14, 0, None, random_sample(201))
    beats += job(Rectangle(134, 72, 29, 31), 28, 14, 0, None, random_sample(202))
    beats += job(Rectangle(163, 72, 31, 31), 35, 14, 0, None, random_sample(203))
    return beats


# Edge cases

def bisect_axis(make_position, geometry, key, target, low, high):
    """Raw coordinate at which the index named by key first reaches target."""
    while high - low > 1:
        middle = (low + high) // 2
        m = map_pixel(*make_position(middle), geometry, 0, 0)
        if m[key] >= target:
            high = middle
        else:
            low = middle
    return high


def index_edge_jobs(geometry):
    """Rows of pixels that step finely across the high and low index limits."""
    beats = []
    depth = 64 * POSITION_ONE
    step = 8

    # Beam index across 63.0 and 0.0
    x_high = bisect_axis(lambda x: (x, 0, depth), geometry, "bi", 63 * 64 - 2, 0, depth)
    x_low = bisect_axis(lambda x: (x, 0, depth), geometry, "bi", 0 - 2, -depth, 0)
    for x_start, tile_beam in ((x_high, 56), (x_low, 0)):
        plane = Plane(geometry, (x_start - 4 * step, 0, depth), (step, 0, 0), (0, 4 * step, 0))
        beats += job(Rectangle(0, 0, 48, 3), tile_beam, 28, 0, plane)

    # Elevation index across 63.0 and 0.0
    y_high = bisect_axis(lambda y: (0, y, depth), geometry, "ei", 63 * 64 - 2, 0, depth)
    y_low = bisect_axis(lambda y: (0, y, depth), geometry, "ei", 0 - 2, -depth, 0)
    for y_start, tile_elev in ((y_high, 56), (y_low, 0)):
        plane = Plane(geometry, (0, y_start - 4 * step, depth), (0, step, 0), (4 * step, 0, 0))
        beats += job(Rectangle(0, 0, 48, 3), 28, tile_elev, 0, plane)

    # Range index across 127.0 on the centre line
    z_far = bisect_axis(lambda z: (0, 0, z), geometry, "ri", 127 * 64 - 2, 100 * POSITION_ONE, 130 * POSITION_ONE)
    plane = Plane(geometry, (0, 0, z_far - 4 * 16), (0, 0, 16), (4 * step, 0, 0))
    beats += job(Rectangle(0, 0, 48, 3), 28, 28, 0, plane)
    return beats


# Tile loads under reads, and an input pause

PAUSE_BEAT = 4 + 512 + 1 + 512


def range_walk_plane(rows):
    """Pixels 16 samples apart along range at 7.5 mod 16, so that each reads two new words in all eight banks.

    A step of one range word would let read reuse serve half of the banks.
    """
    geometry = reference_geometry()
    left = -round(0.4 * POSITION_ONE)
    step = round(0.6 * POSITION_ONE / rows)
    return Plane(geometry, (left, 0, round(7.5 * POSITION_ONE)), (0, 0, 16 * POSITION_ONE), (step, 0, 0))


def check_range_walk(plane, rectangle):
    for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
        for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
            m = map_pixel(*plane.position(column, row), plane.geometry, 28, 28)
            assert m["in_tile"] and m["range"] % 8 == 7, (column, row)


def load_overlap_jobs():
    """Two short jobs, a pause in which they end, then long reads while the next tiles load."""
    rows = 240
    plane = range_walk_plane(rows)
    walk = Rectangle(0, 0, 8, rows)
    check_range_walk(plane, walk)
    beats = []

    # Two short jobs on both halves, with the pause after the second tile
    beats += job(Rectangle(0, 0, 8, 8), 28, 28, 0, plane, random_sample(500))
    beats += job(Rectangle(0, 120, 8, 2), 28, 28, 0, None, random_sample(501))
    assert len(beats) == PAUSE_BEAT

    # Reuse after the pause, read while the other half loads
    beats += job(walk, 28, 28, 1)
    beats += job(walk, 28, 28, 0, None, random_sample(502))

    # This tile waits for the reuse job to release its half
    beats += job(Rectangle(0, 60, 8, 16), 28, 28, 0, None, random_sample(503))
    return beats


def case_edges():
    geometry = reference_geometry()
    plane = constant_depth_plane()
    beats = load_overlap_jobs()

    # Normal job, then wholly outside jobs with and without a tile
    beats += job(Rectangle(134, 134, 29, 29), 28, 28, 0, plane)
    beats += job(Rectangle(0, 0, 40, 1), 28, 28, 1)
    beats += job(Rectangle(0, 0, 1, 40), 0, 0, 0)
    beats += job(Rectangle(134, 140, 12, 3), 28, 28, 0)

    # Zero-width and zero-height jobs between normal jobs
    beats += job(Rectangle(134, 134, 0, 7), 28, 28, 1)
    beats += job(Rectangle(134, 134, 9, 2), 28, 28, 1)
    beats += job(Rectangle(134, 134, 7, 0), 28, 28, 1)
    beats += job(Rectangle(140, 150, 5, 3), 28, 28, 1)
    beats += job(Rectangle(103, 103, 0, 0), 21, 21, 0)
    beats += job(Rectangle(103, 103, 13, 5), 21, 21, 1)
    beats += job(Rectangle(103, 103, 5, 0), 21, 28, 0)
    beats += job(Rectangle(103, 134, 31, 2), 21, 28, 1)

    # Inside the volume but not in the tile
    beats += job(Rectangle(134, 134, 10, 3), 35, 28, 0)
    beats += job(Rectangle(130, 130, 10, 10), 28, 28, 0)

    # Index limits at 62.98, 63.0, 127.0 and 0.0
    beats += index_edge_jobs(geometry)

    # Steps of several beams near the apex
    apex = azimuth_range_plane()
    tiles = cut_window(apex, Rectangle(232, 16, 48, 28))
    beats += plane_stream(apex, tiles)

    # Pixels behind the apex, z = 0 included, with the mirrored cells in the tile
    behind = Plane(geometry, position(-2, -1, -40), (PITCH // 4, 0, 0), (0, 0, 8 * PITCH))
    beats += job(Rectangle(0, 0, 33, 21), 28, 28, 0, behind)
    beats += job(Rectangle(0, 20, 33, 2), 28, 28, 1)

    # Positions beyond 2^22 on each axis, which would wrap into the volume if truncated
    far = 1 << 22
    for origin, step in (((far - 8 * 256, 0, 64 * POSITION_ONE), (256, 0, 0)),
                         ((0, far - 8 * 256, 64 * POSITION_ONE), (0, 256, 0)),
                         ((0, 0, far - 8 * 256), (0, 0, 256))):
        beats += job(Rectangle(0, 0, 16, 2), 28, 28, 1, Plane(geometry, origin, step, (512, 512, 0)))

    # Ratios across 2.0, where the arctangent index would wrap without the range test
    for origin, step in ((position(60, 0, 32), (PITCH, 0, 0)), (position(0, 60, 32), (0, PITCH, 0))):
        beats += job(Rectangle(0, 0, 32, 1), 28, 28, 1, Plane(geometry, origin, step, (0, 0, PITCH)))

    # Start positions that wrap modulo 2^24 from large first columns and rows
    first_column = 60000
    first_row = 50000
    column_step = (512, 0, 0)
    row_step = (0, 3072, 0)
    target = position(-2, -1, 64)
    origin = tuple(t - first_column * u - first_row * v for t, u, v in zip(target, column_step, row_step))
    wrap_plane = Plane(geometry, origin, column_step, row_step)
    beats += job(Rectangle(first_column, first_row, 40, 3), 28, 28, 1, wrap_plane)

    # Smaller volume of 48 beams and 40 elevations
    small = reference_geometry(beam_count=48, elev_count=40)
    small_plane = Plane(small, position(0, -2, 40), (PITCH // 2, 0, 0), (0, PITCH // 2, 0))
    for tile_beam in (35, 42):
        cells = [(column, row) for row in range(40) for column in range(160)
                 if tile_of_pixel(small_plane, column, row) == (tile_beam, 28)]
        columns = [column for column, _ in cells]
        rows = [row for _, row in cells]
        rectangle = Rectangle(min(columns), min(rows), max(columns) - min(columns) + 5, max(rows) - min(rows) + 1)
        beats += job(rectangle, tile_beam, 28, 0, small_plane if tile_beam == 35 else None)
    depth = 40 * POSITION_ONE
    y_edge = bisect_axis(lambda y: (0, y, depth), small, "ei", 39 * 64 - 6, 0, depth)
    edge_plane = Plane(small, (0, y_edge, depth), (64, 0, 0), (0, 32, 0))
    beats += job(Rectangle(0, 0, 24, 12), 28, 35, 0, edge_plane)
    return beats


# Mapper arithmetic in a small volume

SMALL_COUNTS = (8, 8, 128)
ANGLE_LIMIT = (SMALL_COUNTS[0] - 1) * 64
RANGE_LIMIT = (SMALL_COUNTS[2] - 1) * 64
SCALE_MAX = 0xFFFF
OFFSET_MIN = -(1 << 15)
OFFSET_MAX = (1 << 15) - 1
UNIT_GEOMETRY = Geometry(0, 0, 0, 0, 0, 0, 0, 0, 0)
GEOMETRY_PIXELS = 20000


def scale_free(plane, rectangle):
    """Angles and root term of every usable pixel, before scales and offsets."""
    values = []
    for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
        for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
            m = map_pixel(*plane.position(column, row), UNIT_GEOMETRY, 0, 0)
            if m["near"] and m["zpos"] and not m["overx"] and not m["overy"]:
                values.append((m["angle_x"], m["angle_y"], m["r1"] << m["k"]))
    return values


def fit_axis(values, limit, shift, rng, widest=False):
    """Scale and offset that map most values, as (value * scale >> shift) + offset, into [0, limit)."""
    values = sorted(values)
    trim = 0 if widest else rng.choice((0, 0, 0, len(values) // 10))
    low = values[trim]
    high = values[len(values) - 1 - trim]
    scale = min(SCALE_MAX, ((limit - 2) << shift) // max(high - low, 1))
    if not widest:
        scale = max(1, round(scale * rng.uniform(0.3, 1.0)))
    while True:
        first = (low * scale) >> shift
        last = (high * scale) >> shift
        offset = rng.randint(0, max(0, limit - 1 - (last - first))) - first
        if OFFSET_MIN <= offset <= OFFSET_MAX:
            return scale, offset
        scale = max(1, scale * 3 // 4)


def fitted_plane(origin, column_step, row_step, rectangle, rng, widest=False):
    """Plane with scales and offsets fitted to the pixels of its rectangle."""
    plane = Plane(UNIT_GEOMETRY, origin, column_step, row_step)
    values = scale_free(plane, rectangle)
    if not values:
        geometry = Geometry(rng.randint(1, SCALE_MAX), rng.randint(OFFSET_MIN, OFFSET_MAX),
                            rng.randint(1, SCALE_MAX), rng.randint(OFFSET_MIN, OFFSET_MAX),
                            rng.randint(1, SCALE_MAX), rng.randint(OFFSET_MIN, OFFSET_MAX), *SMALL_COUNTS)
    else:
        beam = fit_axis([value[0] for value in values], ANGLE_LIMIT, 19, rng, widest)
        elev = fit_axis([value[1] for value in values], ANGLE_LIMIT, 19, rng, widest)
        distance = fit_axis([value[2] for value in values], RANGE_LIMIT, 32, rng)
        geometry = Geometry(beam[0], beam[1], elev[0], elev[1], distance[0], distance[1], *SMALL_COUNTS)
    return Plane(geometry, origin, column_step, row_step)


def raw_vector(vector):
    return tuple(round(value * POSITION_ONE) for value in vector)


def random_direction(rng, length):
    while True:
        vector = tuple(rng.uniform(-1, 1) for _ in range(3))
        size = norm(vector)
        if 0.1 < size <= 1:
            return tuple(value * length / size for value in vector)


def geometry_plane(kind, rng):
    """Origin and steps of one random plane, with the rectangle placed at a random start."""
    rectangle = Rectangle(rng.randint(0, 3000), rng.randint(0, 3000), rng.randint(3, 24), rng.randint(1, 10))
    if kind == "spread":
        # Wide jumps over the whole volume, from near the apex to 1024 units deep
        depth = 2 ** rng.uniform(-8, 10)
        centre = (rng.uniform(-1.8, 1.8) * depth, rng.uniform(-1.8, 1.8) * depth, depth)
        column_step = random_direction(rng, depth * 2 ** rng.uniform(-7, -1.5))
        row_step = random_direction(rng, depth * 2 ** rng.uniform(-7, -1.5))
    elif kind == "ray":
        # Steps along one ray with a small sideways step, so the angles span little
        depth = 2 ** rng.uniform(-4, 9.9)
        ray = (rng.uniform(-2.0, 2.0), rng.uniform(-2.0, 2.0), 1.0)
        centre = tuple(value * depth for value in ray)
        column_step = tuple(value * depth * rng.uniform(0.01, 0.05) for value in ray)
        row_step = random_direction(rng, depth * 2 ** rng.uniform(-12, -7))
    elif kind == "apex":
        # Positions of a few raw units, where the depth has many leading zeros
        centre = (rng.randint(-40, 40) / POSITION_ONE, rng.randint(-40, 40) / POSITION_ONE,
                  rng.randint(1, 60) / POSITION_ONE)
        column_step = tuple(rng.randint(-5, 5) / POSITION_ONE for _ in range(3))
        row_step = tuple(rng.randint(-5, 5) / POSITION_ONE for _ in range(3))
    elif kind == "apex_ray":
        # Whole raw multiples of one short ray, so the ratio stays fixed while the depth has few bits
        depth = rng.randint(2, 4)
        ray = (rng.randint(1 - 2 * depth, 2 * depth - 1), rng.randint(1 - 2 * depth, 2 * depth - 1), depth)
        start = rng.randint(1, 12)
        centre = tuple(value * start / POSITION_ONE for value in ray)
        column_step = tuple(value / POSITION_ONE for value in ray)
        row_step = tuple(value * rng.randint(1, 3) / POSITION_ONE for value in ray)
    elif kind == "far":
        # One coordinate near +-1024 units, stepping across the near limit
        axis = rng.randrange(3)
        depth = rng.uniform(400, 1023.9)
        centre = [rng.uniform(-1.5, 1.5) * depth, rng.uniform(-1.5, 1.5) * depth, depth]
        centre[axis] = rng.choice((-1, 1)) * (1024 - rng.uniform(0, 2)) if axis < 2 else 1024 - rng.uniform(0, 2)
        column_step = [0.0, 0.0, 0.0]
        column_step[axis] = rng.uniform(0.05, 0.4) * (1 if centre[axis] > 0 else -1)
        row_step = random_direction(rng, rng.uniform(1, 20))
    else:
        # Ratios across 2 and depths across zero
        depth = 2 ** rng.uniform(-6, 8)
        centre = (rng.choice((-2, 2)) * depth, rng.uniform(-2.1, 2.1) * depth, depth)
        column_step = (rng.uniform(-0.1, 0.1) * depth, rng.uniform(-0.3, 0.3) * depth, 0)
        row_step = (0, 0, -depth * rng.uniform(0.15, 0.4))
    middle_column = rectangle.first_column + rectangle.width // 2
    middle_row = rectangle.first_row + rectangle.height // 2
    origin = tuple(c - middle_column * u - middle_row * v for c, u, v in zip(centre, column_step, row_step))
    return raw_vector(origin), raw_vector(column_step), raw_vector(row_step), rectangle


def angle_table():
    """First ratio that gives each arctangent magnitude."""
    table = {}
    for ratio in range(1 << 17):
        table.setdefault(arctangent(ratio, False), ratio)
    return table


def lateral_for_ratio(ratio, depth):
    """Lateral magnitude whose ratio to the given depth is exactly the given value."""
    p, _, _, _, _, y1 = reciprocal(depth)
    lateral = ((ratio << (p + 2)) + y1 - 1) // y1
    while (lateral * y1) >> (p + 2) < ratio:
        lateral += 1
    assert (lateral * y1) >> (p + 2) == ratio
    return lateral


def product_edge_jobs(rng):
    """Rows whose angle times scale has low 19 bits of 0, 1 or 2, for the floor of both signs."""
    angles = angle_table()
    magnitudes = sorted(angles)
    depth = 1 << 20
    beats = []
    for axis in (0, 1):
        for residue in (0, 1, 2):
            for negative in (False, True):
                for _ in range(4):
                    while True:
                        magnitude = rng.choice(magnitudes)
                        if residue == 0:
                            zeros = (magnitude & -magnitude).bit_length() - 1
                            if magnitude == 0 or zeros < 4:
                                continue
                            scale = (1 << (19 - zeros)) * rng.randrange(1, 1 << (zeros - 3), 2)
                        elif residue == 1:
                            if magnitude % 2 == 0:
                                continue
                            scale = pow(magnitude, -1, 1 << 19)
                        else:
                            if magnitude % 4 != 2:
                                continue
                            scale = pow(magnitude // 2, -1, 1 << 18) + rng.choice((0, 1 << 18))
                        if 0 < scale <= SCALE_MAX and (magnitude * scale) % (1 << 19) == residue:
                            break
                    lateral = lateral_for_ratio(angles[magnitude], depth)
                    lateral = -lateral if negative else lateral
                    other = rng.randint(-depth, depth)
                    origin = [other, other, depth]
                    origin[axis] = lateral
                    column_step = [0, 0, 0]
                    column_step[1 - axis] = rng.randint(200, 3000)
                    rectangle = Rectangle(0, 0, rng.randint(4, 8), 1)
                    plane = fitted_plane(tuple(origin), tuple(column_step), (0, 0, 0), rectangle, rng)
                    geometry = plane.geometry.as_dict()
                    product = (-magnitude if negative else magnitude) * scale
                    offset = rng.randint(64, 384) - (product >> 19)
                    if axis == 0:
                        geometry["beam_scale"] = scale
                        geometry["beam_offset"] = offset
                    else:
                        geometry["elev_scale"] = scale
                        geometry["elev_offset"] = offset
                    plane = Plane(Geometry(**geometry), plane.origin, plane.column_step, plane.row_step)
                    beats += full_packet(plane, rectangle, 0, 0, 1)
    return beats


def newton_edge_depths(count):
    """Depths at which m17 * y0 falls just short of a multiple of 2^15, so that e18 is at its rounding edge."""
    depths = []
    depth = (1 << 18) + 12345
    while len(depths) < count:
        p, mz, y0, _, _, _ = reciprocal(depth)
        if (((mz >> 6) * y0) % (1 << 15)) >= (1 << 15) - 64:
            depths.append(depth)
            depth += 40000
        depth += 1
    return depths


def newton_edge_jobs(rng):
    """Rows at ratios near 1, at depths where e18 is at its rounding edge, at the largest scale that fits."""
    beats = []
    for depth in newton_edge_depths(24):
        axis = rng.randrange(2)
        origin = [rng.randint(-depth // 4, depth // 4), rng.randint(-depth // 4, depth // 4), depth]
        origin[axis] = round(rng.uniform(0.8, 1.2) * depth) * rng.choice((-1, 1))
        column_step = [0, 0, 0]
        column_step[axis] = max(1, round(0.003 * depth))
        rectangle = Rectangle(0, 0, 32, 1)
        plane = fitted_plane(tuple(origin), tuple(column_step), (0, 0, 0), rectangle, rng, widest=True)
        beats += full_packet(plane, rectangle, 0, 0, 1)
    return beats


def step_edge_scale(angle, above, rng):
    """Scale of at least 2^15 that puts angle * scale just above, or just below, a whole index step."""
    while True:
        scale = rng.randint(1 << 15, SCALE_MAX)
        remainder = (angle * scale) % (1 << 19)
        if (above and 0 < remainder < 1 << 15) or (not above and remainder > (1 << 19) - (1 << 15)):
            return scale


def small_depth_jobs(rng, deepest):
    """Single pixels at every lateral raw value with a ratio below 2, at depths of a few raw units.

    Each pixel is sent twice, with both scaled angles just above and then just below a whole index
    step, so that an angle one unit off changes the index.
    """
    beats = []
    for depth in range(1, deepest + 1):
        for lateral in range(1, 2 * depth):
            origin = (lateral * rng.choice((-1, 1)), lateral * rng.choice((-1, 1)), depth)
            m = map_pixel(*origin, UNIT_GEOMETRY, 0, 0)
            rectangle = Rectangle(0, 0, 1, 1)
            plane = fitted_plane(origin, (0, 0, 0), (0, 0, 0), rectangle, rng, widest=True)
            for above in (True, False):
                geometry = plane.geometry.as_dict()
                for key, angle in (("beam", m["angle_x"]), ("elev", m["angle_y"])):
                    scale = step_edge_scale(angle, above, rng)
                    geometry[key + "_scale"] = scale
                    geometry[key + "_offset"] = rng.randint(64, 384) - ((angle * scale) >> 19)
                edge_plane = Plane(Geometry(**geometry), origin, (0, 0, 0), (0, 0, 0))
                beats += full_packet(edge_plane, rectangle, 0, 0, 1)
    return beats


def apex_ray_jobs(rng):
    """Rows of whole multiples of short rays below a depth of 32 raw units, at the largest scale that fits."""
    beats = []
    for depth in (1, 1, 2, 2, 2, 3, 3, 3, 3):
        ray = (rng.randint(1 - 2 * depth, 2 * depth - 1), rng.randint(1 - 2 * depth, 2 * depth - 1), depth)
        rectangle = Rectangle(1, 0, 31 // depth, 1)
        plane = fitted_plane((0, 0, 0), ray, (0, 0, 0), rectangle, rng, widest=True)
        beats += full_packet(plane, rectangle, 0, 0, 1)
    return beats


def case_geometry():
    rng = random.Random(20261225)
    beats = []
    kinds = ["spread"] * 7 + ["ray"] * 5 + ["apex"] * 3 + ["apex_ray"] * 4 + ["far"] * 2 + ["steep"] * 2
    pixels = 0
    tiles = 0
    packets = 0
    while pixels < GEOMETRY_PIXELS:
        # Load a new tile of random samples now and then
        reuse = int(packets % 60 != 0)
        kind = rng.choice(kinds)
        origin, column_step, row_step, rectangle = geometry_plane(kind, rng)
        plane = fitted_plane(origin, column_step, row_step, rectangle, rng, kind == "apex_ray")
        beats += job(rectangle, 0, 0, reuse, plane, random_sample(600 + tiles))
        tiles += 1 - reuse
        pixels += rectangle.pixels
        packets += 1

        # Put the directed rows after the first tile
        if packets == 1:
            beats += product_edge_jobs(rng)
            beats += newton_edge_jobs(rng)
            beats += small_depth_jobs(rng, 15)
            beats += apex_ray_jobs(rng)
    return beats


def check_geometry():
    """Count the pixels that the geometry case interpolates."""
    model = StreamModel()
    model.feed(case_geometry())
    total = 0
    interpolated = 0
    for job_record in model.jobs:
        rectangle = job_record.rectangle
        for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
            for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
                m = map_pixel(*job_record.plane.position(column, row), job_record.plane.geometry, 0, 0)
                total += 1
                interpolated += int(m["in_tile"])
    assert interpolated * 2 > total, (interpolated, total)
    print(f"  geometry interpolates {interpolated} of {total} pixels")


# Malformed packets

def apex_corner_plane():
    """Pixels at range 1 to 13 in beam and elevation cells 28 and 29, on the samples that beats past 512 would hit."""
    geometry = reference_geometry()
    ray = (-0.04, -0.04, 1.0)
    plane = Plane(geometry, position(*ray), position(*(0.5 * value for value in ray)), position(-0.004, -0.002, 0))
    first_words = 0
    for row in range(8):
        for column in range(24):
            m = map_pixel(*plane.position(column, row), geometry, 28, 28)
            if m["in_tile"] and m["beam_rel"] <= 1 and m["elev_rel"] <= 1 and m["range"] <= 30:
                first_words += 1
    assert first_words >= 150, first_words
    return plane


def unknown_packet(tag, length):
    header = config_header(tag, Rectangle(1, 2, 3, 4), 28, 28)
    return [(1, int(n == length - 1), header ^ (n << 8)) for n in range(length)]


def case_malformed():
    plane = constant_depth_plane()
    rectangle = Rectangle(134, 134, 15, 6)
    beats = []

    # Before any FULL: RECT with its tile, RECT with reuse, stray FULL tail
    beats += job(rectangle, 28, 28, 0)
    beats += job(rectangle, 28, 28, 1)
    beats += full_packet(plane, rectangle, 28, 28)[2:]

    # Unknown tags in packets of one, three and two beats
    beats += unknown_packet(0x00, 1)
    beats += unknown_packet(0xC1, 3)
    beats += unknown_packet(0xFF, 2)

    # Two good tiles, so that both halves hold known words
    beats += job(rectangle, 28, 28, 0, plane)
    beats += job(Rectangle(134, 140, 15, 6), 28, 28, 1)
    beats += job(Rectangle(103, 134, 20, 5), 21, 28, 0)

    # FULL with a wrong beat tag leaves no plane, so the RECT after it is dropped
    bad = full_packet(plane, rectangle, 28, 28)
    bad[2] = (1, 0, (bad[2][2] & ~(0xFF << 120)) | (0xC3 << 120))
    beats += bad
    beats += job(rectangle, 28, 28, 1)

    # FULL three beats long, then five beats long
    short = full_packet(plane, rectangle, 28, 28)[:3]
    short[2] = (1, 1, short[2][2])
    beats += short
    overlong = full_packet(plane, rectangle, 28, 28)
    overlong[3] = (1, 0, overlong[3][2])
    overlong.append((1, 1, overlong[3][2]))
    beats += overlong
    beats += job(rectangle, 28, 28, 1)

    # FULL ending on its header, RECT two beats long
    beats += [(1, 1, config_header(TAG_FULL, rectangle, 28, 28))]
    beats += job(rectangle, 28, 28, 1)
    beats += job(rectangle, 28, 28, 0, plane)
    beats += [(1, 0, config_header(TAG_RECT, rectangle, 28, 28, 1)), (1, 1, 0)]

    # Configuration while a tile is awaited, then the awaited tile
    beats += rect_packet(Rectangle(103, 134, 20, 5), 21, 28, 0)
    beats += rect_packet(Rectangle(134, 134, 5, 5), 28, 28, 1)
    beats += full_packet(plane, rectangle, 28, 28)
    beats += tile_packet(reference_sample, 21, 28)

    # Tile packet that no job waits for
    beats += tile_packet(reference_sample, 28, 28)

    # Tile too short: the unwritten words keep the previous tile of that half
    beats += rect_packet(Rectangle(134, 134, 29, 12), 28, 28, 0)
    short_tile = tile_packet(random_sample(77), 28, 28)[:300]
    short_tile[-1] = (0, 1, short_tile[-1][2])
    beats += short_tile
    beats += job(Rectangle(134, 146, 29, 4), 28, 28, 1)

    # Tile too long: complete at beat 512 and the rest dropped
    beats += rect_packet(Rectangle(134, 134, 29, 12), 28, 28, 0)
    long_tile = tile_packet(random_sample(78), 28, 28)
    long_tile[-1] = (0, 0, long_tile[-1][2])
    long_tile += [(0, int(n == 7), 0x5A5A << (16 * n % 112)) for n in range(8)]
    beats += long_tile
    beats += job(Rectangle(134, 146, 29, 4), 28, 28, 1)

    # Read the words that beats past 512 would overwrite, then restore the plane
    apex = apex_corner_plane()
    beats += job(Rectangle(0, 0, 24, 8), 28, 28, 1, apex)
    beats += job(Rectangle(134, 150, 29, 2), 28, 28, 1, plane)

    # TUSER changes inside packets, which the first beat decides
    mixed = job(Rectangle(134, 134, 29, 10), 28, 28, 0)
    mixed = [(1 if 100 <= n < 110 else tuser, tlast, data) for n, (tuser, tlast, data) in enumerate(mixed)]
    beats += mixed
    mixed_full = full_packet(plane, Rectangle(134, 144, 29, 4), 28, 28, 1)
    mixed_full[2] = (0, 0, mixed_full[2][2])
    beats += mixed_full
    return beats


# Reset in mid-traffic

def reset_traffic(sample_seed):
    plane = constant_depth_plane()
    beats = []
    beats += job(Rectangle(134, 134, 29, 8), 28, 28, 0, plane, random_sample(sample_seed))
    beats += job(Rectangle(134, 142, 29, 8), 28, 28, 1)
    beats += job(Rectangle(103, 134, 31, 8), 21, 28, 0, None, random_sample(sample_seed + 1))
    beats += job(Rectangle(103, 142, 31, 8), 21, 28, 1)
    return beats


def case_reset_mid():
    plane = constant_depth_plane()
    first = reset_traffic(300)
    next_tile = rect_packet(Rectangle(163, 134, 31, 8), 35, 28, 0) + tile_packet(random_sample(302), 35, 28)
    cut = len(first) + 1 + 200
    a = (first + next_tile)[:cut]

    # Continue the interrupted tile, then reuse packets that have lost their tile
    b = next_tile[1 + 200:]
    b += job(Rectangle(163, 142, 31, 8), 35, 28, 1)
    b += job(Rectangle(163, 150, 31, 8), 35, 28, 1)
    b += job(Rectangle(72, 72, 31, 8), 14, 14, 0)
    b += job(Rectangle(72, 80, 31, 8), 14, 14, 1)
    b += job(Rectangle(134, 134, 29, 8), 28, 28, 0, plane, random_sample(303))
    b += job(Rectangle(134, 142, 29, 8), 28, 28, 1)
    b += job(Rectangle(163, 134, 31, 8), 35, 28, 0, None, random_sample(304))
    return a, b


def case_reset_clean():
    plane = constant_depth_plane()
    a = reset_traffic(400)
    a += full_packet(plane, Rectangle(72, 72, 31, 8), 14, 14)[:2]
    b = job(Rectangle(72, 72, 31, 8), 14, 14, 0, plane, random_sample(401))
    b += job(Rectangle(72, 80, 31, 8), 14, 14, 1)
    b += job(Rectangle(134, 134, 29, 8), 28, 28, 0, None, random_sample(402))
    return a, b


# Files

def in_line(beat):
    tuser, tlast, data = beat
    return "%034x" % ((1 << 135) | (tuser << 129) | (tlast << 128) | data)


def out_line(beat):
    data, keep, tlast, tuser = beat
    return "%012x" % ((1 << 47) | (tuser << 37) | (tlast << 36) | (keep << 32) | data)


def write_case(name, beats):
    model = StreamModel()
    model.feed(beats)
    if model.packet is not None:
        print(f"  {name}: input ends inside a packet")
    with open(os.path.join(CASES_DIR, name + ".in.hex"), "w") as handle:
        handle.write("".join(in_line(beat) + "\n" for beat in beats))
    with open(os.path.join(CASES_DIR, name + ".out.hex"), "w") as handle:
        handle.write("".join(out_line(beat) + "\n" for beat in model.output))

    # Check the output against the jobs
    pixels = sum(len(job_record.pixels) for job_record in model.jobs)
    expected_beats = sum(-(-len(job_record.pixels) // PIXELS_PER_BEAT) for job_record in model.jobs)
    assert expected_beats == len(model.output), (name, expected_beats, len(model.output))
    for job_record in model.jobs:
        assert len(job_record.pixels) == job_record.rectangle.pixels
    assert sum(beat[2] for beat in model.output) == sum(1 for j in model.jobs if j.pixels)
    stats = {
        "name": name,
        "beats_in": len(beats),
        "beats_out": len(model.output),
        "jobs": len(model.jobs),
        "pixels": pixels,
        "dropped": len(model.dropped),
        "planes": model.planes_loaded,
        "error_jobs": sum(1 for j in model.jobs if j.pixels and j.error),
    }
    print("  %-14s beats in %6d  beats out %6d  jobs %4d  pixels %6d  FULL %2d  dropped %3d  TUSER jobs %3d"
          % (name, stats["beats_in"], stats["beats_out"], stats["jobs"], stats["pixels"],
             stats["planes"], stats["dropped"], stats["error_jobs"]), flush=True)
    return stats


CASES = [
    ("workload", case_workload),
    ("random", case_random),
    ("halves", case_halves),
    ("edges", case_edges),
    ("malformed", case_malformed),
    ("geometry", case_geometry),
    ("reset_mid", case_reset_mid),
    ("reset_clean", case_reset_clean),
]

DESCRIPTIONS = {
    "workload": "Bench windows of the five reference planes in one stream, input offered every cycle.",
    "random": "Random planes, geometry, rectangles and tile origins (seed 20261224), random reuse, "
              "FULL packets in mid-stream.",
    "halves": "Six tiles of one origin with different contents on alternating halves, each followed by "
              "reuse jobs, then twelve queued reuse jobs and three large jobs for output back-pressure.",
    "edges": "Two short jobs that end while the input pauses after beat %d, a reuse job after the pause, "
             "long jobs that read two new range words in all eight banks every pixel while the next tile "
             "loads (forced writes), jobs wholly outside the volume, zero-width and zero-height jobs between "
             "normal jobs, indices stepping across 0.0, 62.98, 63.0 and 127.0, steps of several beams near "
             "the apex, pixels at and behind the apex, a volume of 48 beams and 40 elevations, and pixels "
             "inside the volume but not in the tile." % PAUSE_BEAT,
    "malformed": "Unknown tags, FULL and RECT packets of the wrong length, a wrong FULL beat tag, "
                 "RECT before any FULL, configuration while a tile is awaited, a tile that no job "
                 "waits for, tiles too short and too long, a job that reads the words that beats past "
                 "512 would overwrite, and TUSER changing inside packets.",
    "geometry": "A volume of 8 beams, 8 elevations and 128 samples, read through one tile at (0, 0). FULL "
                "packets with random origins and steps (wide jumps, rays, positions of a few raw units, "
                "coordinates near 1024 units, ratios across 2, depths across 0) and scales and offsets "
                "fitted to each rectangle. Directed rows: angle times scale with low 19 bits of 0, 1 or 2, "
                "depths where e18 is at its rounding edge, and single pixels at depths of 1 to 15 raw "
                "units with both angles scaled to just beside an index step.",
    "reset_mid.a": "Traffic that stops in the middle of a tile packet.",
    "reset_mid.b": "After reset the source goes on with the rest of that tile and with RECT packets, "
                   "then sends a FULL packet with its tile.",
    "reset_clean.a": "Traffic that stops in the middle of a FULL packet.",
    "reset_clean.b": "After reset the source starts cleanly with a FULL packet and its tile.",
}


def check_workload(stats):
    """Every window pixel leaves once, and no inside pixel misses its tile."""
    window_pixels = sum(window.pixels for _, _, window in workload_windows())
    assert stats["name"] == "workload"
    assert stats["pixels"] == window_pixels, (stats["pixels"], window_pixels)
    assert stats["error_jobs"] == 0 and stats["dropped"] == 0
    assert stats["jobs"] >= 50
    print(f"  workload holds every window pixel once ({window_pixels}) in {stats['jobs']} jobs without TUSER")


def rst_table(header, rows):
    return budget.grid_table(header, rows)


def write_readme(results):
    lines = []
    lines.append("Test vectors")
    lines.append("============")
    lines.append("")
    lines.append("The cases listed below are written by ``model/gen_cases.py`` from the reference model")
    lines.append("(``python3 model/gen_cases.py``). Change the generator and run it again rather than")
    lines.append("editing one of them by hand. A file that is not listed names its origin in its first line.")
    lines.append("")
    lines.append("File format")
    lines.append("-----------")
    lines.append("")
    lines.append("``<case>.in.hex`` holds one input beat a line and ``<case>.out.hex`` one expected output")
    lines.append("beat a line, both in hexadecimal for ``$readmemh``. A line whose marker bit is 0, or the")
    lines.append("end of the file, ends the list.")
    lines.append("")
    lines.append(rst_table(["File", "Digits", "Bits"], [
        [".in.hex", "34", "[135] marker, [129] s_axis_tuser, [128] s_axis_tlast, [127:0] s_axis_tdata"],
        [".out.hex", "12", "[47] marker, [37] m_axis_tuser, [36] m_axis_tlast, [35:32] m_axis_tkeep, "
                           "[31:0] m_axis_tdata"],
    ]))
    lines.append("")
    lines.append("Bytes of ``m_axis_tdata`` that ``m_axis_tkeep`` does not mark are written as zero.")
    lines.append("The expected output does not depend on timing, so you can apply any back-pressure on")
    lines.append("either stream.")
    lines.append("")
    lines.append("The edges case is meant for a run with an input pause of several hundred cycles after beat")
    lines.append("%d (``+pause_beat=%d``), so that its first two jobs end while no beat is offered."
                 % (PAUSE_BEAT, PAUSE_BEAT))
    lines.append("The geometry case needs heavy output back-pressure, so that the pixel queue fills and the")
    lines.append("mapper stops often with a different pixel in each stage.")
    lines.append("")
    lines.append("A case with a reset in mid-traffic has two segments. Feed ``.a`` and check that every")
    lines.append("output beat matches the next beat of ``.a.out.hex``. Assert reset after the last beat of")
    lines.append("``.a`` has been accepted, whether or not its output has all left. Then feed ``.b``, whose")
    lines.append("expected output is modelled from the reset state and must match exactly.")
    lines.append("")
    lines.append("Cases")
    lines.append("-----")
    lines.append("")
    rows = []
    for stats in results:
        rows.append([stats["name"], DESCRIPTIONS[stats["name"]], stats["beats_in"], stats["beats_out"],
                     stats["jobs"], stats["pixels"], stats["dropped"], stats["error_jobs"]])
    lines.append(rst_table(["Case", "Contents", "Beats in", "Beats out", "Jobs", "Pixels",
                            "Dropped packets", "Jobs with TUSER"], rows))
    lines.append("")
    lines.append("Workload windows")
    lines.append("----------------")
    lines.append("")
    lines.append("The workload renders one window of each reference plane, in the order of the table, with")
    lines.append("the job generator of ``model/reference_set.py``. Each window opens with a FULL packet.")
    lines.append("The bound assumes no lane conflicts and no forced writes, with the input offered every")
    lines.append("cycle and the output never held (``python3 model/budget.py`` prints the same table for")
    lines.append("the full planes).")
    lines.append("")
    entries = []
    windows = []
    planes = []
    for name, reference, window in workload_windows():
        tiles = cut_window(reference.plane, window)
        windows.append(tiles)
        planes.append(reference.plane)
        entries.append((name, budget.window_text(window), budget.figures(tiles)))
    lines.append(rst_table(budget.HEADER, budget.table_rows(entries)))
    lines.append("")
    plain = budget.workload_figures(windows)
    conflicted = budget.workload_figures(windows, planes)
    lines.append("Over the whole workload stream (%d jobs, %d pixels) the bound is as follows. The last"
                 % (plain["jobs"], plain["pixels"]))
    lines.append("columns add the cycles lost to lane conflicts under the longest conflict-free prefix")
    lines.append("rule, still without forced writes.")
    lines.append("")
    rows = [[lanes, plain["cycles_%d" % lanes], "%.3f" % plain["bound_%d" % lanes],
             conflicted["conflicts_%d" % lanes], conflicted["cycles_%d" % lanes],
             "%.3f" % conflicted["bound_%d" % lanes]]
            for lanes in budget.LANE_CHOICES]
    lines.append(rst_table(["Lanes", "Cycles", "Pixels per lane cycle", "Conflict cycles",
                            "Cycles with conflicts", "Pixels per lane cycle with conflicts"], rows))
    lines.append("")
    path = os.path.join(CASES_DIR, "README.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {os.path.normpath(path)}")


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    results = []
    for name, builder in CASES:
        print(f"case {name}", flush=True)
        built = builder()
        if isinstance(built, tuple):
            results.append(write_case(name + ".a", built[0]))
            results.append(write_case(name + ".b", built[1]))
        else:
            results.append(write_case(name, built))
    check_workload(results[0])
    check_geometry()
    print(f"wrote {len(results)} vector pairs to {os.path.normpath(CASES_DIR)}")
    write_readme(results)
    return results


if __name__ == "__main__":
    main()
