#!/usr/bin/env python3
"""Gather network wire note"""
import argparse
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"gather note: {message}")
    print("GATHER NOTE FAIL")
    sys.exit(1)


# Read pitch and direction of each routing layer
def read_layers(lef_path):
    layers = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
                layers[name] = {}
            elif name and words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[:1] == ["DIRECTION"]:
                layers[name]["direction"] = words[1]
            elif name and words[:1] == ["PITCH"]:
                layers[name]["pitch"] = float(words[1])
    for layer in LAYERS:
        if "direction" not in layers.get(layer, {}) or "pitch" not in layers.get(layer, {}):
            fail(f"the LEF gives no direction or pitch for {layer}")
    return layers


# Read the DEF's units, macro boxes and routed nets
def read_def(def_path, macro_name):
    units = None
    macros = []
    nets = {}
    section = None
    current = None
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("END COMPONENTS"):
                section = None
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body = statement.strip()
            statement = ""
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if match and match.group(2) == macro_name:
                    macros.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
            else:
                match = re.match(r"- (\S+)", body)
                if not match:
                    fail(f"unparsed net statement: {body[:80]}")
                current = match.group(1)
                pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
                segments = []
                for routed in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
                    layer_match = re.match(r"\s*(M\d)\b", routed)
                    if not layer_match:
                        continue
                    layer = layer_match.group(1)
                    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", routed)
                    previous = None
                    for x_text, y_text in points:
                        x = previous[0] if x_text == "*" else int(x_text)
                        y = previous[1] if y_text == "*" else int(y_text)
                        if previous is not None:
                            segments.append((layer, previous[0], previous[1], x, y))
                        previous = (x, y)
                nets[current] = (pins, segments)
    if units is None:
        fail("the DEF has no UNITS line")
    if not nets:
        fail("the DEF has no routed nets")
    return units, macros, nets


# Clip a straight segment to a box and return the length inside
def clipped_length(segment, box):
    _, x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0
        low, high = sorted((x0, x1))
        return max(0, min(high, right) - max(low, left))
    low, high = sorted((y0, y1))
    if not left <= x0 <= right:
        return 0
    return max(0, min(high, top) - max(low, bottom))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/latur_sc/final.def")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--macro-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                            "platforms/asap7/lef/fakeram_256x64.lef"))
    parser.add_argument("--prefix", default="u_gather/")
    args = parser.parse_args()

    # Load the views
    for path in (args.def_file, args.lef, args.macro_lef):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    print(f"gather note: reading {args.def_file}")
    layers = read_layers(args.lef)
    units, macros, nets = read_def(args.def_file, "fakeram_256x64")
    if len(macros) != 8:
        fail(f"expected eight fakeram_256x64 macros, found {len(macros)}")

    # Find the centre band between the south and north macro pairs
    with open(args.macro_lef) as handle:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
    if not size:
        fail(f"no SIZE in {args.macro_lef}")
    macro_width = float(size.group(1)) * units
    macro_height = float(size.group(2)) * units
    boxes = [(x, y, x + macro_width, y + macro_height) for _, x, y, _ in macros]
    south_top = min(box[3] for box in boxes)
    north_bottom = max(box[1] for box in boxes)
    if north_bottom <= south_top:
        fail("the macros do not form a south and a north row")
    band = (min(box[0] for box in boxes), south_top, max(box[2] for box in boxes), north_bottom)

    # Select the nets with a pin on the gather network
    gather = {name: data for name, data in nets.items()
              if any(component.startswith(args.prefix) for component, _ in data[0])}
    if not gather:
        fail(f"no net has a pin on an instance named {args.prefix}*")

    # Sum lengths by layer
    total = {layer: 0 for layer in LAYERS}
    in_band = {layer: 0 for layer in LAYERS}
    all_in_band = {layer: 0 for layer in LAYERS}
    for name, (pins, segments) in nets.items():
        for segment in segments:
            layer = segment[0]
            if layer not in total:
                continue
            length = clipped_length(segment, band)
            all_in_band[layer] += length
            if name in gather:
                total[layer] += abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
                in_band[layer] += length

    # Report track use in the band: wire length over the band's track length
    band_width = (band[2] - band[0]) / units
    band_height = (band[3] - band[1]) / units
    print(f"gather note: {len(gather)} nets with a pin on {args.prefix}*")
    print(f"gather note: centre band {band_width:.2f} x {band_height:.2f} um at "
          f"({band[0] / units:.2f}, {band[1] / units:.2f}) um")
    print()
    print("| layer | gather wire (um) | gather wire in band (um) | gather track use in band | all nets' track use in band |")
    print("|---|---|---|---|---|")
    for layer in LAYERS:
        pitch = layers[layer]["pitch"]
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        tracks = (band_height if horizontal else band_width) / pitch
        track_length = tracks * (band_width if horizontal else band_height)
        share = in_band[layer] / units / track_length
        all_share = all_in_band[layer] / units / track_length
        print(f"| {layer} | {total[layer] / units:.0f} | {in_band[layer] / units:.0f} | "
              f"{100.0 * share:.1f}% | {100.0 * all_share:.1f}% |")
    print(f"| all | {sum(total.values()) / units:.0f} | {sum(in_band.values()) / units:.0f} | | |")
    print()
    print("GATHER NOTE PASS")


if __name__ == "__main__":
    main()
