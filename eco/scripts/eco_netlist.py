#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py    spare-cell netlist of the metal-only ECO
# ============================================================================
"""Bind the patch netlist to release 1.3's routed top, prove it on random
patterns against the patched synthesis, and give each patch cell a free
spare of its type near the nets that it joins.

Writes the patch as Tcl lists for the layout stages, a report and the table
of used spares. Exits 1 when a port finds no net, a sink differs from the
patched synthesis, or a cell type has no free spare left.
"""

import argparse
import gzip
import random
import re
import sys
import tomllib
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def block_end(text, start):
    depth, index = 1, start
    while depth:
        character = text[index]
        depth += character == "{"
        depth -= character == "}"
        index += 1
    return index


def read_liberty(paths):
    """Return cell -> {'kind', 'pins': {pin: direction}, 'functions': {pin: text}}."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            cell = {"kind": "logic", "pins": {}, "functions": {}}
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "gate"
            elif re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                cell["kind"] = "register"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or re.search(r"\bbus\s*\(", body):
                cell["kind"] = "macro"
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    cell["pins"].setdefault(pin.group(2), direction.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and pin.group(1) == "pin":
                    cell["functions"][pin.group(2)] = function.group(1)
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    """Turn a Liberty function into Python code on integers."""
    if text.strip() in ("0", "1"):
        return text.strip()
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
    return compile(expression.strip(), text, "eval")


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


def expand(text, ranges):
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expand(part, ranges)
        return bits
    select = re.match(rf"({IDENTIFIER})\s*(\[(\d+)(?::(\d+))?\])?$", text)
    if not select:
        sys.exit(f"eco_netlist: connection not understood: {text[:80]}")
    name = bit_name(select.group(1))
    if select.group(2) is None:
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    if select.group(4) is None:
        return [f"{name}[{select.group(3)}]"]
    high, low = int(select.group(3)), int(select.group(4))
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    """Return (ports, instances) of a flat netlist's first module.

    ports: bit -> direction; instances: name -> (cell, {pin: [bits]}), each
    pin's bits most significant first, None for an open bit.
    """
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    header, body = module.split(";", 1)
    ports, ranges, instances = {}, {}, {}
    statements = [s.strip() for s in body.split(";")]
    inline = re.search(r"\((.*)\)", header, re.S)
    if inline:
        for item in split_top(inline.group(1)):
            declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")\s*$", item)
            if declaration:
                statements.insert(0, f"{declaration.group(1)} {declaration.group(2) or ''} {declaration.group(5)}")
    for statement in statements:
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in re.findall(IDENTIFIER, declaration.group(5)):
                name = bit_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    ranges[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"eco_netlist: {path}: statement not understood: {statement[:80]}")
        cell, name, pin_text = bit_name(instance.group(1)), bit_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pin_text, re.S):
            pins[bit_name(pin.group(1))] = expand(pin.group(2), ranges)
        instances[name] = (cell, pins)
    return ports, instances


# ----------------------------------------------------------------------------
# Design graph
# ----------------------------------------------------------------------------

class Design:
    """Drivers and loads of a flat netlist, and its values on patterns."""

    def __init__(self, ports, instances, cells, label):
        self.ports, self.instances, self.cells = ports, instances, cells
        self.driver, self.loads = {}, defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                sys.exit(f"eco_netlist: {label}: cell {cell} of {name} has no Liberty view")
            for pin, bits in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    sys.exit(f"eco_netlist: {label}: {cell} has no pin {pin}")
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            sys.exit(f"eco_netlist: {label}: net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))
        self.values = {}
        self.codes = {}

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        if self.kind(source[0]) != "logic":
            return f"{source[0]}/{source[1]}"
        return None

    def sinks(self):
        """Register data pins, clock gate enables, macro inputs and outputs."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.cells[cell]["kind"]
            if kind == "logic":
                continue
            for pin, bits in pins.items():
                if self.cells[cell]["pins"][pin] == "output":
                    continue
                if kind == "register" and pin != "D":
                    continue
                if kind == "gate" and pin != "ENA":
                    continue
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    result[f"{name}/{key}"] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_"):
                result[port] = port
        return result

    def value(self, net, leaf_value, mask):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if current not in self.driver:
                values[current] = 0
                stack.pop()
                continue
            if key is not None:
                values[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = {p: b[0] for p, b in pins.items() if self.cells[cell]["pins"].get(p) != "output"}
            pending = [n for n in inputs.values() if n is not None and n not in values]
            if pending:
                if len(stack) > 200000:
                    sys.exit(f"eco_netlist: combinational loop through {name}")
                stack.extend(pending)
                continue
            code = self.codes.get((cell, pin))
            if code is None:
                function = self.cells[cell]["functions"].get(pin)
                if function is None:
                    sys.exit(f"eco_netlist: {cell}/{pin} has no function")
                code = self.codes[(cell, pin)] = compile_function(function)
            if code == "1":
                values[current] = mask
            elif code == "0":
                values[current] = 0
            else:
                local = {p: values.get(n, 0) if n is not None else 0 for p, n in inputs.items()}
                values[current] = eval(code, {}, {"v": local}) & mask
            stack.pop()
        return values[net]


def registers_by_name(design):
    """RTL register name (without the synthesis suffix) -> instance."""
    names = {}
    for name in design.instances:
        if design.kind(name) == "register":
            names[name.split("$", 1)[0]] = name
    return names


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_places(path, sizes):
    """Instance -> (master, centre x, centre y) in um, from a DEF."""
    places = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    width, height = sizes.get(match.group(2), (0.0, 0.0))
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[name] = (match.group(2), int(match.group(3)) / units + width / 2,
                                    int(match.group(4)) / units + height / 2)
    if not places:
        sys.exit(f"eco_netlist: {path} has no placed components")
    return places


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

SPARE = re.compile(r"spare_(\d+)_(\w+?)(?:_(\d+))?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="binding of the patch's ports (TOML)")
    parser.add_argument("--start", required=True, help="routed netlist of release 1.3")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.3")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--avoid", action="append", default=[], help="net that the patch must not join")
    parser.add_argument("--output", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="used spares, TSV")
    parser.add_argument("--names", help="used spare flops and the registers of the patched synthesis, TSV")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    cells = read_liberty(args.liberty)
    start = Design(*read_netlist(args.start), cells, args.start)
    patched = Design(*read_netlist(args.patched), cells, args.patched)
    patch_ports, patch_cells = read_netlist(config["patch"])
    report = []

    # Patterns
    count = config["patterns"]["count"]
    mask = (1 << count) - 1
    generator = random.Random(config["patterns"]["seed"])
    start_registers = registers_by_name(start)
    leaves = {}
    for field in config["patterns"]["fields"]:
        kind, name, high, low = field.split(":")
        words = [generator.choice(config["patterns"]["words"]) if generator.random() < 0.75
                 else generator.getrandbits(int(high) - int(low) + 1) for _ in range(count)]
        for bit in range(int(low), int(high) + 1):
            value = 0
            for index, word in enumerate(words):
                if (word >> (bit - int(low))) & 1:
                    value |= 1 << index
            if kind == "port":
                leaves[f"{name}[{bit}]"] = value
            else:
                # A register's leaf is its QN, the stored value inverted.
                leaves[f"{start_registers[f'{name}[{bit}]']}/QN"] = mask ^ value

    def leaf_value(key):
        if key not in leaves:
            leaves[key] = generator.getrandbits(count)
        return leaves[key]

    def start_value(net):
        return start.value(net, leaf_value, mask)

    def reg(name):
        instance = start_registers.get(name)
        if instance is None:
            sys.exit(f"eco_netlist: register {name} is not in the start netlist")
        return mask ^ start_value(start.instances[instance][1]["QN"][0])

    def port(name):
        if start.ports.get(name) != "input":
            sys.exit(f"eco_netlist: {name} is not an input port")
        return leaf_value(name)

    def equal(field, high, low, constant):
        kind, name = field.split(":")
        result = mask
        for bit in range(low, high + 1):
            value = port(f"{name}[{bit}]") if kind == "port" else reg(f"{name}[{bit}]")
            result &= value if (constant >> (bit - low)) & 1 else mask ^ value
        return result

    # Nets of the start netlist that a function port may join: every net
    # driven by a gate or a register, by its value
    by_value = defaultdict(list)
    for net, source in start.driver.items():
        if source[0] == "port" or start.instances[source[0]][0].startswith(("TIE",)):
            continue
        if source[0].startswith("spare_"):
            continue
        by_value[start_value(net)].append(net)
    avoided = set(args.avoid)

    # Function ports
    binding = {}
    for name, expression in config["function"].items():
        if name not in patch_ports or patch_ports[name] != "input":
            sys.exit(f"eco_netlist: {name} is not an input of the patch")
        wanted = eval(expression, {}, {"reg": reg, "port": port, "equal": equal}) & mask
        nets = sorted(n for n in by_value.get(wanted, []) if n not in avoided)
        if wanted in (0, mask):
            sys.exit(f"eco_netlist: {name} is constant on the patterns, so it would match any constant net")
        if not nets:
            sys.exit(f"eco_netlist: no net of the start has the value of {name} ({expression})")
        binding[name] = nets
        report.append(f"port {name:20s} {len(nets):3d} nets  {' '.join(nets[:6])}{' ...' if len(nets) > 6 else ''}")

    # Sink ports and the pins that their partners take over
    rewired = {}
    for name, sink in config["sink"].items():
        if "pin" in sink:
            instance, pin = sink["pin"].rsplit("/", 1)
            instance = start_registers.get(instance, instance)
        else:
            driver = start.driver.get(sink["port"])
            if driver is None or driver[0] == "port":
                sys.exit(f"eco_netlist: output {sink['port']} has no driving cell")
            instance, output = driver
            cell, pins = start.instances[instance]
            inputs = [p for p in pins if cells[cell]["pins"][p] != "output"]
            if len(inputs) != 1:
                sys.exit(f"eco_netlist: {instance} drives {sink['port']} and is not a buffer")
            pin = inputs[0]
        net = start.instances[instance][1][pin][0]
        binding[name] = [net]
        rewired[sink["new"]] = (instance, pin, net)
        report.append(f"sink {name:20s} {instance}/{pin} on {net}, taken over by {sink['new']}")
    for name, direction in patch_ports.items():
        if direction == "input" and name not in binding:
            sys.exit(f"eco_netlist: patch input {name} is bound to no net")
        if direction == "output" and name not in rewired:
            sys.exit(f"eco_netlist: patch output {name} drives no start pin")

    # Spares: free cells of each type, with their places
    sizes = read_sizes(args.lef)
    places = read_places(args.def_file, sizes)
    # Spares near the cells of the top's worst hold paths are left alone, so
    # that no new wire runs beside those paths.
    keep_away = config.get("keep_away", {})
    near = []
    for register in keep_away.get("registers", []):
        instance = start_registers.get(register)
        if instance is None or instance not in places:
            sys.exit(f"eco_netlist: kept-away register {register} is not placed in the start")
        near.append(places[instance][1:])
    distance = keep_away.get("distance_um", 0.0)
    free = defaultdict(list)
    kept = []
    for name, (master, x, y) in places.items():
        if SPARE.match(name) and not master.startswith("TIE"):
            if any(abs(x - nx) + abs(y - ny) < distance for nx, ny in near):
                kept.append(name)
                continue
            free[master].append(name)
    report.append(f"kept away            {len(kept)} spares within {distance:g} um of {len(near)} registers")
    for master in free:
        free[master].sort(key=lambda n: tuple(int(part) if part.isdigit() else part for part in re.split(r"(\d+)", n)))

    def position(instance):
        place = places.get(instance)
        if place is None:
            sys.exit(f"eco_netlist: {instance} has no place in the DEF")
        return place[1], place[2]

    def net_points(net):
        points = []
        for instance, _ in start.loads.get(net, []) + ([start.driver[net]] if net in start.driver else []):
            if instance != "port" and instance in places:
                points.append(position(instance))
        return points

    anchor_points = {name: {net: net_points(net) for net in nets} for name, nets in binding.items()}

    # The patch's own nets: each joins patch pins and, for a sink partner,
    # the start pin it takes over.
    internal = defaultdict(list)
    anchors_of = defaultdict(list)
    patch_masters = {}
    for instance, (cell, pins) in patch_cells.items():
        patch_masters[instance] = cell
        for pin, bits in pins.items():
            net = bits[0]
            if net in binding and patch_ports.get(net) == "input":
                anchors_of[instance].append(net)
            else:
                internal[net].append(instance)
    fixed_points = {name: [position(rewired[name][0])] for name in rewired}

    def cost(assignment):
        total = 0.0
        for instance, names in anchors_of.items():
            x, y = position(assignment[instance])
            for name in names:
                total += min(abs(x - px) + abs(y - py) for points in anchor_points[name].values() for px, py in points)
        for net, members in internal.items():
            points = [position(assignment[m]) for m in members] + fixed_points.get(net, [])
            if len(points) > 1:
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    # First place each cell at the free spare of its type nearest its anchors,
    # then move single cells and swap pairs while the estimate falls.
    assignment, taken = {}, set()
    order = sorted(patch_cells)
    for instance in order:
        master = patch_masters[instance]
        points = [p for name in anchors_of[instance] for pts in anchor_points[name].values() for p in pts]
        if not points:
            points = [p for net in patch_cells[instance][1].values() for p in fixed_points.get(net[0], [])]
        cx = sum(p[0] for p in points) / len(points) if points else 0.0
        cy = sum(p[1] for p in points) / len(points) if points else 0.0
        choices = [s for s in free.get(master, []) if s not in taken]
        if not choices:
            sys.exit(f"eco_netlist: no free spare {master} for {instance}")
        best = min(choices, key=lambda s: (abs(position(s)[0] - cx) + abs(position(s)[1] - cy), s))
        assignment[instance] = best
        taken.add(best)
    current = cost(assignment)
    first = current
    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for instance in order:
            master = patch_masters[instance]
            for spare in free[master]:
                if spare == assignment[instance]:
                    continue
                trial = dict(assignment)
                other = next((i for i, s in assignment.items() if s == spare), None)
                if other is not None:
                    trial[other] = assignment[instance]
                trial[instance] = spare
                value = cost(trial)
                if value < current - 1e-6:
                    assignment, current, improved = trial, value, True

    # Each function port joins its copy nearest the cell.
    def nearest_net(instance, name):
        x, y = position(assignment[instance])
        return min(anchor_points[name], key=lambda net: (min((abs(x - px) + abs(y - py)
                   for px, py in anchor_points[name][net]), default=1e9), net))

    def eco_net(net):
        return "eco_" + re.sub(r"\W+", "_", net).strip("_")

    connections = {}
    for instance, (cell, pins) in patch_cells.items():
        joined = {}
        for pin, bits in pins.items():
            net = bits[0]
            if patch_ports.get(net) == "input":
                joined[pin] = nearest_net(instance, net)
            else:
                joined[pin] = eco_net(net)
        connections[instance] = joined

    # Proof on the patterns: the start with the patch against the patched
    # synthesis, at every sink of the patched synthesis
    eco_instances = dict(start.instances)
    used = {}
    for instance, (cell, pins) in patch_cells.items():
        spare = assignment[instance]
        spare_cell, spare_pins = start.instances[spare]
        if spare_cell != cell:
            sys.exit(f"eco_netlist: {spare} is a {spare_cell}, not a {cell}")
        new_pins = dict(spare_pins)
        for pin, net in connections[instance].items():
            new_pins[pin] = [net]
        eco_instances[spare] = (cell, new_pins)
        used[spare] = instance
    for new, (instance, pin, net) in rewired.items():
        cell, pins = eco_instances[instance]
        pins = dict(pins)
        pins[pin] = [eco_net(new)]
        eco_instances[instance] = (cell, pins)
    eco = Design(start.ports, eco_instances, cells, "ECO netlist")
    patched_registers = registers_by_name(patched)
    alias = {}
    for instance in patch_cells:
        if cells[patch_masters[instance]]["kind"] == "register":
            target = patched_registers.get(instance)
            if target is None:
                sys.exit(f"eco_netlist: patch flop {instance} is not a register of the patched synthesis")
            alias[f"{target}/QN"] = f"{assignment[instance]}/QN"
    eco_leaf = leaf_value

    def patched_leaf(key):
        return leaf_value(alias.get(key, key))

    eco_sinks = eco.sinks()
    patched_sinks = patched.sinks()
    differ, compared = [], 0
    for key, net in sorted(patched_sinks.items()):
        instance = key.split("/", 1)[0]
        eco_key = key
        for flop, target in ((f, patched_registers[f]) for f in patch_cells
                             if cells[patch_masters[f]]["kind"] == "register"):
            if instance == target:
                eco_key = f"{assignment[flop]}/{key.split('/', 1)[1]}"
        if eco_key not in eco_sinks:
            differ.append(f"{key}: no such sink in the ECO netlist")
            continue
        new_value = patched.value(net, patched_leaf, mask) if net is not None else 0
        old_net = eco_sinks[eco_key]
        old_value = eco.value(old_net, eco_leaf, mask) if old_net is not None else 0
        compared += 1
        if new_value != old_value:
            differ.append(f"{key}: differs on {bin(new_value ^ old_value).count('1')} of {count} patterns")
    for key in sorted(set(eco_sinks) - set(patched_sinks)):
        if key.split("/", 1)[0] in used or key.startswith("spare_"):
            continue
        differ.append(f"{key}: only in the ECO netlist")

    # Start gates left without a load
    unloaded = []
    for new, (instance, pin, net) in rewired.items():
        if not eco.loads.get(net):
            unloaded.append(f"{start.driver[net][0]} on {net}")

    # Outputs
    new_nets = sorted({eco_net(net) for net in internal} | {eco_net(new) for new in rewired})
    with open(args.output, "w") as handle:
        handle.write("# Netlist patch of the copy-done ECO, written by eco/scripts/eco_netlist.py\n")
        handle.write("set eco_nets {\n" + "".join(f"    {net}\n" for net in new_nets) + "}\n")
        handle.write("set eco_cells {\n")
        for instance in order:
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(connections[instance].items()))
            handle.write(f"    {{{assignment[instance]} {pins}}}\n")
        handle.write("}\nset eco_flops {\n")
        for instance in order:
            if cells[patch_masters[instance]]["kind"] == "register":
                handle.write(f"    {assignment[instance]}\n")
        handle.write("}\nset eco_rewire {\n")
        for new, (instance, pin, net) in sorted(rewired.items()):
            handle.write(f"    {{{{{instance}}} {pin} {eco_net(new)}}}\n")
        handle.write("}\n")

    if args.names:
        with open(args.names, "w") as handle:
            handle.write("spare\tregister\n")
            for instance in order:
                if cells[patch_masters[instance]]["kind"] == "register":
                    handle.write(f"{assignment[instance]}\t{patched_registers[instance]}\n")

    with open(args.table, "w") as handle:
        handle.write("spare\tisland\tcell\trole\tx_um\ty_um\tnets\n")
        for instance in sorted(order, key=lambda i: assignment[i]):
            spare = assignment[instance]
            island = SPARE.match(spare).group(1)
            x, y = position(spare)
            nets = ",".join(f"{pin}={net}" for pin, net in sorted(connections[instance].items()))
            handle.write(f"{spare}\t{island}\t{patch_masters[instance]}\t{instance}\t{x:.2f}\t{y:.2f}\t{nets}\n")

    islands = sorted({SPARE.match(s).group(1) for s in assignment.values()}, key=int)
    types = defaultdict(int)
    for instance in order:
        types[patch_masters[instance]] += 1
    lines = [
        f"patterns             {count}",
        f"patch cells          {len(order)} ({sum(1 for i in order if cells[patch_masters[i]]['kind'] == 'register')} flops)",
        f"cells by type        {', '.join(f'{n} {c}' for c, n in sorted(types.items()))}",
        f"islands used         {len(islands)} ({', '.join(islands)})",
        f"new nets             {len(new_nets)}",
        f"rewired start pins   {len(rewired)}",
        f"estimated wire       {current:.1f} um (first placement {first:.1f} um, {rounds} rounds)",
        f"sinks compared       {compared}",
        f"sinks that differ    {len(differ)}",
        f"start gates unloaded {len(unloaded)}{': ' + ', '.join(unloaded) if unloaded else ''}",
        "",
    ] + report + [""] + [f"cell {i:28s} {patch_masters[i]:22s} {assignment[i]}" for i in order] + [""] + differ
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))
    if differ:
        for line in differ[:20]:
            print(f"eco_netlist: {line}", file=sys.stderr)
        sys.exit(f"eco_netlist: {len(differ)} sinks differ from the patched synthesis")


if __name__ == "__main__":
    main()
