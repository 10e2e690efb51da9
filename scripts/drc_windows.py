#!/usr/bin/env python3
"""DRC window tally"""
import argparse
import bisect
import collections
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
INSET_UM = 1.5


def fail(message):
    print(f"drc windows: {message}")
    print("DRC WINDOWS FAIL")
    sys.exit(1)


# Read the die box from the DEF's header
def die_box(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{def_path} has no UNITS and DIEAREA lines before its components")


# Find the grid square that a window file holds whole
# The deck's cut also keeps every shape within 0.6 um outside the window, and a sparse window over a macro can hold fewer
# small shapes than that strip of a dense neighbour. Only small shapes well inside a square are counted, by the square
# micrometres that they occupy, because the latch-up tap that the cut adds can lie in a neighbour and holds 32 of them.
def window_square(path, xs, ys):
    layout = db.Layout()
    layout.read(str(path))
    occupied = collections.defaultdict(set)
    for index in layout.layer_indexes():
        for shape in layout.top_cell().shapes(index).each():
            box = shape.dbbox()
            if box.width() < 1 and box.height() < 1:
                centre = box.center()
                i = min(max(bisect.bisect_right(xs, centre.x) - 1, 0), len(xs) - 2)
                j = min(max(bisect.bisect_right(ys, centre.y) - 1, 0), len(ys) - 2)
                inset = min(centre.x - xs[i], xs[i + 1] - centre.x, centre.y - ys[j], ys[j + 1] - centre.y)
                if inset > INSET_UM:
                    occupied[i, j].add((math.floor(centre.x), math.floor(centre.y)))
    ranked = collections.Counter({square: len(cells) for square, cells in occupied.items()}).most_common(2)
    if not ranked or len(ranked) == 2 and ranked[0][1] < 4 * ranked[1][1]:
        fail(f"{path} holds no square clearly: {ranked}")
    return ranked[0][0]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs, each as SEED=FOLDER")
parser.add_argument("--undrawn", action="store_true", help="list each window that no run drew")
args = parser.parse_args()

# Lay the die's grid of windows
left, bottom, right, top = die_box(args.def_file)
columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
xs = [left + (right - left) * i / columns for i in range(columns + 1)]
ys = [bottom + (top - bottom) * j / lines for j in range(lines + 1)]
print(f"drc windows: die {right - left:.3f} x {top - bottom:.3f} um, {columns} x {lines} = {columns * lines} windows")

# Tally each run's windows
drawn = set()
for run in args.runs:
    seed, folder = run.split("=", 1)
    files = sorted(Path(folder, "drc").glob("window*.gds"))
    if not files:
        fail(f"{folder}/drc holds no window files")
    squares = {window_square(path, xs, ys) for path in files}
    if len(squares) != len(files):
        fail(f"{folder}: {len(files)} window files give only {len(squares)} squares")
    new = len(squares - drawn)
    drawn |= squares
    print(f"drc windows: seed {seed}: {len(files)} windows, {new} not drawn before, {len(drawn)} in all")
print(f"drc windows: {len(drawn)} of {columns * lines} windows drawn, {columns * lines - len(drawn)} undrawn")

# List the undrawn windows
if args.undrawn:
    for j in range(lines):
        for i in range(columns):
            if (i, j) not in drawn:
                print(f"drc windows: undrawn column {i} row {j}, x {xs[i]:.3f} to {xs[i + 1]:.3f} um, y {ys[j]:.3f} to {ys[j + 1]:.3f} um")
