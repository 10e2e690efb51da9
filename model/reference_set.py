"""Latur-SC reference plane set"""
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from latur_sc_model import (Geometry, Plane, Rectangle, full_packet, map_pixel,  # noqa: E402
                            rect_packet, tile_packet, TILE_SPAN)

POSITION_ONE = 4096
PIXEL_PITCH = POSITION_ONE // 4
SECTOR = math.pi / 3

BEAMS = 64
ELEVATIONS = 64
SAMPLES = 128

# Index 0 at -30 degrees and index 63 at +30 degrees on both lateral axes
ANGLE_SCALE = round((BEAMS - 1) / SECTOR * 512)
ANGLE_OFFSET = round((BEAMS - 1) / 2 * 64)


def reference_geometry(beam_count=BEAMS, elev_count=ELEVATIONS, range_count=SAMPLES):
    return Geometry(ANGLE_SCALE, ANGLE_OFFSET, ANGLE_SCALE, ANGLE_OFFSET, POSITION_ONE, 0,
                    beam_count, elev_count, range_count)


def mix(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def noise(beam, elev, sample_range, seed=0):
    return mix(((seed * 131 + beam) * 256 + elev) * 256 + sample_range + 0x9E3779B9)


def reference_sample(beam, elev, sample_range):
    """Sample of the reference volume: range bands and a bright sphere under 7-bit noise."""
    structure = 32 if (sample_range // 16) % 2 else 0
    dx = beam - 40
    dy = elev - 24
    dz = sample_range - 80
    if dx * dx + dy * dy + dz * dz // 4 < 100:
        structure += 96
    return structure + (noise(beam, elev, sample_range) & 0x7F)


def random_sample(seed):
    def sample(beam, elev, sample_range):
        return noise(beam, elev, sample_range, seed) & 0xFF
    return sample


def tile_origin(beam, elev):
    return (TILE_SPAN * (beam // TILE_SPAN), TILE_SPAN * (elev // TILE_SPAN))


# Reference planes

def scaled(vector):
    return tuple(round(component * POSITION_ONE) for component in vector)


class ReferencePlane:
    def __init__(self, name, title, plane, width, height):
        self.name = name
        self.title = title
        self.plane = plane
        self.width = width
        self.height = height

    @property
    def full_window(self):
        return Rectangle(0, 0, self.width, self.height)


def reference_planes():
    geometry = reference_geometry()
    pitch = PIXEL_PITCH / POSITION_ONE
    cos_tilt = math.cos(math.radians(30))
    sin_tilt = math.sin(math.radians(30))
    planes = [
        ReferencePlane("azimuth_range", "Azimuth-range plane (y = 0)",
                       Plane(geometry, scaled((-64, 0, 0)), scaled((pitch, 0, 0)), scaled((0, 0, pitch))),
                       512, 512),
        ReferencePlane("elevation_range", "Elevation-range plane (x = 0)",
                       Plane(geometry, scaled((0, -64, 0)), scaled((0, pitch, 0)), scaled((0, 0, pitch))),
                       512, 512),
        ReferencePlane("constant_depth", "Constant-depth plane (z = 64)",
                       Plane(geometry, scaled((-37, -37, 64)), scaled((pitch, 0, 0)), scaled((0, pitch, 0))),
                       296, 296),
        ReferencePlane("oblique_elevation", "Oblique plane tilted 30 degrees about the x axis",
                       Plane(geometry, scaled((-56, -32 * cos_tilt, 64 - 32 * sin_tilt)),
                             scaled((pitch, 0, 0)), scaled((0, pitch * cos_tilt, pitch * sin_tilt))),
                       448, 384),
        ReferencePlane("oblique_azimuth", "Oblique plane tilted 30 degrees about the y axis",
                       Plane(geometry, scaled((-32 * cos_tilt, -56, 64 - 32 * sin_tilt)),
                             scaled((pitch * cos_tilt, 0, pitch * sin_tilt)), scaled((0, pitch, 0))),
                       384, 448),
    ]
    return {plane.name: plane for plane in planes}


# Windows rendered by the workload bench run, in plane pixel coordinates
BENCH_WINDOWS = {
    "azimuth_range": Rectangle(32, 344, 448, 40),
    "elevation_range": Rectangle(112, 200, 288, 40),
    "constant_depth": Rectangle(38, 72, 156, 122),
    "oblique_elevation": Rectangle(148, 186, 150, 112),
    "oblique_azimuth": Rectangle(186, 148, 112, 150),
}


# Job generator

class TileJobs:
    """The rectangles of one tile, in the order they are sent."""

    def __init__(self, tile_beam, tile_elev):
        self.tile_beam = tile_beam
        self.tile_elev = tile_elev
        self.rectangles = []

    @property
    def pixels(self):
        return sum(rectangle.pixels for rectangle in self.rectangles)


def label_rows(plane, window):
    """Tile origin of every pixel of the window, None outside the volume."""
    rows = []
    geometry = plane.geometry
    for row in range(window.first_row, window.first_row + window.height):
        labels = []
        for column in range(window.first_column, window.first_column + window.width):
            x, y, z = plane.position(column, row)
            m = map_pixel(x, y, z, geometry, 0, 0)
            labels.append(tile_origin(m["beam"], m["elev"]) if m["inside"] else None)
        rows.append(labels)
    return rows


def row_runs(labels, first_column):
    """Runs of one tile in a row, with outside pixels joined to the run on their left."""
    known = [label for label in labels if label is not None]
    if not known:
        return None
    filled = []
    current = known[0]
    for label in labels:
        if label is not None:
            current = label
        filled.append(current)
    runs = []
    start = 0
    for n in range(1, len(filled) + 1):
        if n == len(filled) or filled[n] != filled[start]:
            runs.append((first_column + start, n - start, filled[start]))
            start = n
    return runs


def cut_window(plane, window):
    """Cut a window into tile rectangles that never overlap and cover every pixel."""
    rows = label_rows(plane, window)
    runs_by_row = [row_runs(labels, window.first_column) for labels in rows]

    # Merge equal runs of consecutive rows
    rectangles = []
    open_runs = {}
    for offset, runs in enumerate(runs_by_row):
        row = window.first_row + offset
        still_open = {}
        for column, width, label in runs or []:
            key = (column, width, label)
            rectangle = open_runs.get(key)
            if rectangle is None:
                rectangle = (label, Rectangle(column, row, width, 0))
                rectangles.append(rectangle)
            rectangle[1].height += 1
            still_open[key] = rectangle
        open_runs = still_open

    # Join bands of wholly outside rows to the tile of the nearest row
    offset = 0
    while offset < len(runs_by_row):
        if runs_by_row[offset] is not None:
            offset += 1
            continue
        end = offset
        while end < len(runs_by_row) and runs_by_row[end] is None:
            end += 1
        neighbour = runs_by_row[end] if end < len(runs_by_row) else None
        if neighbour is None and offset > 0:
            neighbour = runs_by_row[offset - 1]
        label = neighbour[0][2] if neighbour else (0, 0)
        rectangles.append((label, Rectangle(window.first_column, window.first_row + offset,
                                            window.width, end - offset)))
        offset = end

    # Group by tile in order of first appearance
    tiles = {}
    for label, rectangle in sorted(rectangles, key=lambda item: (item[1].first_row, item[1].first_column)):
        if label not in tiles:
            tiles[label] = TileJobs(*label)
        tiles[label].rectangles.append(rectangle)
    return list(tiles.values())


def plane_stream(plane, tiles, sample=reference_sample):
    """Input beats of one plane: FULL with the first tile, then RECT packets."""
    beats = []
    first = True
    for tile in tiles:
        for n, rectangle in enumerate(tile.rectangles):
            reuse = int(n > 0)
            if first:
                beats += full_packet(plane, rectangle, tile.tile_beam, tile.tile_elev, reuse)
                first = False
            else:
                beats += rect_packet(rectangle, tile.tile_beam, tile.tile_elev, reuse)
            if not reuse:
                beats += tile_packet(sample, tile.tile_beam, tile.tile_elev)
    return beats


def check_cut(plane, window, tiles):
    """Check that the rectangles tile the window and that every inside pixel is in its own tile."""
    covered = {}
    for tile in tiles:
        for rectangle in tile.rectangles:
            for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
                for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
                    assert (column, row) not in covered, ("overlap", column, row)
                    covered[(column, row)] = tile
    assert len(covered) == window.pixels, ("coverage", len(covered), window.pixels)
    for (column, row), tile in covered.items():
        x, y, z = plane.position(column, row)
        m = map_pixel(x, y, z, plane.geometry, tile.tile_beam, tile.tile_elev)
        assert m["in_tile"] or not m["inside"], ("tile", column, row)


if __name__ == "__main__":
    for name, reference in reference_planes().items():
        window = BENCH_WINDOWS[name]
        tiles = cut_window(reference.plane, window)
        check_cut(reference.plane, window, tiles)
        jobs = sum(len(tile.rectangles) for tile in tiles)
        print(f"{name}: window {window}, {len(tiles)} tiles, {jobs} jobs, checked")
