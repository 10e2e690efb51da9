#!/usr/bin/env python3
"""Check the hand-off views of latur_sc: the abstract LEF and the SS and FF timing views.

Usage: scripts/check_views.py [FOLDER]   (default build/latur_sc/views)

The ports come from the top module's header in rtl/latur_sc.sv and the outline from the frozen figures in
flow/floorplan.tcl, so that the views are held to the design rather than to each other. Checked:
- LEF: one macro latur_sc of class BLOCK, the outline's size, one pin for each port bit with the RTL's direction and
  a shape on the outline's edge, VDD and VSS as supply pins, and obstructions on M1 to M7.
- Each Liberty view: a strict parse (every attribute ends with a semicolon), the library name and time unit, the cell
  latur_sc with the outline's area, VDD and VSS as supply pins with voltage maps at the nominal voltage and at ground,
  one pin for each port bit with the RTL's direction, clk as the clock, setup and
  hold arcs against clk on every other input, and a clock-to-output arc on every output.
- Corners: the FF view's clock tree path and every output's fastest clock-to-output are at most FAST_RATIO of the SS
  view's, and its nominal voltage lies above it, since a view written with both corners loaded takes the slow corner's
  delays.
The last line is VIEWS PASS, or VIEWS FAIL with the count of findings; a file that can't be read or parsed fails.
"""

import re
import sys
from pathlib import Path

DESIGN = "latur_sc"
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
OBSTRUCTED_LAYERS = [f"M{n}" for n in range(1, 8)]
# The FF corner (0.77 V) drives the ports in 0.59 to 0.63 of the SS corner's (0.63 V) clock-to-output on the routed
# design's single-corner views; a fast view written with both corners loaded read 0.99 of the slow one.
FAST_RATIO = 0.8


class ViewError(Exception):
    pass


def rtl_ports(path):
    """Port bits of the top module from its ANSI header: {name: direction}, with buses as name[i]."""
    text = Path(path).read_text()
    header = re.search(r"module\s+%s\b.*?\)\s*\(\s*(.*?)\);" % DESIGN, text, re.S)
    if not header:
        raise ViewError(f"{path}: no header of module {DESIGN}")
    ports = {}
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise ViewError(f"{path}: port line not understood: {line}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def outline(path):
    """Die width and height in um from the frozen row and site counts."""
    text = Path(path).read_text()
    rows = re.search(r"^set die_rows (\d+)$", text, re.M)
    sites = re.search(r"^set die_sites (\d+)$", text, re.M)
    if not rows or not sites:
        raise ViewError(f"{path}: no frozen die_rows and die_sites")
    return int(sites.group(1)) * SITE_WIDTH, int(rows.group(1)) * ROW_HEIGHT


def close(a, b, tolerance=0.0015):
    return abs(a - b) <= tolerance


def check_lef(path, ports, width, height, findings):
    lines = Path(path).read_text().splitlines()
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if macros != [DESIGN]:
        findings.append(f"LEF: macros {macros}, expected only {DESIGN}")
        return
    text = "\n".join(lines)
    if not re.search(r"^\s*CLASS BLOCK ;", text, re.M):
        findings.append("LEF: the macro is not of class BLOCK")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        findings.append("LEF: no SIZE")
    elif not (close(float(size.group(1)), width) and close(float(size.group(2)), height)):
        findings.append(f"LEF: size {size.group(1)} x {size.group(2)}, the outline is {width:.3f} x {height:.3f}")

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        rects = [tuple(float(v) for v in r) for r in re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", body)]
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, rects)

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            findings.append(f"LEF: no supply pin {supply}")
        elif pins[supply][1] != use or not pins[supply][2]:
            findings.append(f"LEF: {supply} is not a {use} pin with shapes")
    signal_pins = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(ports) - set(signal_pins)):
        findings.append(f"LEF: port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        findings.append(f"LEF: pin {name} is no port of the RTL")
    for name in sorted(set(ports) & set(signal_pins)):
        direction, use, rects = signal_pins[name]
        if direction != ports[name].upper():
            findings.append(f"LEF: pin {name} is {direction}, the RTL has {ports[name]}")
        on_edge = any(x0 <= 0 or y0 <= 0 or close(x1, width) or close(y1, height) for x0, y0, x1, y1 in rects)
        if not on_edge:
            findings.append(f"LEF: pin {name} has no shape on the outline's edge")

    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    for layer in OBSTRUCTED_LAYERS:
        if layer not in layers:
            findings.append(f"LEF: no obstruction on {layer}")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)


def parse_group(tokens, position, top=False):
    """Parse the statements of a group up to its closing brace, or of the file up to its end when top is set;
    returns ({'attrs', 'groups'}, position)."""
    group = {"attrs": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if top:
                raise ViewError("Liberty: a closing brace without its group")
            return group, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            raise ViewError(f"Liberty: statement {name} runs off the end")
        if tokens[position] == ":":
            value = []
            position += 1
            while position < len(tokens) and tokens[position] not in (";", "}", "{", ":"):
                value.append(tokens[position])
                position += 1
            if position >= len(tokens) or tokens[position] != ";":
                raise ViewError(f"Liberty: attribute {name} : {' '.join(value)} has no semicolon")
            group["attrs"][name] = " ".join(value).strip('"')
            position += 1
        elif tokens[position] == "(":
            args = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1)
                child["type"] = name
                child["args"] = args
                group["groups"].append(child)
            elif position < len(tokens) and tokens[position] == ";":
                if name == "voltage_map":
                    group.setdefault("voltage_maps", []).append(args)
                else:
                    group["attrs"].setdefault(name, args)
                position += 1
            else:
                raise ViewError(f"Liberty: statement {name}({', '.join(args)}) has neither a body nor a semicolon")
        else:
            raise ViewError(f"Liberty: unexpected token {tokens[position]!r} after {name}")
    if not top:
        raise ViewError("Liberty: a group is not closed")
    return group, position


def read_liberty(path):
    tokens = tokenize(Path(path).read_text())
    if len(tokens) < 4 or tokens[0] != "library":
        raise ViewError(f"{path}: not a Liberty library")
    top, position = parse_group(tokens, 0, top=True)
    if position != len(tokens) or len(top["groups"]) != 1 or top["attrs"]:
        raise ViewError(f"{path}: text outside the library group")
    return top["groups"][0]


def table_values(group):
    values = []
    for table in group["groups"]:
        if table["type"] in ("cell_rise", "cell_fall"):
            rows = table["attrs"].get("values", [])
            for row in rows:
                values.extend(float(v) for v in row.split(","))
    return values


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["args"][0]] = group
        elif group["type"] == "bus":
            for pin in group["groups"]:
                if pin["type"] == "pin":
                    pins[pin["args"][0]] = pin
    return pins


def check_liberty(path, corner, ports, area, findings):
    """Returns {'tree': max clock tree path, 'outputs': {pin: fastest clock-to-output}, 'voltage': volts}."""
    library = read_liberty(path)
    expected = f"{DESIGN}_{corner.lower()}"
    where = f"Liberty {corner}"
    if library["args"] != [expected]:
        findings.append(f"{where}: library {library['args']}, expected {expected}")
    if library["attrs"].get("time_unit") != "1ps":
        findings.append(f"{where}: time unit {library['attrs'].get('time_unit')}, expected 1ps")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["args"] for cell in cells] != [[DESIGN]]:
        findings.append(f"{where}: cells {[cell['args'] for cell in cells]}, expected only {DESIGN}")
        return None
    cell = cells[0]
    if not close(float(cell["attrs"].get("area", "nan")), area, 0.01):
        findings.append(f"{where}: area {cell['attrs'].get('area')}, the outline's is {area:.3f}")

    volts = library["attrs"].get("nom_voltage")
    supplies = {g["args"][0]: g["attrs"] for g in cell["groups"] if g["type"] == "pg_pin"}
    for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if supply not in supplies:
            findings.append(f"{where}: no supply pin {supply}")
        elif supplies[supply].get("pg_type") != kind or supplies[supply].get("voltage_name") != supply:
            findings.append(f"{where}: supply pin {supply} is not a {kind} on {supply}")
    voltage_maps = library.get("voltage_maps", [])
    if ["VDD", volts] not in voltage_maps or ["VSS", "0.0"] not in voltage_maps:
        findings.append(f"{where}: voltage maps {voltage_maps}, expected VDD at the nominal {volts} V and VSS at 0.0")

    pins = liberty_pins(cell)
    for name in sorted(set(ports) - set(pins)):
        findings.append(f"{where}: port {name} has no pin")
    for name in sorted(set(pins) - set(ports)):
        findings.append(f"{where}: pin {name} is no port of the RTL")

    figures = {"tree": None, "outputs": {}, "voltage": float(library["attrs"].get("nom_voltage", "nan"))}
    for name in sorted(set(ports) & set(pins)):
        pin = pins[name]
        if pin["attrs"].get("direction") != ports[name]:
            findings.append(f"{where}: pin {name} is {pin['attrs'].get('direction')}, the RTL has {ports[name]}")
        arcs = [(g["attrs"].get("related_pin"), g["attrs"].get("timing_type", "combinational"), g)
                for g in pin["groups"] if g["type"] == "timing"]
        kinds = {(related, kind) for related, kind, _ in arcs}
        if name == "clk":
            if pin["attrs"].get("clock") != "true":
                findings.append(f"{where}: clk is not marked as a clock")
            for related, kind, arc in arcs:
                if kind == "max_clock_tree_path":
                    figures["tree"] = max(table_values(arc))
            if figures["tree"] is None:
                findings.append(f"{where}: clk has no clock tree path")
        elif ports[name] == "input":
            for kind in ("setup_rising", "hold_rising"):
                if ("clk", kind) not in kinds:
                    findings.append(f"{where}: input {name} has no {kind} arc against clk")
        else:
            delays = [v for related, kind, arc in arcs if related == "clk" and kind == "rising_edge"
                      for v in table_values(arc)]
            if not delays:
                findings.append(f"{where}: output {name} has no clock-to-output arc")
            else:
                figures["outputs"][name] = min(delays)
    return figures


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else f"build/{DESIGN}/views")
    findings = []
    try:
        ports = rtl_ports(f"rtl/{DESIGN}.sv")
        width, height = outline("flow/floorplan.tcl")
        print(f"views: {folder}, {len(ports)} port bits, outline {width:.3f} x {height:.3f} um")
        check_lef(folder / f"{DESIGN}.lef", ports, width, height, findings)
        figures = {}
        for corner in ("SS", "FF"):
            figures[corner] = check_liberty(folder / f"{DESIGN}_{corner.lower()}.lib", corner, ports,
                                            width * height, findings)
    except (OSError, ViewError, ValueError) as error:
        print(f"views: {error}")
        print("VIEWS FAIL: a view could not be read")
        return 1

    slow, fast = figures["SS"], figures["FF"]
    if slow and fast:
        if not fast["voltage"] > slow["voltage"]:
            findings.append(f"corners: FF nominal voltage {fast['voltage']} is not above SS {slow['voltage']}")
        if slow["tree"] is not None and fast["tree"] is not None:
            print(f"views: clock tree path SS {slow['tree']:.1f} ps, FF {fast['tree']:.1f} ps")
            if not fast["tree"] <= FAST_RATIO * slow["tree"]:
                findings.append(f"corners: FF clock tree path {fast['tree']:.1f} ps is over {FAST_RATIO} of SS "
                                f"{slow['tree']:.1f} ps")
        for name in sorted(set(slow["outputs"]) & set(fast["outputs"])):
            if not fast["outputs"][name] <= FAST_RATIO * slow["outputs"][name]:
                findings.append(f"corners: FF clock-to-output of {name} {fast['outputs'][name]:.1f} ps is over "
                                f"{FAST_RATIO} of SS {slow['outputs'][name]:.1f} ps")
        shared = sorted(set(slow["outputs"]) & set(fast["outputs"]))
        if shared:
            ratios = [fast["outputs"][name] / slow["outputs"][name] for name in shared]
            print(f"views: fastest clock-to-output SS {min(slow['outputs'].values()):.1f} ps, "
                  f"FF {min(fast['outputs'].values()):.1f} ps, FF/SS {min(ratios):.3f} to {max(ratios):.3f}")

    for finding in findings:
        print(f"views: {finding}")
    if findings:
        print(f"VIEWS FAIL: {len(findings)} findings")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
