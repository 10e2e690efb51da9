#!/usr/bin/env python3
"""Background ECO cones"""
import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import sys
import threading
import traceback

OUTPUT_TYPES = {"OUTPUT"}


def fail(message):
    print(f"background cones: {message}")
    print("BACKGROUND CONES FAIL", flush=True)
    os._exit(1)


# Split one Tcl list into its elements
def tcl_list(text):
    items = []
    index = 0
    length = len(text)
    while index < length:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= length:
                    raise ValueError(f"unbalanced braces in {text[:80]}")
                char = text[index]
                if char == "\\":
                    index += 2
                    continue
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            word = []
            while index < length and not text[index].isspace():
                if text[index] == "\\" and index + 1 < length:
                    word.append(text[index + 1])
                    index += 2
                    continue
                word.append(text[index])
                index += 1
            items.append("".join(word))
    return items


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = tcl_list(line)
                if not fields:
                    continue
                if fields[0] == "P":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net:
                        if direction == "INPUT":
                            self.driver[net] = ("port", name, None)
                        else:
                            self.loads[net].append(("port", name, None))
                elif fields[0] == "I":
                    _, name, master, x, y, pins = fields
                    pin_fields = tcl_list(pins)
                    connections = {}
                    directions = {}
                    for pin, direction, net in zip(pin_fields[0::3], pin_fields[1::3], pin_fields[2::3]):
                        connections[pin] = net
                        directions[pin] = direction
                        if direction in OUTPUT_TYPES:
                            if net in self.driver:
                                fail(f"{path}:{number}: net {net} has two drivers")
                            self.driver[net] = ("inst", name, pin)
                        else:
                            self.loads[net].append(("inst", name, pin))
                    self.insts[name] = {"master": master, "pins": connections, "dirs": directions,
                                        "x": int(x), "y": int(y)}
                else:
                    fail(f"{path}:{number}: unparsed line")


def is_flop(master):
    return re.match(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_", master) is not None


def is_gate(master):
    return master.startswith("ICGx")


def is_macro(master):
    return master.startswith("fakeram")


# Logic function of a cell type, without its drive and flavour
def function_name(master):
    base = master.split("_ASAP7_75t_")[0]
    return re.sub(r"x(\d+p\d+|\d+|p\d+)f?$", "", base)


# Register name without the cell type that synthesis appends
def register_name(name):
    return name.split("$")[0] if not name.startswith("$") else name


# Read the output functions of every combinational cell from the platform's Liberty
def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        fail(f"no Liberty functions found in {lib_dir}")
    return functions


# Turn a Liberty function into Python over pattern words
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()} & MASK)"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value} & MASK)"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, MASK: {body}")


# Random patterns of every leaf: registers, ports and the outputs of macros and clock gates. Each leaf's words come
# from its own name, so both netlists see the same values. Part of the patterns use biased leaves, so that rare
# conditions such as wide compares still toggle.
PATTERN_BITS = 4096

# Buffer on each scan link that the ECO makes
SCAN_LINK_BUFFER = "BUFx2_ASAP7_75t_R"

# Levels of logic by which a kept release net may be deeper than the patched netlist's own
DEPTH_SLACK = 2
MASK = (1 << PATTERN_BITS) - 1


def leaf_pattern(key):
    generator = random.Random(repr(key))
    value = generator.getrandbits(1024)
    for depth, conjunction in ((5, True), (2, True), (2, False), (5, False)):
        words = [generator.getrandbits(768) for _ in range(depth)]
        word = words[0]
        for other in words[1:]:
            word = word & other if conjunction else word | other
        value = (value << 768) | word
    return value


# Simulated value of every net
class Patterns:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def leaf(self, key):
        return leaf_pattern(key)

    def of(self, net):
        value = self.memo.get(net)
        if value is not None:
            return value
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = 0
        elif driver[0] == "port":
            value = self.leaf(("port", driver[1]))
        else:
            _, name, pin = driver
            inst = self.netlist.insts[name]
            master = inst["master"]
            if is_flop(master):
                value = self.leaf(("register", register_name(name), pin))
            elif is_gate(master) or is_macro(master):
                value = self.leaf(("cell", name, pin))
            else:
                key = (master, pin)
                if key not in self.compiled:
                    text = self.functions.get(master, {}).get(pin)
                    if text is None:
                        fail(f"no Liberty function for {master}/{pin}")
                    self.compiled[key] = compile_function(text)
                inputs = {p: self.of(n) for p, n in inst["pins"].items() if inst["dirs"][p] not in OUTPUT_TYPES}
                value = self.compiled[key](inputs, MASK)
        self.memo[net] = value
        return value


# Logic depth of every net from the registers, ports and macros, buffers not counted
class Depths:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        depth = self.memo.get(net)
        if depth is not None:
            return depth
        driver = self.netlist.driver.get(net)
        depth = 0
        if driver is not None and driver[0] == "inst":
            inst = self.netlist.insts[driver[1]]
            master = inst["master"]
            if not (is_flop(master) or is_gate(master) or is_macro(master)):
                inputs = [n for p, n in inst["pins"].items() if inst["dirs"][p] not in OUTPUT_TYPES]
                step = 0 if function_name(master) == "BUF" else 1
                depth = step + max((self.of(n) for n in inputs), default=0)
        self.memo[net] = depth
        return depth


# A pattern that hardly toggles says little, so such nets are never taken as equal to another
def informative(value):
    ones = bin(value).count("1")
    return 40 <= ones <= PATTERN_BITS - 40


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="dump of the release netlist")
    parser.add_argument("new", help="dump of the patched netlist")
    parser.add_argument("database", help="dump of the routed database")
    parser.add_argument("output", help="edit list (JSON)")
    parser.add_argument("--lib-dir", required=True, help="the platform's Liberty folder")
    args = parser.parse_args()

    print("background cones: reading the dumps")
    old = Netlist(args.old)
    new = Netlist(args.new)
    database = Netlist(args.database)
    functions = read_functions(args.lib_dir)
    old_signatures = Patterns(old, functions)
    new_signatures = Patterns(new, functions)

    # Index the release netlist's nets that the database still drives from the same cell pin
    print("background cones: matching release nets to the database")
    old_depths = Depths(old)
    new_depths = Depths(new)
    reusable = {}
    for net, driver in sorted(old.driver.items()):
        if database.driver.get(net) != driver:
            continue
        signature = old_signatures.of(net)
        if informative(signature):
            if signature not in reusable or old_depths.of(net) < old_depths.of(reusable[signature]):
                reusable[signature] = net
    print(f"background cones: {len(reusable)} release nets reusable of {len(old.driver)}")

    # Find the registers whose next state changed, and the new ones
    old_registers = {register_name(n): n for n, i in old.insts.items() if is_flop(i["master"])}
    database_registers = {register_name(n): n for n, i in database.insts.items() if is_flop(i["master"])}
    changed = []
    added = []
    for name, inst in sorted(new.insts.items()):
        if not is_flop(inst["master"]):
            continue
        base = register_name(name)
        if base not in old_registers:
            added.append(name)
            continue
        old_inst = old.insts[old_registers[base]]
        for pin in ("D", "CLK"):
            if new_signatures.of(inst["pins"][pin]) != old_signatures.of(old_inst["pins"][pin]):
                changed.append(name)
                break
    new_registers = {register_name(n) for n in new.insts}
    removed = sorted(b for b in old_registers if b not in new_registers)
    print(f"background cones: {len(added)} new registers, {len(changed)} changed, {len(removed)} removed")
    if removed:
        fail(f"registers of the release are gone: {removed[:10]}")
    for name in changed:
        if register_name(name) not in database_registers:
            fail(f"changed register {name} is not in the database")

    # Check that ports and macro pins kept their cones
    for port, (direction, net) in new.ports.items():
        if direction != "INPUT" and net:
            old_net = old.ports[port][1]
            if new_signatures.of(net) != old_signatures.of(old_net):
                fail(f"output port {port} changed its cone, which this ECO does not handle")
    for name, inst in new.insts.items():
        if is_macro(inst["master"]) or is_gate(inst["master"]):
            for pin, net in inst["pins"].items():
                if inst["dirs"][pin] in OUTPUT_TYPES:
                    continue
                if new_signatures.of(net) != old_signatures.of(old.insts[name]["pins"][pin]):
                    fail(f"{name}/{pin} changed its cone, which this ECO does not handle")

    # Copy the cones back to reusable nets
    print("background cones: copying the cones")
    new_insts = {}
    net_map = {}

    def map_net(net):
        if net in net_map:
            return net_map[net]
        signature = new_signatures.of(net)
        driver = new.driver.get(net)
        # Take a release net only where it is not much deeper than the patched netlist's own logic, since a
        # deep match (a load enable written through the decoder's ready path, say) would lengthen the new path
        copyable = driver is not None and driver[0] == "inst" and not is_flop(new.insts[driver[1]]["master"])
        if signature in reusable and (not copyable
                                      or old_depths.of(reusable[signature]) <= new_depths.of(net) + DEPTH_SLACK):
            net_map[net] = {"existing": reusable[signature]}
            return net_map[net]
        if driver is None or driver[0] != "inst":
            fail(f"net {net} has no reusable match and no cell to copy ({signature})")
        inst = new.insts[driver[1]]
        if is_gate(inst["master"]) or is_macro(inst["master"]):
            fail(f"net {net} comes from {driver[1]}, which has no match in the database")
        if is_flop(inst["master"]) and driver[1] not in added:
            fail(f"register output {net} of {driver[1]} has no match in the database")
        if function_name(inst["master"]) == "BUF":
            net_map[net] = map_net(inst["pins"]["A"])
            return net_map[net]
        net_map[net] = {"new": "background_" + re.sub(r"[^A-Za-z0-9_]", "_", net)}
        return net_map[net]

    # Count the cells that a net's cone would copy
    def copy_cost(net, seen):
        if net in seen:
            return 0
        seen.add(net)
        signature = new_signatures.of(net)
        if signature in reusable:
            return 0
        driver = new.driver.get(net)
        if driver is None or driver[0] != "inst":
            return 10 ** 6
        inst = new.insts[driver[1]]
        if is_flop(inst["master"]):
            return 0 if driver[1] in added else 10 ** 6
        return 1 + sum(copy_cost(n, seen) for p, n in inst["pins"].items() if inst["dirs"][p] not in OUTPUT_TYPES)

    # Nets of a register's input cone, up to the registers
    def input_cone(net):
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] != "inst" or is_flop(new.insts[driver[1]]["master"]):
                continue
            inst = new.insts[driver[1]]
            stack.extend(n for p, n in inst["pins"].items() if inst["dirs"][p] not in OUTPUT_TYPES)
        return cone

    # Rewrite a changed register's input as one OR or AND gate of a kept net of the release and a small new term,
    # where the patterns allow it and that copies fewer cells than the whole cone
    rectified = {}

    all_nets = sorted(new.driver)
    kept_nets = [n for n in all_nets if new_signatures.of(n) in reusable]

    def rectify(register):
        target = new.insts[register]["pins"]["D"]
        pattern = new_signatures.of(target)
        best = (copy_cost(target, set()), None)
        for function, gate in (("or", "OR2x2_ASAP7_75t_R"), ("and", "AND2x2_ASAP7_75t_R")):
            if function == "or":
                bases = [n for n in kept_nets if not new_signatures.of(n) & ~pattern & MASK]
            else:
                bases = [n for n in kept_nets if not pattern & ~new_signatures.of(n) & MASK]
            bases.sort(key=lambda n: (bin(new_signatures.of(n) ^ pattern).count("1"), n))
            for base in bases[:4]:
                value = new_signatures.of(base)
                if value == pattern:
                    continue
                if function == "or":
                    low, high = pattern & ~value & MASK, pattern
                else:
                    low, high = pattern, pattern | (~value & MASK)
                for term in all_nets:
                    other = new_signatures.of(term)
                    if low & ~other & MASK or other & ~high & MASK:
                        continue
                    cost = copy_cost(term, set()) + 1
                    if cost < best[0]:
                        best = (cost, (gate, base, term))
        return best[1]

    work = []
    for name in added:
        map_net(new.insts[name]["pins"]["QN"])
    for name in changed:
        target = new.insts[name]["pins"]["D"]
        choice = rectify(name)
        if choice is None:
            work.append(target)
            continue
        gate, base, term = choice
        output = "background_" + re.sub(r"[^A-Za-z0-9_]", "_", target)
        net_map[target] = {"new": output}
        rectified[name] = {"master": gate, "pins": {"A": map_net(base), "B": map_net(term), "Y": net_map[target]}}
        work.append(term)
    for name in added:
        work.append(new.insts[name]["pins"]["D"])
    print(f"background cones: {len(rectified)} of {len(changed)} changed registers take one gate on a kept net")
    while work:
        net = work.pop()
        mapped = map_net(net)
        if "new" not in mapped:
            continue
        kind, inst_name, pin = new.driver[net]
        if inst_name in new_insts:
            continue
        inst = new.insts[inst_name]
        if function_name(inst["master"]) == "BUF":
            work.append(inst["pins"]["A"])
            continue
        connections = {}
        for pin_name, pin_net in inst["pins"].items():
            if is_flop(inst["master"]) and pin_name == "CLK":
                continue
            connections[pin_name] = map_net(pin_net)
            if inst["dirs"][pin_name] not in OUTPUT_TYPES:
                work.append(pin_net)
        new_insts[inst_name] = {"master": inst["master"], "pins": connections}

    for name, gate in rectified.items():
        new_insts["rectify:" + name] = gate

    # Name the copies, with the scan twin of every new register
    instances = {}
    for index, (name, inst) in enumerate(sorted(new_insts.items())):
        flop = is_flop(inst["master"])
        master = inst["master"]
        if flop:
            match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$", master)
            if not match:
                fail(f"new register {name} is a {master}, which has no scan twin")
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        pins = {pin: mapped.get("existing", mapped.get("new")) for pin, mapped in inst["pins"].items()}
        instances[name] = {"name": name if flop else f"background_{index}", "master": master, "register": flop,
                           "pins": pins}
    edits = []
    for name in changed:
        target = database_registers[register_name(name)]
        edits.append({"instance": target, "pin": "D", "net": map_net(new.insts[name]["pins"]["D"]).get("existing")
                      or map_net(new.insts[name]["pins"]["D"])["new"]})

    # Place each new cell at the centre of the pins that it connects to, new cells included
    print("background cones: choosing places")
    anchors = collections.defaultdict(list)
    for net, driver in database.driver.items():
        if driver[0] == "inst":
            inst = database.insts[driver[1]]
            anchors[net].append((inst["x"], inst["y"]))
    for edit in edits:
        inst = database.insts[edit["instance"]]
        anchors[edit["net"]].append((inst["x"], inst["y"]))
    members = collections.defaultdict(list)
    for name, inst in instances.items():
        for net in inst["pins"].values():
            members[net].append(name)
    xs = [i["x"] for i in database.insts.values()]
    ys = [i["y"] for i in database.insts.values()]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    places = {name: centre for name in instances}
    for _ in range(30):
        moved = {}
        for name, inst in instances.items():
            points = []
            for net in inst["pins"].values():
                fixed = anchors.get(net, [])
                if len(fixed) > 8:
                    fixed = fixed[:1]
                points.extend(fixed)
                points.extend(places[other] for other in members[net] if other != name)
            if points:
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[name] = places[name]
        places = moved
    for name, inst in instances.items():
        inst["x"], inst["y"] = (int(round(v)) for v in places[name])

    # Trace each database register's clock back through the tree to its root
    def clock_root(net):
        seen = 0
        while seen < 64:
            driver = database.driver.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "port":
                return ("port", driver[1])
            inst = database.insts[driver[1]]
            if is_gate(inst["master"]):
                return ("gate", driver[1])
            inputs = [n for p, n in inst["pins"].items() if inst["dirs"][p] not in OUTPUT_TYPES]
            if len(inputs) != 1:
                return ("cell", driver[1])
            net = inputs[0]
            seen += 1
        fail(f"clock net {net} is more than 64 cells deep")

    def new_clock_root(net):
        driver = new.driver.get(net)
        if driver is None:
            fail(f"new register clock {net} is undriven")
        if driver[0] == "port":
            return ("port", driver[1])
        if is_gate(new.insts[driver[1]]["master"]):
            return ("gate", driver[1])
        fail(f"new register clock {net} comes from {driver[1]}, which is neither a port nor a clock gate")

    flops = [(n, i) for n, i in database.insts.items() if i["master"].startswith("SDFH")]
    roots = {n: clock_root(i["pins"]["CLK"]) for n, i in flops}

    # Find the scan chains from their inputs, through any scan-path buffers
    loads_of = database.loads
    chain_of = {}
    chain_lengths = {}
    for port, (direction, net) in sorted(database.ports.items()):
        match = re.match(r"^scan_in\[(\d+)\]$", port)
        if not match:
            continue
        chain = int(match.group(1))
        length = 0
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for kind, name, pin in loads_of.get(current, []):
                if kind != "inst":
                    continue
                inst = database.insts[name]
                if inst["master"].startswith("SDFH") and pin == "SI":
                    chain_of[name] = chain
                    length += 1
                    frontier.append(inst["pins"]["QN"])
                elif function_name(inst["master"]) in ("BUF", "HB1") and not inst["master"].startswith("SDFH"):
                    frontier.append(inst["pins"]["Y"])
        chain_lengths[chain] = length
    if len(chain_lengths) != 8 or sum(chain_lengths.values()) != len(flops):
        fail(f"scan chains cover {sum(chain_lengths.values())} of {len(flops)} flops: {chain_lengths}")
    print(f"background cones: chain lengths {[chain_lengths[c] for c in sorted(chain_lengths)]}")

    # Give each new register the clock leaf of its nearest register on the same root, and put it into a chain just
    # ahead of a nearby register, spreading the new registers evenly over the chains
    registers = sorted((n for n, i in instances.items() if i["register"]), key=lambda n: (instances[n]["x"], n))
    quota = -(-(sum(chain_lengths.values()) + len(registers)) // len(chain_lengths))
    scan_inputs = {n: i["pins"]["SI"] for n, i in flops}
    scan_buffers = {}
    chain_edits = []
    for name in registers:
        inst = instances[name]
        root = new_clock_root(new.insts[name]["pins"]["CLK"])
        if root[0] == "port":
            peers = [(n, i) for n, i in flops if roots[n] == root]
        else:
            peers = [(n, i) for n, i in flops if roots[n] == ("gate", root[1])]
        if not peers:
            fail(f"no register of the database shares the clock root {root} of {name}")
        peers.sort(key=lambda item: abs(item[1]["x"] - inst["x"]) + abs(item[1]["y"] - inst["y"]))
        leaf = peers[0][1]["pins"]["CLK"]
        inst["pins"]["CLK"] = leaf

        # Take the successor from the same clock leaf, so that the new scan links see no skew for hold
        same_leaf = [item for item in peers if item[1]["pins"]["CLK"] == leaf]
        for successor, successor_inst in same_leaf + peers:
            chain = chain_of[successor]
            if chain_lengths[chain] < quota:
                break
        else:
            fail(f"no chain has room for {name}")
        inst["pins"]["SI"] = scan_inputs[successor]
        inst["pins"]["SE"] = successor_inst["pins"]["SE"]

        # Drive the next scan input through a buffer, as the release's hold repair did on its scan links, since a
        # flop's output straight into its neighbour's scan input misses hold at FF
        link = f"background_scan_link_{len(scan_buffers)}"
        scan_buffers[link] = {"name": f"background_scan_{len(scan_buffers)}", "master": SCAN_LINK_BUFFER,
                              "register": False, "pins": {"A": inst["pins"]["QN"], "Y": link},
                              "x": inst["x"], "y": inst["y"]}
        scan_inputs[successor] = link
        chain_lengths[chain] += 1
        inst["chain"] = chain
        inst["successor"] = successor
    for successor in sorted({instances[n]["successor"] for n in registers}):
        chain_edits.append({"instance": successor, "pin": "SI", "net": scan_inputs[successor]})
    print(f"background cones: chain lengths after {[chain_lengths[c] for c in sorted(chain_lengths)]}")

    instances.update(scan_buffers)
    summary = {
        "registers_added": len(added),
        "registers_changed": len(changed),
        "cells_added": len(instances),
        "logic_added": sum(1 for i in instances.values() if not i["register"]),
        "nets_new": sum(1 for m in net_map.values() if "new" in m),
        "nets_reused": sum(1 for m in net_map.values() if "existing" in m),
    }
    new_nets = sorted({m["new"] for m in net_map.values() if "new" in m} | set(scan_buffers))
    with open(args.output, "w") as handle:
        json.dump({"summary": summary, "added": added, "changed": changed,
                   "instances": [instances[n] for n in sorted(instances)], "nets": new_nets,
                   "edits": edits + chain_edits, "chains": chain_lengths}, handle, indent=1, sort_keys=True)
    for key, value in summary.items():
        print(f"background cones: {key} {value}")
    print(f"background cones: edit list written to {args.output}")


def guarded_main():
    try:
        main()
    except Exception:
        traceback.print_exc()
        fail("stopped on an exception")


if __name__ == "__main__":
    # Run in a thread with a deep stack, since the signatures recurse through every cone
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    thread = threading.Thread(target=guarded_main)
    thread.start()
    thread.join()
