#!/usr/bin/env python3
# ============================================================================
# eco_patch.py    netlist patch of new and changed cones
# ============================================================================
"""Find the registers, macro inputs and outputs whose logic the patched RTL
changes, and write the cells that carry their new cones into the routed
netlist.

Both netlists are simulated at once on random values of the same leaves
(inputs, register and macro outputs). A sink whose values differ, or that
only the patched netlist has, takes its whole fan-in cone from the patched
synthesis. The routed gates that then drive nothing are listed for removal.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Return cell -> {'kind', 'pins': {pin: direction}, 'functions': {pin: text}}."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                character = text[index]
                depth += character == "{"
                depth -= character == "}"
                index += 1
            body = text[start:index]
            cell = {"kind": "logic", "pins": {}, "functions": {}, "buses": {}}
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "gate"
            elif re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                cell["kind"] = "register"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or "bus (" in body or "bus(" in body:
                cell["kind"] = "macro"
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth, pin_index = 1, pin_start
                while depth:
                    character = body[pin_index]
                    depth += character == "{"
                    depth -= character == "}"
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    cell["pins"].setdefault(pin.group(2), direction.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and pin.group(1) == "pin":
                    cell["functions"][pin.group(2)] = function.group(1)
            cells.setdefault(name, cell)
    return cells


def compile_function(text, inputs):
    """Turn a Liberty function into a Python expression on integers."""
    if text.strip() in ("0", "1"):
        return text.strip()
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", expression)
    return compile(expression.strip(), text, "eval")


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return (ports, instances) of a flat netlist.

    ports: name -> direction for every bit; instances: name -> (cell, {pin: [bits]}),
    with each pin's bits most significant first and None for an open bit.
    """
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    statements = [s.strip() for s in module.split(";")]
    ports, ranges, instances = {}, {}, {}
    for statement in statements[1:]:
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
                    bits = [f"{name}[{i}]" for i in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"eco_patch: {path}: statement not understood: {statement[:80]}")
        cell, name, body = bit_name(instance.group(1)), bit_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body, re.S):
            pins[bit_name(pin.group(1))] = expand(pin.group(2), ranges)
        instances[name] = (cell, pins)
    return ports, instances


def expand(text, ranges):
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("{"):
        bits = []
        for part in split_concatenation(text[1:-1]):
            bits += expand(part, ranges)
        return bits
    select = re.match(rf"({IDENTIFIER})\s*(\[(\d+)(?::(\d+))?\])?$", text)
    if not select:
        sys.exit(f"eco_patch: connection not understood: {text[:80]}")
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


def split_concatenation(text):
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


# ----------------------------------------------------------------------------
# Design graph
# ----------------------------------------------------------------------------

class Design:
    """Drivers, loads, leaves and sinks of one netlist."""

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_bits = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            library = cells.get(cell)
            if library is None:
                sys.exit(f"eco_patch: {path}: cell {cell} of {name} has no Liberty view")
            for pin, bits in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {path}: {cell} has no pin {pin}")
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_bits[(name, key)] = net
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def leaf_key(self, net):
        """Leaf name of a net driven by a port, register, gate or macro, else None."""
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1]
        if self.kind(source[0]) != "logic":
            return f"{source[0]}/{source[1]}"
        return None

    def sinks(self):
        """Register and gate data pins, macro inputs and outputs."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.cells[cell]["kind"]
            if kind == "logic":
                continue
            library = self.cells[cell]
            for pin, bits in pins.items():
                if library["pins"][pin] == "output":
                    continue
                if kind == "register" and pin not in ("D",):
                    continue
                if kind == "gate" and pin != "ENA":
                    continue
                if kind == "macro" and pin.startswith("scan_"):
                    continue
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    result[f"{name}/{key}"] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_"):
                result[port] = port
        return result

    def simulate(self, leaf_value, width):
        """Value of every net, leaves from leaf_value(key)."""
        mask = (1 << width) - 1
        values = {}
        order = []
        state = {}
        functions = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = 0
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = leaf_value(key)
                    stack.pop()
                    continue
                name, pin = source
                cell, pins = self.instances[name]
                inputs = {p: b[0] for p, b in pins.items()
                          if self.cells[cell]["pins"].get(p) != "output"}
                pending = [n for n in inputs.values() if n is not None and n not in values]
                if state.get(current) == "open" and pending:
                    sys.exit(f"eco_patch: combinational loop through {name}")
                if pending:
                    state[current] = "open"
                    stack.extend(pending)
                    continue
                function = self.cells[cell]["functions"].get(pin)
                if function is None:
                    sys.exit(f"eco_patch: {cell}/{pin} has no function")
                code = functions.get((cell, pin))
                if code is None:
                    code = functions[(cell, pin)] = compile_function(function, inputs)
                if code == "1":
                    values[current] = mask
                elif code == "0":
                    values[current] = 0
                else:
                    local = {p: values.get(n, 0) if n is not None else 0 for p, n in inputs.items()}
                    values[current] = eval(code, {}, {"v": local}) & mask
                stack.pop()
            return values[net]

        return visit

    def cone(self, net):
        """Logic instances in the fan-in of a net, up to leaves."""
        cells, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if self.leaf_key(current) is not None or current not in self.driver:
                continue
            name, _ = self.driver[current]
            cells.append(name)
            cell, pins = self.instances[name]
            for pin, bits in pins.items():
                if self.cells[cell]["pins"].get(pin) != "output":
                    stack.extend(bits)
        return list(dict.fromkeys(cells))


# ----------------------------------------------------------------------------
# Register check
# ----------------------------------------------------------------------------

def struct_layouts(paths):
    """Offset and width of every member of each packed structure."""
    layouts, widths = {}, {"logic": 1, "bit": 1}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, re.S):
            members = []
            for line in match.group(1).split(";"):
                member = re.match(r"\s*(\w+)\s*((?:\[\s*\d+\s*:\s*\d+\s*\]\s*)*)(\w+)\s*$", line)
                if not member:
                    if line.strip():
                        sys.exit(f"eco_patch: {path}: member not understood: {line.strip()}")
                    continue
                base, dims, field = member.groups()
                if base not in widths:
                    sys.exit(f"eco_patch: {path}: type {base} of {field} is unknown")
                width = widths[base]
                for high, low in re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", dims):
                    width *= abs(int(high) - int(low)) + 1
                members.append((field, width))
            offset, layout = 0, {}
            for field, width in reversed(members):
                layout[field] = (offset, width)
                offset += width
            layouts[match.group(2)] = layout
            widths[match.group(2)] = offset
    return layouts


def check_layouts(old_paths, new_paths):
    old, new = struct_layouts(old_paths), struct_layouts(new_paths)
    faults = []
    for struct, layout in old.items():
        if struct not in new:
            faults.append(f"structure {struct} is gone")
            continue
        for field, place in layout.items():
            if new[struct].get(field) != place:
                faults.append(f"{struct}.{field} moves from bits {place} to {new[struct].get(field)}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def tcl_reference(reference):
    """{net NAME}, {port NAME} or {pin INSTANCE PIN}, or {} for an open pin."""
    if reference is None:
        return "{}"
    kind, value = next(iter(reference.items()))
    if kind == "pin":
        return f"{{pin {{{value[0]}}} {{{value[1]}}}}}"
    return f"{{{kind} {{{value}}}}}"


def tcl_pins(pins):
    return "{" + " ".join(f"{{{pin}}} {tcl_reference(ref)}" for pin, ref in pins.items()) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist of the release")
    parser.add_argument("--release", required=True, help="synthesis of the release RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--old-package", action="append", default=[])
    parser.add_argument("--new-package", action="append", default=[])
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--except-output", help="frozen exceptions of the removed gates, TOML")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = Design(args.start, cells)
    patched = Design(args.patched, cells)
    lines = []

    # Registers keep their names and RTL bits
    faults = check_layouts(args.old_package, args.new_package)
    start_registers = {n for n in start.instances if start.kind(n) in ("register", "gate", "macro")}
    patched_registers = {n for n in patched.instances if patched.kind(n) in ("register", "gate", "macro")}
    for name in sorted(start_registers - patched_registers):
        faults.append(f"start register {name} is not in the patched synthesis")
    for name in sorted(start_registers & patched_registers):
        if start.kind(name) != patched.kind(name):
            faults.append(f"{name} is a {start.kind(name)} at the start and a {patched.kind(name)} now")
    if faults:
        for fault in faults:
            print(f"eco_patch: {fault}", file=sys.stderr)
        sys.exit(f"eco_patch: {len(faults)} start registers change their names or RTL bits")
    # Registers that the release's layout dropped as constant are not new,
    # and no new cone may read them.
    release = Design(args.release, cells)
    release_registers = {n for n in release.instances if release.kind(n) in ("register", "gate", "macro")}
    dropped_before = sorted((release_registers - start_registers) & patched_registers)
    new_registers = sorted(patched_registers - release_registers)
    ignored = set(dropped_before)

    # Sinks compared on random leaves
    generator = random.Random(args.seed)
    leaves = {}

    # A dropped register reads as held at 0 (QN at 1), which is how the
    # release's layout left its loads.
    def leaf_value(key):
        if key not in leaves:
            if key.split("/", 1)[0] in ignored:
                leaves[key] = (1 << args.patterns) - 1 if key.endswith("/QN") else 0
            else:
                leaves[key] = generator.getrandbits(args.patterns)
        return leaves[key]

    start_value = start.simulate(leaf_value, args.patterns)
    patched_value = patched.simulate(leaf_value, args.patterns)
    start_sinks = start.sinks()
    patched_sinks = patched.sinks()
    # A sink that reads a new register changes for certain. The others are
    # judged on the random values.
    reaches = {}

    def reaches_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches or current is None:
                stack.pop()
                continue
            key = patched.leaf_key(current)
            if key is not None or current not in patched.driver:
                reaches[current] = key is not None and key.split("/", 1)[0] in new_registers
                stack.pop()
                continue
            name, _ = patched.driver[current]
            cell, pins = patched.instances[name]
            inputs = [b[0] for p, b in pins.items() if patched.cells[cell]["pins"][p] != "output"]
            pending = [n for n in inputs if n is not None and n not in reaches]
            if pending:
                stack.extend(pending)
                continue
            reaches[current] = any(reaches.get(n, False) for n in inputs if n is not None)
            stack.pop()
        return reaches.get(net, False)

    new_registers = set(new_registers)
    changed = []
    for key, net in sorted(patched_sinks.items()):
        if key.split("/", 1)[0] in ignored:
            continue
        if key not in start_sinks or reaches_new(net):
            changed.append(key)
            continue
        old = start_value(start_sinks[key]) if start_sinks[key] is not None else 0
        new = patched_value(net) if net is not None else 0
        if old != new:
            changed.append(key)
    for key in sorted(set(start_sinks) - set(patched_sinks)):
        if key.split("/")[0] in patched_registers or "/" not in key:
            sys.exit(f"eco_patch: sink {key} is missing from the patched synthesis")

    # Cones of the changed sinks
    cone_cells = []
    for key in changed:
        net = patched_sinks[key]
        if net is not None:
            cone_cells += patched.cone(net)
    cone_cells = list(dict.fromkeys(cone_cells))
    new_registers = sorted(new_registers)
    for name in cone_cells:
        cell, pins = patched.instances[name]
        for bits in pins.values():
            key = patched.leaf_key(bits[0]) if bits[0] else None
            if key is not None and key.split("/", 1)[0] in ignored:
                sys.exit(f"eco_patch: a new cone reads {key}, which the release's layout dropped")

    def net_name(net):
        return "eco_net_" + re.sub(r"\W+", "_", net).strip("_")

    def reference(net):
        """How the patch names a net of the patched netlist."""
        if net is None:
            return None
        key = patched.leaf_key(net)
        if key is not None and "/" not in key:
            return {"port": key}
        if key is not None and key.split("/", 1)[0] in start.instances:
            return {"pin": key.split("/", 1)}
        return {"net": net_name(net)}

    def connections(name):
        cell, pins = patched.instances[name]
        result = {}
        for pin, bits in pins.items():
            if patched.cells[cell]["pins"][pin] == "output":
                result[pin] = {"net": net_name(bits[0])} if bits[0] else None
            else:
                result[pin] = reference(bits[0])
        return result

    new_cells = [{"name": "eco_" + re.sub(r"\W+", "_", name).strip("_"),
                  "master": patched.instances[name][0], "pins": connections(name)}
                 for name in cone_cells]

    registers = []
    for name in new_registers:
        cell, pins = patched.instances[name]
        clock = patched.driver.get(pins["CLK"][0]) if "CLK" in pins else None
        if clock is not None and clock[0] != "port" and clock[0] not in start.instances:
            sys.exit(f"eco_patch: {name} is clocked by {clock[0]}, which the start lacks")
        registers.append({"name": name, "master": cell, "pins": connections(name),
                          "clock": None if clock is None else list(clock)})

    rewired = []
    for key in changed:
        if key not in start_sinks:
            continue
        if "/" not in key:
            sys.exit(f"eco_patch: output {key} changes, which the patch does not handle")
        instance, pin = key.split("/", 1)
        rewired.append({"instance": instance, "pin": pin, "source": reference(patched_sinks[key])})

    # Gates that the rewiring leaves without a load
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    for item in rewired:
        load_count[start_sinks[f"{item['instance']}/{item['pin']}"]] -= 1
    dropped = set()
    origin = {}
    worklist = [(start_sinks[f"{item['instance']}/{item['pin']}"], f"{item['instance']}/{item['pin']}")
                for item in rewired]
    while worklist:
        net, sink = worklist.pop()
        source = start.driver.get(net)
        if net is None or source is None or source[0] == "port" or source[0] in dropped:
            continue
        if start.kind(source[0]) != "logic":
            continue
        cell, pins = start.instances[source[0]]
        outputs = [bits[0] for pin, bits in pins.items() if cells[cell]["pins"][pin] == "output"]
        if any(o is not None and (load_count.get(o, 0) > 0 or o in start.ports) for o in outputs):
            continue
        dropped.add(source[0])
        origin[source[0]] = sink
        for pin, bits in pins.items():
            if cells[cell]["pins"][pin] != "output" and bits[0] is not None:
                load_count[bits[0]] -= 1
                worklist.append((bits[0], sink))

    with open(args.output, "w") as handle:
        handle.write("# Netlist patch of the PRACH floor ECO, generated by eco_patch.py\n")
        handle.write("set eco_registers {\n")
        for item in registers:
            clock = tcl_reference({"port": item["clock"][1]} if item["clock"][0] == "port"
                                  else {"pin": item["clock"]})
            handle.write(f"    {{{{{item['name']}}} {item['master']} {clock} {tcl_pins(item['pins'])}}}\n")
        handle.write("}\nset eco_cells {\n")
        for item in new_cells:
            handle.write(f"    {{{item['name']} {item['master']} {tcl_pins(item['pins'])}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for item in rewired:
            handle.write(f"    {{{{{item['instance']}}} {item['pin']} {tcl_reference(item['source'])}}}\n")
        handle.write("}\nset eco_removed {\n")
        for name in sorted(dropped):
            handle.write(f"    {{{name}}}\n")
        handle.write("}\n")

    if args.except_output:
        with open(args.except_output, "w") as handle:
            handle.write("# " + "=" * 76 + "\n")
            handle.write("# corinna_prd_eco.except.toml    start gates that the ECO removes\n")
            handle.write("# " + "=" * 76 + "\n\n")
            handle.write("# Generated by eco/scripts/eco_patch.py (make eco-except), not edited by hand.\n")
            handle.write("# Each gate fed only the old cone of the sink named beside it, which the\n")
            handle.write("# ECO gives its new cone, so the gate has no load left and is removed.\n\n")
            handle.write("[frozen]\nexcept = [\n")
            for name in sorted(dropped, key=lambda n: (origin[n], n)):
                sink = origin[name].replace("\\", "")
                handle.write(f'    "{name}",{" " * max(1, 12 - len(name))}# {start.instances[name][0]}, old cone of {sink}\n')
            handle.write("]\n")

    lines.append(f"patterns           {args.patterns}")
    lines.append(f"start registers    {len(start_registers)}")
    lines.append(f"new registers      {len(new_registers)}")
    lines.append(f"dropped before     {len(dropped_before)}")
    lines.append(f"changed sinks      {len(changed)}")
    lines.append(f"cone cells         {len(new_cells)}")
    lines.append(f"removed gates      {len(dropped)}")
    lines.append("")
    lines.append("changed sinks")
    lines += [f"  {key}" for key in changed]
    lines.append("new registers")
    lines += [f"  {r['name']}  {r['master']}" for r in registers]
    lines.append("registers that the release's layout dropped")
    lines += [f"  {name}" for name in dropped_before]
    lines.append("removed gates")
    lines += [f"  {name}  {start.instances[name][0]}" for name in sorted(dropped)]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


if __name__ == "__main__":
    main()
