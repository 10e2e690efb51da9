"""Latur-SC two-lane test vectors"""
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from latur_sc_model import (Plane, Rectangle, StreamModel, conflict_cycles,  # noqa: E402
                            corner_banks, map_pixel)
from reference_set import (BEAMS, POSITION_ONE, SECTOR, check_cut, cut_window, plane_stream,  # noqa: E402
                           random_sample, reference_geometry)
from gen_cases import (PAUSE_BEAT, azimuth_range_plane, centre_tile, check_range_walk,  # noqa: E402
                       constant_depth_plane, in_line, job, out_line, random_plane, random_rectangle,
                       range_walk_plane)
import budget  # noqa: E402

LANES = 2
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RUNS_FILE = "two_lane_runs.txt"
NOTE_FILE = "two_lane.rst"
BEAM_ANGLE = SECTOR / (BEAMS - 1)
CENTRE_INDEX = (BEAMS - 1) / 2
ORIGIN_LINE = "// %s: written by model/gen_two_lane_cases.py from the reference model\n"


def lateral(depth, index):
    """Lateral position at which a beam or elevation index is reached at the given depth."""
    return depth * math.tan((index - CENTRE_INDEX) * BEAM_ANGLE)


def raw(vector):
    return tuple(round(value * POSITION_ONE) for value in vector)


def sweep_plane(depth, along_beam=True, first=28.5, drift=0.37, steps=1.0):
    """Constant-depth plane whose column step crosses `steps` cells, so neighbouring lanes meet in one bank.

    The row step moves a fraction `drift` of a cell across the other axis, so the rows
    walk through both parities of it.
    """
    geometry = reference_geometry()
    cell = depth * BEAM_ANGLE
    across = lateral(depth, first)
    start = lateral(depth, first - 0.2)
    if along_beam:
        origin = (across, start, depth)
        column_step = (steps * cell, 0, 0)
        row_step = (0, drift * cell, 0)
    else:
        origin = (start, across, depth)
        column_step = (0, steps * cell, 0)
        row_step = (drift * cell, 0, 0)
    return Plane(geometry, raw(origin), raw(column_step), raw(row_step))


# Conflicts on every bank, back to back

def case_banks():
    beats = []
    sample = random_sample(700)

    # Beam steps at range-word parity 1, 0 and across a word boundary
    for depth, first_job in ((44.0, True), (52.0, False), (47.5, False)):
        plane = sweep_plane(depth)
        beats += job(Rectangle(0, 0, 7, 16), 28, 28, 0, plane, sample if first_job else random_sample(701))

    # Elevation steps on the same depths, reusing the last tile
    for depth in (44.0, 52.0):
        beats += job(Rectangle(0, 0, 7, 15), 28, 28, 1, sweep_plane(depth, along_beam=False))

    # Two beams a step, so both beam parities clash at once
    beats += job(Rectangle(0, 0, 4, 12), 28, 28, 1, sweep_plane(44.0, steps=2.0))

    # Pixels 16 samples apart on range at 7.5 mod 16, clashing in all eight banks
    walk = range_walk_plane(24)
    check_range_walk(walk, Rectangle(0, 0, 8, 24))
    beats += job(Rectangle(0, 0, 8, 24), 28, 28, 1, walk)

    # Short jobs back to back on one tile, each opening with a conflict
    plane = sweep_plane(44.0)
    beats += job(Rectangle(0, 0, 7, 1), 28, 28, 1, plane)
    for row in range(1, 9):
        width = 2 + row % 5
        beats += job(Rectangle(row % 2, row, width, 1 + row % 2), 28, 28, 1)
    return beats


# Prefix rule, shared reads and lanes that read nothing

def case_prefix():
    beats = []
    geometry = reference_geometry()

    # Steps of several beams near the apex, cut into tiles by the job generator
    apex = azimuth_range_plane()
    window = Rectangle(232, 12, 48, 24)
    tiles = cut_window(apex, window)
    check_cut(apex, window, tiles)
    beats += plane_stream(apex, tiles, random_sample(710))

    # Half a cell a step, so lanes alternate between one cell and neighbouring cells
    half_step = sweep_plane(44.0, steps=0.5)
    beats += job(Rectangle(0, 0, 13, 6), 28, 28, 0, half_step, random_sample(711))

    # Lanes across the far beam edge, where one of the two reads nothing
    depth = 60.0
    cell = depth * BEAM_ANGLE
    edge = Plane(geometry, raw((lateral(depth, 60.6), lateral(depth, 30.3), depth)),
                 raw((0.9 * cell, 0, 0)), raw((0, 0.45 * cell, 0)))
    beats += job(Rectangle(0, 0, 5, 8), 56, 28, 0, edge, random_sample(712))

    # A tile that holds only part of the lanes' cells, so some lanes are zero and raise TUSER
    beats += job(Rectangle(0, 0, 7, 8), 28, 24, 0, sweep_plane(44.0), random_sample(713))

    # One-pixel, one-column and odd jobs, which end on a group with lane 1 empty
    plane = sweep_plane(44.0)
    beats += job(Rectangle(3, 3, 1, 1), 28, 28, 0, plane, random_sample(714))
    beats += job(Rectangle(2, 0, 1, 9), 28, 28, 1)
    beats += job(Rectangle(0, 4, 3, 3), 28, 28, 1)
    beats += job(Rectangle(1, 8, 2, 1), 28, 28, 1)
    return beats


# Conflicts and forced writes while the next tile loads

def lone_lane_plane():
    """Column 0 steps 16 samples along range at 7.5 mod 16 and column 1 lies beyond the volume.

    In a job two columns wide, lane 0 then reads eight new words every group and lane 1 reads
    nothing, so a forced write can hold lane 0 while lane 1 is free.
    """
    geometry = reference_geometry()
    return Plane(geometry, raw((-0.4, 0, 7.5)), raw((200, 0, 0)), raw((0.02, 0, 16)))


def case_loads():
    beats = []

    # Lane 0 alone held by forced writes, which lane 1 must wait behind
    lone = lone_lane_plane()
    strip = Rectangle(0, 0, 2, 8)
    for row in range(strip.height):
        lanes = [map_pixel(*lone.position(column, row), lone.geometry, 28, 28) for column in range(2)]
        assert lanes[0]["in_tile"] and lanes[0]["range"] % 8 == 7 and not lanes[1]["inside"], row
    for number in range(4):
        beats += job(strip, 28, 28, 0, lone if number == 0 else None, random_sample(725 + number))
        for _ in range(31):
            beats += job(strip, 28, 28, 1)

    # Long conflicting reads of one half while the other half is written
    rows = 120
    walk = range_walk_plane(rows)
    rectangle = Rectangle(0, 0, 8, rows)
    check_range_walk(walk, rectangle)
    beats += job(rectangle, 28, 28, 0, walk, random_sample(720))
    beats += job(rectangle, 28, 28, 0, None, random_sample(721))
    beats += job(rectangle, 28, 28, 0, None, random_sample(722))

    # Beam steps while a tile loads, then a reuse job behind them
    beats += job(Rectangle(0, 0, 7, 16), 28, 28, 0, sweep_plane(52.0), random_sample(723))
    beats += job(Rectangle(0, 0, 7, 16), 28, 28, 0, None, random_sample(724))
    beats += job(Rectangle(0, 0, 7, 16), 28, 28, 1)
    return beats


# Ordinary traffic

def case_traffic():
    rng = random.Random(20261226)
    beats = []

    # Constant-depth window at the display pitch
    plane = constant_depth_plane()
    window = Rectangle(120, 120, 44, 40)
    tiles = cut_window(plane, window)
    check_cut(plane, window, tiles)
    beats += plane_stream(plane, tiles, random_sample(730))

    # Random planes, rectangles and reuse, as in the random case
    plane = None
    recent = None
    tiles = 0
    while tiles < 10:
        new_plane = plane is None or rng.random() < 0.15
        if new_plane:
            plane = random_plane(rng)
        reuse = int(recent is not None and rng.random() < 0.6)
        rectangle = random_rectangle(rng)
        for _ in range(300):
            tile = centre_tile(plane, rectangle)
            if tile is not None and (not reuse or tile == recent):
                break
            rectangle = random_rectangle(rng)
        if tile is None:
            tile = (28, 28)
        if reuse:
            tile = recent
        beats += job(rectangle, tile[0], tile[1], reuse, plane if new_plane else None,
                     random_sample(rng.randint(1, 1 << 16)))
        if not reuse:
            tiles += 1
            recent = tile
    return beats


# Conflict figures of the model

def group_needs(model):
    """Bank needs of every lane, as one list of groups over all jobs in output order."""
    groups = []
    for job_record in model.jobs:
        tile = job_record.tile
        rectangle = job_record.rectangle
        needs = []
        for row in range(rectangle.first_row, rectangle.first_row + rectangle.height):
            for column in range(rectangle.first_column, rectangle.first_column + rectangle.width):
                m = map_pixel(*job_record.plane.position(column, row), job_record.plane.geometry,
                              tile.tile_beam, tile.tile_elev)
                needs.append(corner_banks(m, tile.half) if m["in_tile"] else None)
        groups += [needs[n:n + LANES] for n in range(0, len(needs), LANES)]
    return groups


def clash(first, second):
    if first is None or second is None:
        return set()
    return {bank for bank, word in first.items() if bank in second and second[bank] != word}


def conflict_figures(model):
    groups = group_needs(model)
    figures = {"groups": len(groups), "conflicts": 0, "back_to_back": 0, "shared": 0,
               "banks": [0] * 8, "pixels": sum(len(group) for group in groups)}
    previous = False
    for group in groups:
        banks = clash(*group) if len(group) == LANES else set()
        conflicted = bool(banks)
        assert conflict_cycles(group) == int(conflicted)
        if conflicted:
            figures["conflicts"] += 1
            for bank in banks:
                figures["banks"][bank] += 1
            if previous:
                figures["back_to_back"] += 1
        elif len(group) == LANES and None not in group:
            if any(group[1].get(bank) == word for bank, word in group[0].items()):
                figures["shared"] += 1
        previous = conflicted
    return figures


# Files

def write_case(name, beats):
    model = StreamModel()
    model.feed(beats)
    assert model.packet is None, name
    assert not model.dropped, (name, model.dropped)
    with open(os.path.join(CASES_DIR, name + ".in.hex"), "w") as handle:
        handle.write(ORIGIN_LINE % name)
        handle.write("".join(in_line(beat) + "\n" for beat in beats))
    with open(os.path.join(CASES_DIR, name + ".out.hex"), "w") as handle:
        handle.write(ORIGIN_LINE % name)
        handle.write("".join(out_line(beat) + "\n" for beat in model.output))
    return model


def read_case(name):
    """Input beats of a committed case, up to the first unmarked line."""
    beats = []
    with open(os.path.join(CASES_DIR, name + ".in.hex")) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if not value >> 135:
                break
            beats.append(((value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1)))
    return beats


def run_case(beats):
    model = StreamModel()
    model.feed(beats)
    return model


CASES = [
    ("two_lane_banks", case_banks,
     "Beam and elevation steps of one and two cells at range-word parity 0 and 1 and across a word "
     "boundary, range steps of 16 samples, and short reuse jobs back to back that open with a conflict."),
    ("two_lane_prefix", case_prefix,
     "Steps of several beams near the apex cut by the job generator, steps of half a cell (shared "
     "reads), lanes across the far beam edge and outside the tile, and jobs of one pixel, one column "
     "and odd sizes."),
    ("two_lane_loads", case_loads,
     "Strips whose lane 0 reads eight new words a group while lane 1 lies beyond the volume, so that "
     "forced writes hold lane 0 alone, then range steps that read all eight banks every cycle while the "
     "next tile loads, so that forced writes meet lane conflicts, then beam steps across a tile load "
     "and a reuse job."),
    ("two_lane_traffic", case_traffic,
     "A constant-depth window at the display pitch and random planes, rectangles and reuse."),
]

# Bench runs: case, options, and the checks that the case is written for
RUNS = [
    ("two_lane_banks", "+seed=21", ("every_bank", "back_to_back")),
    ("two_lane_banks", "+seed=22 +backpressure=70 +stall_long=60", ("credit",)),
    ("two_lane_prefix", "+seed=23 +gaps=20 +backpressure=30", ("shared",)),
    ("two_lane_loads", "+seed=24", ("forced_conflict", "forced_order")),
    ("two_lane_traffic", "+seed=25 +gaps=25 +backpressure=25", ()),
    ("workload", "+measure", ()),
    ("random", "+seed=1 +gaps=25 +backpressure=25", ()),
    ("halves", "+seed=3 +stall_long=800", ()),
    ("edges", "+seed=4 +gaps=10 +backpressure=30 +pause_beat=%d +pause=600" % PAUSE_BEAT, ()),
    ("geometry", "+seed=11 +backpressure=90", ()),
    ("malformed", "+seed=5 +gaps=20 +backpressure=20", ()),
]


def expectation(figures, checks):
    options = ["+expect_pixels=%d" % figures["pixels"],
               "+expect_groups=%d" % figures["groups"],
               "+expect_conflicts=%d" % figures["conflicts"],
               "+expect_back_to_back=%d" % figures["back_to_back"],
               "+expect_banks=%s" % ",".join(str(count) for count in figures["banks"])]
    for check in checks:
        options.append("+require_" + check)
    return " ".join(options)


def check_intent(name, figures, checks):
    """Refuse a case that does not give the conflicts its runs are meant to test."""
    if name.startswith("two_lane"):
        assert figures["conflicts"] > 0, name
    if "every_bank" in checks:
        assert min(figures["banks"]) > 0, (name, figures["banks"])
    if "back_to_back" in checks:
        assert figures["back_to_back"] > 0, name
    if "shared" in checks:
        assert figures["shared"] > 0, name


def write_runs(figures_by_case):
    lines = ["# Two-lane bench runs, written by model/gen_two_lane_cases.py from the reference model",
             "# case, bench options, and the figures that the model gives at two lanes"]
    for name, options, checks in RUNS:
        figures = figures_by_case[name]
        check_intent(name, figures, checks)
        lines.append("%s %s %s" % (name, options, expectation(figures, checks)))
    with open(os.path.join(CASES_DIR, RUNS_FILE), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_note(figures_by_case, descriptions):
    lines = ["Two-lane cases", "==============", ""]
    lines.append("The block is built with ``LANES`` = 1, so these cases exercise the lane conflicts of a")
    lines.append("two-lane build (the specification, section Lane count). ``model/gen_two_lane_cases.py``")
    lines.append("writes them from the reference model, together with ``%s``, which lists each bench run" % RUNS_FILE)
    lines.append("with the figures that the model gives for it. You run them with ``scripts/two_lane_bench.sh``,")
    lines.append("which builds the RTL at two lanes. Each input and output file names its origin in its first line.")
    lines.append("")
    lines.append("A group is two consecutive pixels of one job. It conflicts when both lanes read one bank at")
    lines.append("different words, and the bench then expects lane 0 to issue and lane 1 to wait one cycle.")
    lines.append("The bench counts these groups and the banks that they clash on, and fails when a count")
    lines.append("differs from the model's.")
    lines.append("")
    rows = []
    for name, _, _ in CASES:
        figures = figures_by_case[name]
        rows.append([name, descriptions[name], figures["jobs"], figures["pixels"], figures["groups"],
                     figures["conflicts"], figures["back_to_back"], figures["shared"],
                     " ".join(str(count) for count in figures["banks"])])
    for name in sorted({run[0] for run in RUNS} - set(descriptions)):
        figures = figures_by_case[name]
        rows.append([name, "Sign-off case, run unchanged at two lanes.", figures["jobs"], figures["pixels"],
                     figures["groups"], figures["conflicts"], figures["back_to_back"], figures["shared"],
                     " ".join(str(count) for count in figures["banks"])])
    lines.append(budget.grid_table(["Case", "Contents", "Jobs", "Pixels", "Groups", "Conflicting groups",
                                    "Back to back", "Shared reads", "Conflicts by bank 0 to 7"], rows))
    lines.append("")
    with open(os.path.join(CASES_DIR, NOTE_FILE), "w") as handle:
        handle.write("\n".join(lines))


def main():
    figures_by_case = {}
    descriptions = {}

    # Write the two-lane cases
    for name, builder, description in CASES:
        print(f"case {name}", flush=True)
        model = write_case(name, builder())
        figures = conflict_figures(model)
        figures["jobs"] = len(model.jobs)
        figures_by_case[name] = figures
        descriptions[name] = description
        print(f"  {len(model.jobs)} jobs, {figures['pixels']} pixels, {figures['groups']} groups, "
              f"{figures['conflicts']} conflicting, {figures['back_to_back']} back to back, "
              f"banks {figures['banks']}", flush=True)

    # Count the conflicts of the sign-off cases that also run at two lanes
    for name in sorted({run[0] for run in RUNS} - set(figures_by_case)):
        print(f"case {name} (committed)", flush=True)
        model = run_case(read_case(name))
        figures = conflict_figures(model)
        figures["jobs"] = len(model.jobs)
        figures_by_case[name] = figures
        print(f"  {figures['groups']} groups, {figures['conflicts']} conflicting", flush=True)

    write_runs(figures_by_case)
    write_note(figures_by_case, descriptions)
    print(f"wrote {len(CASES)} two-lane cases, {RUNS_FILE} and {NOTE_FILE} to {os.path.normpath(CASES_DIR)}")


if __name__ == "__main__":
    main()
