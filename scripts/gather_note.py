#!/usr/bin/env python3
"""Gather network note"""

import argparse
import bisect
import hashlib
import os
import re
import sys
import textwrap
import time
from pathlib import Path

GATHER_INSTANCE = "u_gather"
# Signals route on M1 to M7. M8 and M9 belong to the chip's power grid.
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SCAN_PINS = {"SE", "SI"}
REPEATER = re.compile(r"^(BUF|HB)")
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\n|;|[^\s"#;]+')
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "REGIONS", "GROUPS",
                    "SCANCHAINS", "FILLS", "STYLES", "SLOTS"}
COUNTED_SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "UNITS",
                     "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}


class NoteError(Exception):
    pass


def say(message):
    print(f"gather note: {message}", flush=True)


# LEF reading

def lef_lines(path):
    """Yield the tokens of each LEF line, without comments and quoted property strings."""
    number = 1
    tokens = []
    for match in LEF_TOKEN.finditer(Path(path).read_text()):
        token = match.group(0)
        if token == "\n" or token.startswith('"'):
            if tokens:
                yield number, tokens
                tokens = []
            number += token.count("\n")
        elif not token.startswith("#"):
            tokens.append(token)
    if tokens:
        yield number, tokens


def read_lef(path, library):
    layers = library["layers"]
    macros = library["macros"]
    vias = library["vias"]
    stack = []
    for number, tokens in lef_lines(path):
        keyword = tokens[0]
        try:
            # Close the block named by END
            if keyword == "END":
                if not stack:
                    if tokens[1:2] == ["LIBRARY"]:
                        break
                    raise NoteError("END outside any block")
                stack.pop()
                continue

            context = stack[-1] if stack else None
            kind = context[0] if context else None

            # Open the top-level blocks
            if context is None:
                if keyword == "LAYER" and ";" not in tokens:
                    layers[tokens[1]] = {"type": None, "direction": None, "width": None, "spacing": None}
                    stack.append(("layer", tokens[1]))
                elif keyword == "MACRO":
                    macros[tokens[1]] = {"class": None, "size": None, "pins": {}, "obstructions": []}
                    stack.append(("macro", tokens[1]))
                elif keyword == "VIA":
                    vias[tokens[1]] = []
                    stack.append(("via", tokens[1]))
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "VIARULE", "SPACING", "NONDEFAULTRULE",
                                 "CLEARANCEMEASURE", "ARRAY"):
                    stack.append(("skip", keyword))
                continue

            if kind == "skip":
                if keyword in ("LAYER", "VIA", "SITE", "PIN", "MACRO") and ";" not in tokens:
                    stack.append(("skip", keyword))
                continue

            # Keep the routing layers' type, direction, width and spacing
            if kind == "layer":
                layer = layers[context[1]]
                if keyword == "TYPE":
                    layer["type"] = tokens[1]
                elif keyword == "DIRECTION":
                    layer["direction"] = tokens[1]
                elif keyword == "WIDTH" and layer["width"] is None:
                    layer["width"] = float(tokens[1])
                elif keyword == "SPACING" and layer["spacing"] is None and len(tokens) == 3:
                    layer["spacing"] = float(tokens[1])
                continue

            # Keep the via shapes by layer
            if kind == "via":
                if keyword == "LAYER":
                    stack[-1] = ("via", context[1], tokens[1])
                elif keyword == "RECT":
                    vias[context[1]].append((context[2], [float(value) for value in tokens[1:5]]))
                continue

            # Keep macro class, size, pin directions and shapes, and obstructions
            if kind == "macro":
                macro = macros[context[1]]
                if keyword == "CLASS":
                    macro["class"] = tokens[1]
                elif keyword == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif keyword == "PIN":
                    macro["pins"][tokens[1]] = {"direction": None, "use": "SIGNAL", "shapes": []}
                    stack.append(("pin", context[1], tokens[1], None))
                elif keyword == "OBS":
                    stack.append(("obs", context[1], None))
                continue
            if kind == "pin":
                pin = macros[context[1]]["pins"][context[2]]
                if keyword == "DIRECTION":
                    pin["direction"] = tokens[1]
                elif keyword == "USE":
                    pin["use"] = tokens[1]
                elif keyword == "PORT":
                    stack.append(("port", context[1], context[2], None))
                continue
            if kind in ("port", "obs"):
                if keyword == "LAYER":
                    stack[-1] = context[:-1] + (tokens[1],)
                elif keyword == "RECT":
                    rect = tuple(float(value) for value in tokens[1:5])
                    if kind == "port":
                        macros[context[1]]["pins"][context[2]]["shapes"].append((context[3], rect))
                    else:
                        macros[context[1]]["obstructions"].append((context[2], rect))
                continue
        except (IndexError, ValueError):
            raise NoteError(f"{path}:{number}: cannot parse LEF line: {' '.join(tokens)}")


def read_library(paths):
    library = {"layers": {}, "macros": {}, "vias": {}}
    for path in paths:
        read_lef(path, library)
    for name in SIGNAL_LAYERS:
        layer = library["layers"].get(name)
        if not layer or layer["type"] != "ROUTING" or not layer["direction"]:
            raise NoteError(f"the LEF gives no routing layer {name} with a direction")
        if layer["width"] is None or layer["spacing"] is None:
            raise NoteError(f"the LEF gives no minimum width and spacing for {name}")
    return library


# DEF reading

def def_statements(path):
    """Yield (section, first line, last line, tokens) for every statement, section None at the top level."""
    section = None
    tokens = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens:
                start = number
                if words[0] == "END" and len(words) == 2:
                    if section is None and words[1] == "DESIGN":
                        yield None, number, number, words
                        return
                    if section is not None and words[1] == section:
                        yield section, number, number, words
                        section = None
                        continue
                    raise NoteError(f"line {number}: unexpected {line.strip()}")
                if section is None and words[0] in SKIPPED_SECTIONS | set(COUNTED_SECTIONS) | {"BLOCKAGES"}:
                    section = words[0]
                    yield section, number, number, ["BEGIN"] + words
                    continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, start, number, tokens
                tokens = []
    raise NoteError("the DEF ends before END DESIGN")


def points_and_vias(tokens, index, stop):
    """Read '( x y [ext] )' points, via names and patches of one wire path up to a stop token."""
    items = []
    previous = None
    while index < len(tokens) and tokens[index] not in stop:
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError("point")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            items.append(("point", previous))
            index = close + 1
        elif token == "RECT":
            corners = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or \
                    not all(value.lstrip("-").isdigit() for value in corners):
                raise ValueError("patch")
            index += 7
        elif token == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ValueError("virtual point")
            previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            items.append(("break", previous))
            index += 5
        elif token == "MASK":
            index += 2
        elif token == "DO":
            if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                raise ValueError("via array")
            count = (int(tokens[index + 1]), int(tokens[index + 3]))
            step = (int(tokens[index + 5]), int(tokens[index + 6]))
            kind, name, at, _, _ = items[-1]
            items[-1] = (kind, name, at, count, step)
            index += 7
        else:
            if previous is None:
                raise ValueError("via before any point")
            items.append(("via", token, previous, (1, 1), (0, 0)))
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return items, index


def path_segments(layer, items):
    segments = []
    previous = None
    seen_via = False
    for item in items:
        if item[0] == "via":
            seen_via = True
            previous = None
            continue
        if item[0] == "break":
            previous = None
            continue
        point = item[1]
        if previous is not None:
            if seen_via:
                raise ValueError("wire continues after a via")
            if previous[0] != point[0] and previous[1] != point[1]:
                raise ValueError("diagonal wire")
            if previous != point:
                segments.append((layer, previous[0], previous[1], point[0], point[1]))
        previous = point
    return segments


def parse_net(tokens):
    """Return name, use, pins and wire segments of one regular net."""
    if tokens[0] != "-":
        raise ValueError("net statement")
    name = tokens[1]
    pins = []
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    use = "SIGNAL"
    segments = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            while True:
                layer = tokens[index]
                index += 1
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    index += 1 if tokens[index] == "TAPER" else 2
                items, index = points_and_vias(tokens, index, {"NEW", "+", ";"})
                segments.extend(path_segments(layer, items))
                if tokens[index] != "NEW":
                    break
                index += 1
        elif keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "XTALK", "ESTCAP", "FREQUENCY",
                         "ORIGINAL", "SHIELDNET"):
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"'+ {keyword}'")
    return name, use, pins, segments


def parse_special_net(tokens, vias):
    """Return the rectangles, by layer, of one supply net's wires and vias."""
    shapes = []
    index = 2
    while tokens[index] == "(":
        index = tokens.index(")", index) + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                index += 1
            while True:
                layer = tokens[index]
                width = int(tokens[index + 1])
                index += 2
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                items, index = points_and_vias(tokens, index, {"NEW", "+", ";"})
                for segment in path_segments(layer, items):
                    _, x0, y0, x1, y1 = segment
                    half = width / 2
                    if y0 == y1:
                        shapes.append((layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
                    else:
                        shapes.append((layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
                for item in items:
                    if item[0] != "via":
                        continue
                    _, name, (x, y), (count_x, count_y), (step_x, step_y) = item
                    if name not in vias:
                        raise ValueError(f"via {name} is defined in neither the DEF nor the LEF")
                    for column in range(count_x):
                        for row in range(count_y):
                            dx = x + column * step_x
                            dy = y + row * step_y
                            for via_layer, (left, bottom, right, top) in vias[name]:
                                shapes.append((via_layer, (dx + left, dy + bottom, dx + right, dy + top)))
                if tokens[index] != "NEW":
                    break
                index += 1
        elif keyword == "RECT":
            layer = tokens[index]
            if tokens[index + 1] != "(" or tokens[index + 4:index + 6] != [")", "("] or tokens[index + 8] != ")":
                raise ValueError("supply rectangle")
            x0, y0, x1, y1 = (int(tokens[index + n]) for n in (2, 3, 6, 7))
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 9
        elif keyword == "USE":
            index += 1
        elif keyword in ("SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
            index += 0 if keyword == "FIXEDBUMP" else 1
        elif keyword == "PROPERTY":
            index += 2
        else:
            raise ValueError(f"'+ {keyword}'")
    return shapes


def parse_def_via(tokens):
    """Return the metal rectangles of one via of the VIAS section, by layer, in DEF units."""
    name = tokens[1]
    options = {}
    rects = []
    index = 2
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"'{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "RECT":
            layer = tokens[index]
            if tokens[index + 1] == "+":
                index += 3
            values = [int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7])]
            rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3]))))
            index += 9
        elif keyword == "POLYGON":
            raise ValueError("via polygon")
        else:
            end = index
            while tokens[end] not in ("+", ";"):
                end += 1
            options[keyword] = tokens[index:end]
            index = end
    if "VIARULE" in options:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        bottom, _, top = options["LAYERS"]
        spacing_x, spacing_y = (int(value) for value in options["CUTSPACING"])
        enclosure = [int(value) for value in options["ENCLOSURE"]]
        rows, columns = (int(value) for value in options["ROWCOL"])
        origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * spacing_x) / 2
        half_y = (rows * cut_y + (rows - 1) * spacing_y) / 2
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            center_x = origin[0] + shift_x
            center_y = origin[1] + shift_y
            rects.append((layer, (center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                                  center_x + half_x + enclose_x, center_y + half_y + enclose_y)))
    return name, rects


def read_def(path, library):
    """Read the DEF once and keep what the note needs."""
    design = {"name": None, "units": None, "divider": "/", "tracks": {}, "components": {}, "nets": {}, "supply": [],
              "blockages": [], "vias": {}}
    declared = {}
    counts = {section: 0 for section in COUNTED_SECTIONS}
    for section, number, last, tokens in def_statements(path):
        try:
            if tokens[0] == "BEGIN":
                if design["units"] is None:
                    raise NoteError(f"line {number}: {section} comes before the UNITS DISTANCE MICRONS line")
                if section in COUNTED_SECTIONS:
                    declared[section] = int(tokens[2])
                    say(f"reading {section} from line {number}")
                continue

            # Check each section's count, since a cut or edited DEF often keeps the old one
            if tokens[0] == "END" and section is not None:
                if section in COUNTED_SECTIONS and counts[section] != declared[section]:
                    raise NoteError(f"line {number}: {section} declares {declared[section]} statements "
                                    f"and holds {counts[section]}")
                continue
            if section in COUNTED_SECTIONS:
                counts[section] += 1

            # Header statements
            if section is None:
                keyword = tokens[0]
                if keyword == "END":
                    break
                if keyword not in HEADER_STATEMENTS:
                    raise ValueError(f"'{keyword}'")
                if keyword == "UNITS":
                    units = int(tokens[3])
                    design["units"] = units
                    for name, shapes in library["vias"].items():
                        design["vias"][name] = [(layer, tuple(round(value * units) for value in rect))
                                                for layer, rect in shapes]
                elif keyword == "DESIGN":
                    design["name"] = tokens[1]
                elif keyword == "DIVIDERCHAR":
                    design["divider"] = tokens[1].strip('"')
                elif keyword == "TRACKS":
                    start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
                    layer_index = tokens.index("LAYER")
                    for layer in tokens[layer_index + 1:-1]:
                        design["tracks"].setdefault((layer, tokens[1]), set()).update(
                            start + n * step for n in range(count))
                continue
            if section in SKIPPED_SECTIONS:
                continue

            # Vias, components, blockages and nets
            if section == "VIAS":
                name, rects = parse_def_via(tokens)
                design["vias"][name] = rects
            elif section == "COMPONENTS":
                if tokens[0] != "-":
                    raise ValueError("component statement")
                place = None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in tokens:
                        at = tokens.index(keyword)
                        place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                        if tokens[at + 5] not in ORIENTATIONS:
                            raise ValueError(f"orientation '{tokens[at + 5]}'")
                design["components"][tokens[1]] = (tokens[2], place)
            elif section == "BLOCKAGES":
                if tokens[0] == "-" and tokens[1] == "LAYER":
                    if "RECT" not in tokens or "POLYGON" in tokens:
                        raise ValueError("routing blockage without a rectangle")
                    for at, token in enumerate(tokens):
                        if token == "RECT":
                            x0, y0, x1, y1 = (int(tokens[at + n]) for n in (2, 3, 6, 7))
                            design["blockages"].append(
                                (tokens[2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif section == "SPECIALNETS":
                design["supply"].extend(parse_special_net(tokens, design["vias"]))
            elif section == "NETS":
                name, use, pins, segments = parse_net(tokens)
                design["nets"][name] = (use, pins, segments)
                if counts["NETS"] % 20000 == 0:
                    say(f"{counts['NETS']} nets read")
        except (IndexError, ValueError) as error:
            lines = f"line {number}" if last == number else f"lines {number} to {last}"
            raise NoteError(f"{path}, {lines}: cannot parse this {section or 'header'} statement ({error}): "
                            f"{' '.join(tokens)[:100]}")
    if design["units"] is None:
        raise NoteError("the DEF has no UNITS DISTANCE MICRONS line")
    if not design["components"]:
        raise NoteError("the DEF has no COMPONENTS")
    if not design["nets"]:
        raise NoteError("the DEF has no NETS")
    say(f"{counts['COMPONENTS']} components, {counts['NETS']} nets, "
        f"{len(design['supply'])} supply shapes in {counts['SPECIALNETS']} special nets")
    return design


# Geometry

def place_rect(rect, placement, size, units):
    """Turn a macro-relative rectangle in microns into a DEF rectangle for the placement."""
    x, y, orientation = placement
    width, height = round(size[0] * units), round(size[1] * units)
    left, bottom, right, top = (round(value * units) for value in rect)
    corners = [(left, bottom), (right, top)]
    moved = []
    for corner_x, corner_y in corners:
        if orientation == "N":
            moved.append((corner_x, corner_y))
        elif orientation == "S":
            moved.append((width - corner_x, height - corner_y))
        elif orientation == "FN":
            moved.append((width - corner_x, corner_y))
        elif orientation == "FS":
            moved.append((corner_x, height - corner_y))
        elif orientation == "E":
            moved.append((corner_y, width - corner_x))
        elif orientation == "W":
            moved.append((height - corner_y, corner_x))
        elif orientation == "FE":
            moved.append((corner_y, corner_x))
        else:
            moved.append((height - corner_y, width - corner_x))
    (x0, y0), (x1, y1) = moved
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


def clipped(segment, rect):
    _, x0, y0, x1, y1 = segment
    left, bottom, right, top = rect
    if y0 == y1:
        if not bottom <= y0 < top:
            return 0
        low, high = (x0, x1) if x0 < x1 else (x1, x0)
        return max(0, min(high, right) - max(low, left))
    if not left <= x0 < right:
        return 0
    low, high = (y0, y1) if y0 < y1 else (y1, y0)
    return max(0, min(high, top) - max(low, bottom))


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def free_track_length(direction, tracks, part, obstacles, inflate_across, inflate_along):
    """Track length of a layer inside one part, and what the obstacles leave of it."""
    horizontal = direction == "HORIZONTAL"
    part_left, part_bottom, part_right, part_top = part
    low, high = (part_bottom, part_top) if horizontal else (part_left, part_right)
    along_low, along_high = (part_left, part_right) if horizontal else (part_bottom, part_top)
    inside = tracks[bisect.bisect_left(tracks, low):bisect.bisect_left(tracks, high)]
    blocked = {track: [] for track in inside}
    for left, bottom, right, top in obstacles:
        across_low, across_high = (bottom, top) if horizontal else (left, right)
        stretch_low, stretch_high = (left, right) if horizontal else (bottom, top)
        stretch_low = max(stretch_low - inflate_along, along_low)
        stretch_high = min(stretch_high + inflate_along, along_high)
        if stretch_high <= stretch_low:
            continue
        first = bisect.bisect_right(inside, across_low - inflate_across)
        last = bisect.bisect_left(inside, across_high + inflate_across)
        for track in inside[first:last]:
            blocked[track].append((stretch_low, stretch_high))
    span = along_high - along_low
    total = span * len(inside)
    free = total - sum(merged_length(stretches) for stretches in blocked.values())
    return total, free


# Gather network

def gather_network(design, library, prefix):
    """Nets with a functional pin on a gather cell, followed through the repeaters that the flow inserted."""
    components = design["components"]
    masters = library["macros"]

    def pin_of(component, pin):
        if component not in components:
            return None
        return masters[components[component][0]]["pins"].get(pin)

    def functional(component, pin):
        info = pin_of(component, pin)
        if info is None or info["use"] == "CLOCK":
            return False
        return not (pin in SCAN_PINS and components[component][0].startswith("SDF"))

    def repeater(component):
        return not component.startswith(prefix) and REPEATER.match(components[component][0])

    # Index drivers, functional loads and repeaters
    gather = set()
    drivers = {}
    loads = {}
    repeater_input = {}
    repeater_output = {}
    for name, (use, pins, _) in design["nets"].items():
        if use == "CLOCK":
            continue
        for component, pin in pins:
            info = pin_of(component, pin)
            if info is None:
                continue
            if info["direction"] == "OUTPUT":
                drivers[name] = component
                if repeater(component):
                    repeater_output[component] = name
            elif functional(component, pin):
                loads.setdefault(name, []).append(component)
                if repeater(component):
                    repeater_input[component] = name
            if component.startswith(prefix) and functional(component, pin):
                gather.add(name)
    named = len(gather)

    def drives_gather(component):
        return component.startswith(prefix) or repeater_input.get(component) in gather

    def serves_gather(component):
        return component.startswith(prefix) or (component in repeater_input
                                                and repeater_output.get(component) in gather)

    # Follow the flow's repeaters, which sit outside u_gather, downstream from gather drivers and upstream
    # where they serve gather cells alone
    changed = True
    while changed:
        changed = False
        for component, input_net in repeater_input.items():
            output_net = repeater_output.get(component)
            if output_net is None or (input_net in gather) == (output_net in gather):
                continue
            if input_net in gather:
                if output_net in loads and drives_gather(drivers.get(input_net, "")):
                    gather.add(output_net)
                    changed = True
            elif all(serves_gather(load) for load in loads[input_net]):
                gather.add(input_net)
                changed = True
    return gather, named


def find_region(design, library):
    """Macro boxes, the centre band between the macro rows, and the pin channels of the pairs."""
    units = design["units"]
    macros = []
    for name, (master, placement) in design["components"].items():
        cell = library["macros"][master]
        if cell["class"] != "BLOCK":
            continue
        if placement is None:
            raise NoteError(f"macro {name} is not placed")
        box = place_rect((0, 0) + cell["size"], placement, cell["size"], units)
        sides = set()
        for pin in cell["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, rect in pin["shapes"]:
                left, _, right, _ = place_rect(rect, placement, cell["size"], units)
                if left <= box[0]:
                    sides.add("west")
                if right >= box[2]:
                    sides.add("east")
        obstructions = [(layer, place_rect(rect, placement, cell["size"], units))
                        for layer, rect in cell["obstructions"]]
        outputs = sum(1 for pin in cell["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT")
        macros.append({"name": name, "box": box, "sides": sides, "obstructions": obstructions, "outputs": outputs})
    if not macros:
        raise NoteError("the DEF places no macro of class BLOCK, so there is no centre band to measure")

    # Split the macros into a south and a north row
    bottoms = sorted({macro["box"][1] for macro in macros})
    if len(bottoms) != 2:
        raise NoteError(f"the macros stand in {len(bottoms)} rows, not in a south and a north row")
    south = [macro for macro in macros if macro["box"][1] == bottoms[0]]
    north = [macro for macro in macros if macro["box"][1] == bottoms[1]]
    south_top = max(macro["box"][3] for macro in south)
    north_bottom = min(macro["box"][1] for macro in north)
    if north_bottom <= south_top:
        raise NoteError("the north macro row overlaps the south row, so there is no centre band")
    band = (min(macro["box"][0] for macro in macros), south_top,
            max(macro["box"][2] for macro in macros), north_bottom)

    # Find the pin channels between macros whose pins face each other
    channels = []
    for row in (south, north):
        row = sorted(row, key=lambda macro: macro["box"][0])
        for west, east in zip(row, row[1:]):
            if west["sides"] == {"east"} and east["sides"] == {"west"}:
                box = (west["box"][2], max(west["box"][1], east["box"][1]),
                       east["box"][0], min(west["box"][3], east["box"][3]))
                channels.append((f"channel of banks {bank_number(west['name'])} and {bank_number(east['name'])}", box))
    return macros, band, channels


def bank_number(name):
    numbers = re.findall(r"\d+", name)
    return numbers[-1] if numbers else name


def box_text(box, units):
    return (f"({box[0] / units:.2f}, {box[1] / units:.2f}) to "
            f"({box[2] / units:.2f}, {box[3] / units:.2f})")


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def paragraph(text):
    return textwrap.fill(text, width=100)


def text_table(header, rows):
    widths = [max(len(row[n]) for row in [header] + rows) for n in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(cell.ljust(widths[n]) if n == 0 else cell.rjust(widths[n])
                               for n, cell in enumerate(row)).rstrip())
    return lines


def measure_wire(design, gather, parts):
    """Gather wire by layer, and gather and all-net wire by part and layer."""
    gather_wire = {layer: 0 for layer in SIGNAL_LAYERS}
    gather_inside = {label: {layer: 0 for layer in SIGNAL_LAYERS} for label, _ in parts}
    all_inside = {label: {layer: 0 for layer in SIGNAL_LAYERS} for label, _ in parts}
    reach = (min(box[0] for _, box in parts), min(box[1] for _, box in parts),
             max(box[2] for _, box in parts), max(box[3] for _, box in parts))
    for name, (_, _, segments) in design["nets"].items():
        in_gather = name in gather
        for segment in segments:
            layer, x0, y0, x1, y1 = segment
            if layer not in gather_wire:
                raise NoteError(f"net {name} has wire on {layer}, outside the signal layers")
            if in_gather:
                gather_wire[layer] += abs(x1 - x0) + abs(y1 - y0)
            if max(x0, x1) < reach[0] or min(x0, x1) > reach[2] or max(y0, y1) < reach[1] or min(y0, y1) > reach[3]:
                continue
            for label, box in parts:
                length = clipped(segment, box)
                all_inside[label][layer] += length
                if in_gather:
                    gather_inside[label][layer] += length
    if not sum(gather_wire.values()):
        raise NoteError("the gather nets carry no wire on the signal layers")
    return gather_wire, gather_inside, all_inside


def measure_tracks(design, library, macros, parts):
    """Free track length by part and layer."""
    units = design["units"]
    obstacles = {layer: [] for layer in SIGNAL_LAYERS}
    for macro in macros:
        for layer, rect in macro["obstructions"]:
            if layer in obstacles:
                obstacles[layer].append(rect)
    for layer, rect in design["supply"] + design["blockages"]:
        if layer in obstacles:
            obstacles[layer].append(rect)
    track = {label: {} for label, _ in parts}
    free = {label: {} for label, _ in parts}
    for layer in SIGNAL_LAYERS:
        lef_layer = library["layers"][layer]
        axis = "Y" if lef_layer["direction"] == "HORIZONTAL" else "X"
        tracks = sorted(design["tracks"].get((layer, axis), ()))
        if not tracks:
            raise NoteError(f"the DEF has no TRACKS {axis} for {layer}")
        width = lef_layer["width"] * units
        spacing = lef_layer["spacing"] * units
        for label, box in parts:
            margin = spacing + width
            near = [rect for rect in obstacles[layer]
                    if rect[2] + margin > box[0] and rect[0] - margin < box[2]
                    and rect[3] + margin > box[1] and rect[1] - margin < box[3]]
            track[label][layer], free[label][layer] = free_track_length(
                lef_layer["direction"], tracks, box, near, spacing + width / 2, spacing)
        layer_free = sum(free[label][layer] for label, _ in parts)
        layer_track = sum(track[label][layer] for label, _ in parts)
        say(f"{layer}: {layer_free / units:.0f} of {layer_track / units:.0f} um of track in the region is free")
    return free


def main():
    parser = argparse.ArgumentParser(description="Write the gather network's wire and track use note.")
    parser.add_argument("def_file", help="routed DEF, normally build/latur_sc/final.def")
    parser.add_argument("note_file", help="note to write")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef") if flow_home else None,
                        help="platform LEF folder (default $FLOW_HOME/platforms/asap7/lef)")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    if not os.path.isfile(args.def_file):
        raise NoteError(f"no DEF at {args.def_file}")
    if args.lef_dir is None:
        raise NoteError("FLOW_HOME is not set and --lef-dir is not given")
    lef_names = ["asap7_tech_1x_201209.lef"] + \
        [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + ["fakeram_256x64.lef"]
    lef_files = [os.path.join(args.lef_dir, name) for name in lef_names]
    for path in lef_files:
        if not os.path.isfile(path):
            raise NoteError(f"no LEF at {path}")

    # Fingerprint the DEF
    digest = hashlib.sha1()
    with open(args.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    sha1 = digest.hexdigest()
    say(f"reading {args.def_file} (SHA-1 {sha1})")

    # Read the views
    library = read_library(lef_files)
    say(f"{len(library['macros'])} LEF masters, {len(library['vias'])} LEF vias")
    design = read_def(args.def_file, library)
    units = design["units"]
    prefix = GATHER_INSTANCE + design["divider"]
    unknown = sorted({master for master, _ in design["components"].values() if master not in library["macros"]})
    if unknown:
        raise NoteError(f"{len(unknown)} masters of the DEF are in no LEF, for example {unknown[0]}")

    # Select the gather network
    gather_cells = [name for name in design["components"] if name.startswith(prefix)]
    if not gather_cells:
        raise NoteError(f"the DEF has no instance named {prefix}*")
    gather, named = gather_network(design, library, prefix)
    if not gather:
        raise NoteError(f"no net of the DEF has a functional pin on {prefix}*")
    unrouted = sorted(name for name in gather if not design["nets"][name][2] and len(design["nets"][name][1]) > 1)
    if unrouted:
        raise NoteError(f"{len(unrouted)} of the {len(gather)} gather nets carry no routed wire, "
                        f"for example {unrouted[0]}")
    say(f"{len(gather_cells)} gather cells, {named} nets with a functional pin on {prefix}*, "
        f"{len(gather) - named} more through inserted repeaters")

    # Draw the region from the macro placement
    macros, band, channels = find_region(design, library)
    parts = [("centre band", band)]
    left_out = []
    for label, channel in channels:
        wire = sum(clipped(segment, channel) for name in gather for segment in design["nets"][name][2])
        if wire > 0:
            parts.append((label, channel))
        else:
            left_out.append((label, channel))
    say(f"{len(macros)} macros, centre band {box_text(band, units)} um")
    for label, box in parts[1:]:
        say(f"{label} {box_text(box, units)} um, in the region")
    for label, box in left_out:
        say(f"{label} {box_text(box, units)} um, left out because it holds no gather wire")

    # Count the gather cells by part
    cell_count = {label: 0 for label, _ in parts}
    for name in gather_cells:
        master, placement = design["components"][name]
        if placement is None:
            raise NoteError(f"gather cell {name} is not placed")
        width, height = library["macros"][master]["size"]
        x = placement[0] + width * units / 2
        y = placement[1] + height * units / 2
        for label, (left, bottom, right, top) in parts:
            if left <= x < right and bottom <= y < top:
                cell_count[label] += 1
                break

    # Sum wire by layer, in all and inside each part
    gather_wire, gather_inside, all_inside = measure_wire(design, gather, parts)

    # Measure the free track of each layer in each part
    free = measure_tracks(design, library, macros, parts)

    # Tabulate by layer
    rows = []
    for layer in SIGNAL_LAYERS + ["all"]:
        layers = SIGNAL_LAYERS if layer == "all" else [layer]
        wire = sum(gather_wire[name] for name in layers)
        inside = sum(gather_inside[label][name] for label, _ in parts for name in layers)
        used = sum(all_inside[label][name] for label, _ in parts for name in layers)
        room = sum(free[label][name] for label, _ in parts for name in layers)
        rows.append([layer, f"{wire / units:.0f}", f"{inside / units:.0f}", percent(inside, wire),
                     f"{room / units:.0f}", percent(inside, room), percent(used, room)])
    layer_table = text_table(["layer", "gather wire (um)", "inside region (um)", "share inside",
                              "free track (um)", "gather track use", "all nets' track use"], rows)

    # Tabulate by part
    rows = []
    for label, _ in parts:
        rows.append([label, f"{sum(gather_inside[label].values()) / units:.0f}", str(cell_count[label])]
                    + [percent(all_inside[label][layer], free[label][layer]) for layer in SIGNAL_LAYERS])
    part_table = text_table(["part", "gather wire (um)", "gather cells"] + SIGNAL_LAYERS, rows)

    # Write the note
    label_width = max(len(label) for label, _ in parts + left_out)
    box_lines = [f"  {label:<{label_width}}  {box_text(box, units)} um" for label, box in parts]
    box_lines += [f"  {label:<{label_width}}  {box_text(box, units)} um, left out: it holds no gather wire"
                  for label, box in left_out]
    read_bits = sum(macro["outputs"] for macro in macros)
    lines = [
        f"Gather network of {design['name']}: wire and track use",
        "",
        f"DEF    {args.def_file}",
        f"SHA-1  {sha1}",
        f"LEF    {args.lef_dir}/",
        *[f"       {name}" for name in lef_names],
        "",
        "Centre region",
        "",
        paragraph(f"The {len(macros)} SRAM banks stand in a south and a north row of face-to-face pairs. Their "
                  f"{read_bits} read bits leave each bank on its pin edge into the pin channel of its pair, where "
                  "the bank output registers sit, and converge on the steer stage and corner registers in the "
                  "centre band between the rows. The region is the centre band across the macro block, with "
                  "every pin channel that holds gather wire. The boxes below come from the macro placement in "
                  "this DEF."),
        "",
        *box_lines,
        "",
        paragraph(f"The gather network is every net with a functional pin (scan and clock pins left out) on a "
                  f"cell under {prefix}, {named} nets, with the {len(gather) - named} nets that the flow's "
                  f"repeaters split from them. {sum(cell_count.values())} of its {len(gather_cells)} cells sit "
                  "in the region."),
        "",
        "Gather wire and track use by layer",
        "",
        *layer_table,
        "",
        "Gather wire, gather cells and all nets' track use by part of the region",
        "",
        *part_table,
        "",
        paragraph("Wire length is the centre-line length of the routed segments on each layer, in either "
                  "direction, without vias and patches. Share inside is the gather wire inside the region over "
                  "all gather wire on that layer. Free track is the length of the layer's routing tracks (the "
                  "DEF's TRACKS in the layer's preferred direction) inside the region, less the stretches that "
                  "the macros' obstructions and the VDD and VSS wires and vias take, each widened by the "
                  "layer's minimum spacing and half its minimum width. Track use is the wire inside the region "
                  "over the free track. The standard cells' own M1 shapes are not taken off the free track."),
    ]
    Path(args.note_file).parent.mkdir(parents=True, exist_ok=True)
    Path(args.note_file).write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(layer_table))
    print()
    print("\n".join(part_table))
    print()
    say(f"finished in {time.time() - started:.0f} s")
    say(f"written {args.note_file}")


if __name__ == "__main__":
    try:
        main()
    except NoteError as error:
        print(f"gather note: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
