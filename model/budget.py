"""Latur-SC throughput budget"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from latur_sc_model import TILE_BEATS, conflict_cycles, corner_banks, map_pixel  # noqa: E402
from reference_set import BENCH_WINDOWS, cut_window, reference_planes  # noqa: E402

LANE_CHOICES = (1, 2, 3)
JOB_QUEUE_DEPTH = 32
FULL_BEATS = 4
RECT_BEATS = 1

# Estimated latencies in cycles: input register and decoder, input register
# and write queue, walker and mapper, and stage A to the output port.
CONFIG_LATENCY = 2
WRITE_LATENCY = 3
FRONT_LATENCY = 22
BACK_LATENCY = 10


class JobRecord:
    def __init__(self, pixels, config_beats, loads_tile, full):
        self.pixels = pixels
        self.config_beats = config_beats
        self.loads_tile = loads_tile
        self.full = full
        self.conflicts = {}


def job_conflicts(plane, tile, rectangle):
    """Extra issue cycles of one job from lane conflicts, for each lane count."""
    needs = []
    for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
        for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
            x, y, z = plane.position(column, row)
            m = map_pixel(x, y, z, plane.geometry, tile.tile_beam, tile.tile_elev)
            needs.append(corner_banks(m) if m["in_tile"] else None)
    return {lanes: sum(conflict_cycles(needs[n:n + lanes]) for n in range(0, len(needs), lanes))
            for lanes in LANE_CHOICES}


def plane_jobs(tiles, first_full=True, plane=None):
    """Job records of one plane, with lane conflicts counted when the plane is given."""
    jobs = []
    for tile in tiles:
        for n, rectangle in enumerate(tile.rectangles):
            full = first_full and not jobs
            beats = FULL_BEATS if full else RECT_BEATS
            record = JobRecord(rectangle.pixels, beats, n == 0, full)
            if plane is not None:
                record.conflicts = job_conflicts(plane, tile, rectangle)
            jobs.append(record)
    return jobs


def schedule(jobs, lanes):
    """Cycles from the first input beat to the last output beat, without conflicts or forced writes.

    The input is offered every cycle and the output is never held. A
    configuration waits for a job queue entry, a FULL header for an empty
    pipeline, a tile packet for its half, and a job for its tile and for
    the job before it.
    """
    input_free = 0
    previous_end = 0
    starts = []
    tile_release = []
    tile_ready = 0
    last_end = 0
    for n, job in enumerate(jobs):
        # Accept the configuration
        accept = input_free
        if n >= JOB_QUEUE_DEPTH:
            accept = max(accept, starts[n - JOB_QUEUE_DEPTH])
        if job.full and n > 0:
            accept = max(accept, previous_end + FRONT_LATENCY)
        configured = accept + job.config_beats
        input_free = configured

        # Load the tile into a free half
        if job.loads_tile:
            tile_start = configured
            if len(tile_release) >= 2:
                tile_start = max(tile_start, tile_release[-2])
            input_free = tile_start + TILE_BEATS
            tile_ready = input_free + WRITE_LATENCY
            tile_release.append(0)

        # Issue the job after the one before it
        start = max(previous_end, tile_ready, configured + CONFIG_LATENCY)
        groups = -(-job.pixels // lanes) + job.conflicts.get(lanes, 0)
        end = start + max(groups, 1)
        starts.append(start)
        previous_end = end
        tile_release[-1] = end + FRONT_LATENCY
        last_end = end
    return last_end + FRONT_LATENCY + BACK_LATENCY


def figures(tiles):
    pixels = [tile.pixels for tile in tiles]
    jobs = plane_jobs(tiles)
    config_beats = sum(job.config_beats for job in jobs)
    result = {
        "tiles": len(tiles),
        "jobs": len(jobs),
        "pixels": sum(pixels),
        "tile_min": min(pixels),
        "tile_mean": sum(pixels) / len(pixels),
        "tile_max": max(pixels),
        "config_beats": config_beats,
        "input_beats": config_beats + TILE_BEATS * len(tiles),
    }
    for lanes in LANE_CHOICES:
        cycles = schedule(jobs, lanes)
        result["cycles_%d" % lanes] = cycles
        result["bound_%d" % lanes] = sum(pixels) / lanes / cycles
        result["short_%d" % lanes] = sum(1 for count in pixels if count < lanes * (TILE_BEATS + 1))
    return result


def workload_figures(windows, planes=None):
    """One stream of all windows, each plane opened by its own FULL packet."""
    jobs = []
    pixels = 0
    for n, tiles in enumerate(windows):
        jobs += plane_jobs(tiles, plane=planes[n] if planes else None)
        pixels += sum(tile.pixels for tile in tiles)
    result = {"jobs": len(jobs), "pixels": pixels}
    for lanes in LANE_CHOICES:
        cycles = schedule(jobs, lanes)
        result["cycles_%d" % lanes] = cycles
        result["bound_%d" % lanes] = pixels / lanes / cycles
        result["conflicts_%d" % lanes] = sum(job.conflicts.get(lanes, 0) for job in jobs)
    return result


def conflict_rows(name, window, tiles, plane):
    jobs = plane_jobs(tiles, plane=plane)
    pixels = sum(tile.pixels for tile in tiles)
    row = [name, window]
    for lanes in LANE_CHOICES[1:]:
        groups = sum(-(-job.pixels // lanes) for job in jobs)
        extra = sum(job.conflicts[lanes] for job in jobs)
        row += ["%d (%.1f%%)" % (extra, 100.0 * extra / groups), "%.3f" % (pixels / lanes / schedule(jobs, lanes))]
    return row


CONFLICT_HEADER = ["Plane", "Window", "Conflict cycles, 2 lanes", "Bound with conflicts, 2 lanes",
                   "Conflict cycles, 3 lanes", "Bound with conflicts, 3 lanes"]


def grid_table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[n])) for row in cells) for n in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    head_rule = rule.replace("-", "=")

    def line(row):
        return "|" + "|".join(" %s " % str(value).ljust(width) for value, width in zip(row, widths)) + "|"

    out = [rule, line(header), head_rule]
    for row in rows:
        out.append(line(row))
        out.append(rule)
    return "\n".join(out)


def table_rows(entries):
    rows = []
    for name, window, result in entries:
        rows.append([
            name,
            window,
            result["tiles"],
            result["jobs"],
            result["pixels"],
            "%d / %d / %d" % (result["tile_min"], round(result["tile_mean"]), result["tile_max"]),
            result["config_beats"],
            "%.3f" % result["bound_1"],
            "%.3f" % result["bound_2"],
            "%.3f" % result["bound_3"],
        ])
    return rows


HEADER = ["Plane", "Window", "Tiles", "Jobs", "Pixels", "Pixels a tile (min / mean / max)",
          "Configuration beats", "Bound, 1 lane", "Bound, 2 lanes", "Bound, 3 lanes"]


def window_text(window):
    return "%d x %d at (%d, %d)" % (window.width, window.height, window.first_column, window.first_row)


def main():
    planes = reference_planes()
    full_entries = []
    bench_entries = []
    bench_tiles = []
    bench_planes = []
    conflict_table = []
    for name, reference in planes.items():
        print(f"cutting {name} ({reference.width} x {reference.height} pixels)", flush=True)
        tiles = cut_window(reference.plane, reference.full_window)
        full_entries.append((name, window_text(reference.full_window), figures(tiles)))
        window = BENCH_WINDOWS[name]
        tiles = cut_window(reference.plane, window)
        bench_tiles.append(tiles)
        bench_planes.append(reference.plane)
        bench_entries.append((name, window_text(window), figures(tiles)))
        conflict_table.append(conflict_rows(name, window_text(window), tiles, reference.plane))

    print()
    print("Full reference planes")
    print()
    print(grid_table(HEADER, table_rows(full_entries)))
    print()
    print("Bench windows")
    print()
    print(grid_table(HEADER, table_rows(bench_entries)))
    print()

    workload = workload_figures(bench_tiles)
    rows = [[lanes, workload["cycles_%d" % lanes], "%.3f" % workload["bound_%d" % lanes]] for lanes in LANE_CHOICES]
    print("Workload run (all windows in one stream, %d jobs, %d pixels)" % (workload["jobs"], workload["pixels"]))
    print()
    print(grid_table(["Lanes", "Cycles", "Bound"], rows))
    print()
    for name, _, result in full_entries:
        print("%s: tiles below LANES x 513 pixels: %d at 1 lane, %d at 2, %d at 3"
              % (name, result["short_1"], result["short_2"], result["short_3"]))
    print()

    # Lane conflicts by the prefix rule, still without forced writes
    print("Bench windows with lane conflicts")
    print()
    print(grid_table(CONFLICT_HEADER, conflict_table))
    print()
    workload = workload_figures(bench_tiles, bench_planes)
    rows = [[lanes, workload["conflicts_%d" % lanes], workload["cycles_%d" % lanes],
             "%.3f" % workload["bound_%d" % lanes]] for lanes in LANE_CHOICES]
    print("Workload run with lane conflicts")
    print()
    print(grid_table(["Lanes", "Conflict cycles", "Cycles", "Bound"], rows))


if __name__ == "__main__":
    main()
