#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    placed design against floorplan and scan targets
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Exit status: 0 when every target is met, 1 on any miss, 2 when an input
cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INTERFACE = ROOT / "doc" / "interface.rst"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The die sets the partitions in its corners, with the spine between the pairs
# and the channel between the two of a pair.
PARTITION_DIE = (188.0, 183.6)
SPINE_WIDTH = 60.0
CHANNEL_UM = 12.0
TOP_DIE = (2 * PARTITION_DIE[0] + SPINE_WIDTH, 2 * PARTITION_DIE[1] + CHANNEL_UM)
UTILIZATION_PCT = 62.0
ASPECT = (0.8, 1.25)
CHAIN_FLOPS = 600
APB_CHAINS = 2

# Signals up to the given layer. The partition's grid is M1 and M2 rails with
# M5 and M6 straps and its supply pins on M6, the top's grid is built on M7,
# M8 and M9.
PARTITION_LAYERS = {"signal": "M6", "straps": {"M5", "M6"}, "wires": {"M1", "M2", "M5", "M6"}, "grid_top": "M6",
                    "supply_pins": {"M6"}}
TOP_LAYERS = {"signal": "M7", "straps": {"M7", "M8", "M9"}, "wires": {"M7", "M8", "M9"}, "grid_top": "M9"}

# Macro columns from the far edge, as counts of each master.
COLUMNS = [
    {"fakeram_256x128": 2},
    {"fakeram_256x128": 2},
    {"fakeram_256x128": 1, "fakeram_256x64": 1},
    {"fakeram_256x64": 4},
]

# Partition pin groups, north to south. Clock and reset sit at the middle.
PIN_GROUPS = [
    ("samples", r"smp_"),
    ("sequence bank", r"bank_"),
    ("configuration", r"cfg_"),
    ("clock and reset", r"(clk|rst_n)$"),
    ("metric stream", r"met_"),
    ("scan", r"scan_"),
]
MIDDLE_TOLERANCE = 0.02

INSTANCES = {
    "u_corr_nw": ("N", "north", "west"),
    "u_corr_sw": ("N", "south", "west"),
    "u_corr_ne": ("FN", "north", "east"),
    "u_corr_se": ("FN", "south", "east"),
}

# Top pin edges and layers as the integration notes give them (section 1).
# North and south pins lie within the spine, APB pins at the mouth of the east
# channel. The clock enters on the spine's centre line.
TOP_EDGES = [
    (r"(clk|rst_n|smp_\w+|pusch_in_\w+)$", "north"),
    (r"(pusch_out_\w+|rpt_\w+|scan_\w+)$", "south"),
    (r"(apb_\w+|irq)$", "east"),
]
EDGE_LAYERS = {"north": {"M3", "M5", "M7"}, "south": {"M3", "M5", "M7"}, "east": {"M4", "M6"}}
EAST_CHANNEL_UM = (PARTITION_DIE[1], PARTITION_DIE[1] + CHANNEL_UM)
CLOCK_CENTRE_UM = 2.0

EDGE_UM = 0.5
FAR_EDGE_UM = 1.0

FLOP = re.compile(r"(ASYNC_)?(DFF|SDF)")
LATCH = re.compile(r"D[HL]Lx")
CLOCK_GATE = re.compile(r"ICGx")
NOT_CELLS = re.compile(r"(FILLER|DECAP)")
SPARE = re.compile(r"spare_(\d+)_")
TIE_LOW = re.compile(r"TIELO")
SPARE_FLOPS_PER_ISLAND = 2


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def tokens_of(text):
    found = []
    for token in re.findall(r'"[^"]*"|\S+', text):
        if token.endswith(";") and token != ";":
            found += [token[:-1], ";"]
        else:
            found.append(token)
    return found


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Unreadable(f"{where}: '{token}' is not a number") from None


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}


def read_lef(path, masters, layers):
    """Masters with size, class and pins (direction, use, shapes); routing layers in order."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    words = tokens_of(text)
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index] != ";":
            index += 1
        if index >= len(words):
            raise Unreadable(f"{path}: statement '{' '.join(words[start:start + 4])}' has no end")
        index += 1
        return words[start:index - 1]

    def skip_block(name):
        nonlocal index
        while index < len(words) - 1 and not (words[index] == "END" and words[index + 1] == name):
            index += 1
        if index >= len(words) - 1:
            raise Unreadable(f"{path}: block {name} has no END")
        index += 2

    while index < len(words):
        word = words[index]
        if word == "MACRO":
            macro = Macro(words[index + 1])
            index += 2
            while not (words[index] == "END" and words[index + 1] == macro.name):
                word = words[index]
                if word == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    name = words[index + 1]
                    index += 2
                    layer = None
                    while not (words[index] == "END" and words[index + 1] == name):
                        if words[index] in ("PORT",):
                            index += 1
                        elif words[index] == "END":
                            index += 1
                        else:
                            parts = statement()
                            if parts[0] == "DIRECTION":
                                pin["direction"] = parts[1]
                            elif parts[0] == "USE":
                                pin["use"] = parts[1]
                            elif parts[0] == "LAYER":
                                layer = parts[1]
                            elif parts[0] == "RECT" and layer:
                                values = [number(value, path) for value in parts[1:] if value != "MASK"][-4:]
                                pin["shapes"].append((layer, tuple(values)))
                            elif parts[0] == "POLYGON" and layer:
                                values = [number(value, path) for value in parts[1:]]
                                xs, ys = values[0::2], values[1::2]
                                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index += 2
                    macro.pins[name] = pin
                elif word == "OBS":
                    while words[index] != "END":
                        index += 1
                    index += 1
                else:
                    parts = statement()
                    if parts[0] == "CLASS":
                        macro.kind = " ".join(parts[1:])
                    elif parts[0] == "SIZE":
                        macro.size = (number(parts[1], path), number(parts[3], path))
            index += 2
            if macro.size is None:
                raise Unreadable(f"{path}: macro {macro.name} has no SIZE")
            masters[macro.name] = macro
        elif word == "LAYER" and index + 1 < len(words):
            name = words[index + 1]
            start = index
            skip_block(name)
            if "ROUTING" in words[start:index] and name not in layers:
                layers.append(name)
        elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACINGTABLE"):
            skip_block(words[index + 1])
        elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            skip_block(word)
        elif word == "END":
            index += 2 if index + 1 < len(words) and words[index + 1] == "LIBRARY" else 1
        else:
            statement()


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from None
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    words = tokens_of(text)
    design = Design()
    index = 0

    def statement():
        nonlocal index
        start = index
        while index < len(words) and words[index] != ";":
            index += 1
        if index >= len(words):
            raise Unreadable(f"{path}: statement '{' '.join(words[start:start + 4])}' has no end")
        index += 1
        return words[start:index - 1]

    def point(parts, at):
        if parts[at] != "(" or parts[at + 3] != ")":
            raise Unreadable(f"{path}: a point is expected in '{' '.join(parts[:6])}'")
        return number(parts[at + 1], path), number(parts[at + 2], path)

    def section(name, each):
        nonlocal index
        statement()
        while words[index] != "END":
            parts = statement()
            if parts[0] != "-":
                raise Unreadable(f"{path}: {name}: cannot read '{' '.join(parts[:6])}'")
            each(parts)
        if words[index + 1] != name:
            raise Unreadable(f"{path}: {name} ends with END {words[index + 1]}")
        index += 2

    def component(parts):
        record = {"master": parts[2], "status": None, "at": None, "orient": None}
        for at, word in enumerate(parts):
            if word in ("PLACED", "FIXED", "COVER"):
                record["status"] = word
                record["at"] = point(parts, at + 1)
                record["orient"] = parts[at + 5]
            elif word == "UNPLACED":
                record["status"] = word
        design.components[parts[1]] = record

    def pin(parts):
        record = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        layer, shapes, at = None, [], 2
        while at < len(parts):
            word = parts[at]
            if word == "NET":
                record["net"] = parts[at + 1]
            elif word == "DIRECTION":
                record["direction"] = parts[at + 1]
            elif word == "USE":
                record["use"] = parts[at + 1]
            elif word == "LAYER":
                layer = parts[at + 1]
                low = at + 2
                while parts[low] != "(":
                    low += 1
                shapes.append((layer, point(parts, low), point(parts, low + 4)))
            elif word in ("PLACED", "FIXED", "COVER"):
                record["ports"].append({"at": point(parts, at + 1), "orient": parts[at + 5], "shapes": shapes})
                shapes = []
            at += 1
        design.pins[parts[1]] = record

    def net(parts):
        terms, at = [], 2
        while at < len(parts) and parts[at] != "+":
            if parts[at] == "(":
                close = parts.index(")", at)
                if close - at < 3:
                    raise Unreadable(f"{path}: net {parts[1]}: cannot read a connection")
                terms.append((parts[at + 1], parts[at + 2]))
                at = close + 1
            else:
                raise Unreadable(f"{path}: net {parts[1]}: cannot read '{parts[at]}'")
        design.nets[parts[1]] = terms
        for word, layer in zip(parts[at:], parts[at + 1:]):
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and re.fullmatch(r"[A-Za-z]\w*", layer):
                design.wire_layers.add(layer)

    def special(parts):
        for at, word in enumerate(parts[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON"):
                layer = parts[at + 1]
                if re.fullmatch(r"[A-Za-z]\w*", layer) and layer not in ("NEW",):
                    design.special_layers.add(layer)

    skipped = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SCANCHAINS", "PROPERTYDEFINITIONS",
               "FILLS", "STYLES", "SLOTS", "PINPROPERTIES"}
    while index < len(words):
        word = words[index]
        if word == "UNITS":
            parts = statement()
            design.dbu = number(parts[-1], path)
        elif word == "DIEAREA":
            parts = statement()
            points = [point(parts, at) for at in range(1, len(parts), 4)]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            parts = statement()
            design.rows.append(parts)
        elif word == "COMPONENTS":
            section("COMPONENTS", component)
        elif word == "PINS":
            section("PINS", pin)
        elif word == "NETS":
            section("NETS", net)
        elif word == "SPECIALNETS":
            section("SPECIALNETS", special)
        elif word in skipped:
            while not (words[index] == "END" and words[index + 1] == word):
                index += 1
            index += 2
        elif word == "END" and index + 1 < len(words) and words[index + 1] == "DESIGN":
            break
        else:
            statement()
    if design.dbu is None or design.die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not design.components and not design.pins:
        raise Unreadable(f"{path}: no COMPONENTS or PINS")
    return design


def read_settings(path, wanted):
    """{name: value} of Tcl expressions over the settings, where their variables are set."""
    lines = ["source {%s}" % path]
    for name, (variable, expression) in wanted.items():
        lines.append("if {[info exists %s]} { puts \"%s\\t[string map {\\n { }} [%s]]\" }" % (variable, name, expression))
    script = "\n".join(lines) + "\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{path}: tclsh: {error}") from None
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip() or 'tclsh failed'}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def read_port_table(path, title):
    """{port: (direction, bits)} from the port table of a section of the interface."""
    lines = Path(path).read_text().splitlines()
    start = end = None
    for index in range(len(lines) - 1):
        if re.fullmatch(r"=+", lines[index + 1].strip() or "x") and re.match(r"\d+\s+\S", lines[index]):
            if start is not None and end is None:
                end = index
            if lines[index].strip() == title:
                start = index + 2
    if start is None:
        raise Unreadable(f"{path}: no section '{title}'")
    lines = lines[start:end]
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    if len(borders) < 3:
        raise Unreadable(f"{path}: section '{title}' has no port table")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    ports = {}
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[begin:end if number < len(columns) - 1 else None].strip()
                 for number, (begin, end) in enumerate(columns)]
        if not cells[0]:
            continue
        name = re.fullmatch(r"``(\w+)``", cells[0])
        if not name or cells[1] not in ("in", "out") or not cells[2].isdigit():
            raise Unreadable(f"{path}: section '{title}': cannot read the row '{line.strip()}'")
        ports[name[1]] = ("INPUT" if cells[1] == "in" else "OUTPUT", int(cells[2]))
    return ports


def layer_range(text, layers):
    """(lowest, highest) of a layer span such as M1-M6, or of a list of layers."""
    names = re.split(r"[\s,-]+", text.strip())
    if not names or any(name not in layers for name in names):
        raise Unreadable(f"layers '{text}' are not all routing layers of the technology")
    ranks = sorted(layers.index(name) for name in names)
    return layers[ranks[0]], layers[ranks[-1]]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

TRANSFORMS = {
    "N": ((1, 0), (0, 1)), "S": ((-1, 0), (0, -1)), "W": ((0, -1), (1, 0)), "E": ((0, 1), (-1, 0)),
    "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0)),
}
NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def turned(side, orient):
    (a, b), (c, d) = TRANSFORMS[orient]
    x, y = NORMALS[side]
    vector = (a * x + b * y, c * x + d * y)
    return next(name for name, normal in NORMALS.items() if normal == vector)


def pin_side(macro):
    """The edge of a master's outline that its signal pins lie on, or None."""
    width, height = macro.size
    sides = set()
    for pin in macro.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, (x1, y1, x2, y2) in pin["shapes"]:
            gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            sides.add(min(gaps, key=gaps.get))
    return sides.pop() if len(sides) == 1 else None


def outline(component, macro, dbu):
    """(x1, y1, x2, y2) in um of a placed component."""
    width, height = macro.size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"][0] / dbu, component["at"][1] / dbu
    return (x, y, x + width, y + height)


def pin_edges(record, die, dbu):
    """The die edges that a placed pin touches."""
    edges = set()
    for port in record["ports"]:
        x, y = port["at"][0] / dbu, port["at"][1] / dbu
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges |= {side for side, gap in gaps.items() if abs(gap) <= EDGE_UM}
    return edges


def pin_layers(record):
    return {layer for port in record["ports"] for layer, _, _ in port["shapes"]}


def pin_place(record, dbu):
    x, y = record["ports"][0]["at"]
    return x / dbu, y / dbu


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'MISS'}  {name}: {detail.replace(chr(92), '')}")

    def none(self, name, misses, detail):
        misses = list(misses)
        shown = "; ".join(misses[:8]) + (f"; and {len(misses) - 8} more" if len(misses) > 8 else "")
        self.item(name, not misses, shown if misses else detail)

    @property
    def misses(self):
        return [name for name, passed, _ in self.results if not passed]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_settings(report, level, settings, layers):
    die = [float(value) for value in settings["die_area"].split()]
    core = [float(value) for value in settings["core_area"].split()]
    if len(die) != 4 or len(core) != 4:
        raise Unreadable("die_area and core_area need four numbers each")
    wanted = PARTITION_DIE if level == "prd_corr" else TOP_DIE
    size = (die[2] - die[0], die[3] - die[1])
    report.item("settings/die", all(abs(a - b) < 0.01 for a, b in zip(size, wanted)),
                f"{size[0]:g} x {size[1]:g} um (target {wanted[0]:g} x {wanted[1]:g})")
    inside = core[0] >= die[0] and core[1] >= die[1] and core[2] <= die[2] and core[3] <= die[3]
    report.item("settings/core", inside and core[2] > core[0] and core[3] > core[1],
                f"{' '.join(f'{value:g}' for value in core)} within the die")

    targets = PARTITION_LAYERS if level == "prd_corr" else TOP_LAYERS
    low, high = layer_range(settings["signal_layers"], layers)
    report.item("settings/signal_layers", high == targets["signal"],
                f"{low} to {high} (signals up to {targets['signal']})")
    straps = set(settings["strap_layers"].split())
    unknown = straps - set(layers)
    if unknown:
        raise Unreadable(f"strap layers {sorted(unknown)} are not routing layers")
    highest = max(straps, key=layers.index) if straps else None
    report.item("settings/strap_layers", targets["straps"] <= straps and highest == targets["grid_top"],
                f"{' '.join(sorted(straps, key=layers.index))} (needs {' '.join(sorted(targets['straps']))}, "
                f"none above {targets['grid_top']})")
    if level == "prd_corr":
        supply = set(settings["supply_pin_layers"].split())
        report.item("settings/supply_pins", supply == targets["supply_pins"],
                    f"{' '.join(sorted(supply))} (on {' '.join(targets['supply_pins'])})")
    return die, core


def check_outline(report, level, design, die_setting):
    dbu = design.dbu
    die = tuple(value / dbu for value in design.die)
    size = (die[2] - die[0], die[3] - die[1])
    report.item("die/settings", all(abs(a - b) < 0.01 for a, b in zip(die, die_setting)),
                f"DEF die {' '.join(f'{value:g}' for value in die)} against the settings")
    if level == "prd_corr":
        aspect = size[0] / size[1]
        report.item("die/aspect", ASPECT[0] <= aspect <= ASPECT[1],
                    f"{aspect:.3f} (from {ASPECT[0]:g} to {ASPECT[1]:g})")
    return die


def check_utilization(report, design, masters, die):
    """Macros, cells and taps over the partition's whole area, as the floorplan derives its 62%."""
    cells = spares = taps = macros = 0.0
    for name, component in design.components.items():
        macro = masters[component["master"]]
        area = macro.size[0] * macro.size[1]
        if macro.kind.startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in macro.kind or macro.name.startswith("TAPCELL"):
            taps += area
        elif SPARE.match(name):
            spares += area
        elif macro.kind.startswith("CORE") and not NOT_CELLS.match(macro.name) and "SPACER" not in macro.kind:
            cells += area
    total = (die[2] - die[0]) * (die[3] - die[1])
    share = 100.0 * (cells + spares + taps + macros) / total
    parts = f"cells {cells:,.0f} um2, taps {taps:,.0f} um2"
    parts += f", spares {spares:,.0f} um2" if spares else ""
    report.item("utilization", share <= UTILIZATION_PCT,
                f"{share:.1f}% ({parts} and macros {macros:,.0f} um2 "
                f"of {total:,.0f} um2, at most {UTILIZATION_PCT:g}%)")


def blocks_of(design, masters):
    return {name: component for name, component in design.components.items()
            if masters[component["master"]].kind.startswith("BLOCK")}


def check_partition_macros(report, design, masters, die):
    dbu = design.dbu
    blocks = blocks_of(design, masters)
    counts = {}
    for component in blocks.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    wanted = {"fakeram_256x64": 5, "fakeram_256x128": 5}
    report.item("macros/count", counts == wanted,
                ", ".join(f"{count} x {master}" for master, count in sorted(counts.items())) or "no macros")

    unplaced = [name for name, component in blocks.items() if component["at"] is None]
    report.none("macros/placed", unplaced, f"all {len(blocks)} placed")
    boxes = {name: outline(component, masters[component["master"]], dbu)
             for name, component in blocks.items() if component["at"] is not None}
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    report.none("macros/inside", outside, "every macro lies inside the die")

    # Columns: macros whose x spans overlap, ordered from the far (west) edge.
    columns = []
    for name in sorted(boxes, key=lambda name: boxes[name][0]):
        box = boxes[name]
        if columns and box[0] < columns[-1]["right"] - 1e-6:
            columns[-1]["names"].append(name)
            columns[-1]["right"] = max(columns[-1]["right"], box[2])
        else:
            columns.append({"left": box[0], "right": box[2], "names": [name]})
    found = [{master: sum(blocks[name]["master"] == master for name in column["names"])
              for master in {blocks[name]["master"] for name in column["names"]}} for column in columns]
    report.item("macros/columns", found == COLUMNS,
                " | ".join(", ".join(f"{count} x {master}" for master, count in sorted(column.items()))
                           for column in found) + " from the far edge")
    if columns:
        gap = columns[0]["left"] - die[0]
        report.item("macros/far_edge", abs(gap) <= FAR_EDGE_UM,
                    f"first column {gap:.3f} um from the far (west) edge (at most {FAR_EDGE_UM:g})")
    gaps = [(columns[index + 1]["left"] - columns[index]["right"]) for index in range(len(columns) - 1)]
    wide = [f"after column {index + 1}: {gap:.3f} um" for index, gap in enumerate(gaps) if not 0 < gap <= CHANNEL_UM]
    report.none("macros/channels", wide,
                ", ".join(f"{gap:.3f}" for gap in gaps) + f" um (above 0 and at most {CHANNEL_UM:g})")

    wrong = []
    for name, component in blocks.items():
        side = pin_side(masters[component["master"]])
        if side is None or component["orient"] not in TRANSFORMS:
            wrong.append(f"{name}: pin edge unknown")
        elif turned(side, component["orient"]) != "east":
            wrong.append(f"{name} ({component['orient']}): pins face {turned(side, component['orient'])}")
    report.none("macros/orientation", wrong, "every macro's pin edge faces the spine (east)")


def check_top_blocks(report, design, masters, die):
    dbu = design.dbu
    blocks = blocks_of(design, masters)
    expected = {name: "prd_corr" for name in INSTANCES}
    found = {name: component["master"] for name, component in blocks.items()}
    report.item("blocks/count", found == expected,
                ", ".join(f"{name} ({master})" for name, master in sorted(found.items())) or "no blocks")

    boxes, wrong, placed = {}, [], []
    for name, (orient, row, side) in INSTANCES.items():
        component = blocks.get(name)
        if component is None or component["at"] is None:
            placed.append(name)
            continue
        macro = masters[component["master"]]
        box = boxes[name] = outline(component, macro, dbu)
        if component["orient"] != orient:
            wrong.append(f"{name} is {component['orient']}, not {orient}")
        pins = pin_side(macro)
        toward = "east" if side == "west" else "west"
        if pins is None or component["orient"] not in TRANSFORMS or turned(pins, component["orient"]) != toward:
            wrong.append(f"{name}: pin edge does not face the spine")
        far = box[0] - die[0] if side == "west" else die[2] - box[2]
        end = die[3] - box[3] if row == "north" else box[1] - die[1]
        if abs(far) > FAR_EDGE_UM or abs(end) > FAR_EDGE_UM:
            wrong.append(f"{name} is {far:.3f} um off its far edge and {end:.3f} um off the {row} edge")
    report.none("blocks/placed", placed, "all four placed")
    report.none("blocks/placement", wrong, "R0 in the west, MY in the east, in their corners, pins toward the spine")

    if len(boxes) == 4:
        channels = {"west": boxes["u_corr_nw"][1] - boxes["u_corr_sw"][3],
                    "east": boxes["u_corr_ne"][1] - boxes["u_corr_se"][3]}
        wide = [f"{side} {gap:.3f} um" for side, gap in channels.items() if not 0 <= gap <= CHANNEL_UM]
        report.none("blocks/channels", wide, ", ".join(f"{side} {gap:.3f}" for side, gap in channels.items())
                    + f" um (at most {CHANNEL_UM:g})")
        spine = min(boxes["u_corr_ne"][0], boxes["u_corr_se"][0]) - max(boxes["u_corr_nw"][2], boxes["u_corr_sw"][2])
        report.item("blocks/spine", abs(spine - SPINE_WIDTH) <= FAR_EDGE_UM,
                    f"{spine:.3f} um between the pairs (target {SPINE_WIDTH:g})")


def expected_ports(table):
    names = {}
    for port, (direction, bits) in table.items():
        for bit in range(bits):
            names[f"{port}[{bit}]" if bits > 1 else port] = (port, direction)
    return names


def check_ports(report, design, table):
    signal = {name: record for name, record in design.pins.items() if record["use"] not in ("POWER", "GROUND")}
    wanted = expected_ports(table)
    missing = sorted(set(wanted) - set(signal))
    extra = sorted(set(signal) - set(wanted))
    turned_around = sorted(name for name in set(wanted) & set(signal)
                           if signal[name]["direction"] and signal[name]["direction"] != wanted[name][1])
    report.none("pins/ports", [f"missing {name}" for name in missing] + [f"extra {name}" for name in extra]
                + [f"{name} is {signal[name]['direction']}" for name in turned_around],
                f"all {len(wanted)} port bits of the interface, directions as given")
    unplaced = sorted(name for name, record in signal.items() if not record["ports"])
    report.none("pins/placed", unplaced, "every pin placed")
    return {name: record for name, record in signal.items() if record["ports"]}


def check_partition_pins(report, design, pins, layers, die):
    dbu = design.dbu
    off = sorted(f"{name} on {'/'.join(sorted(pin_edges(record, die, dbu))) or 'no edge'}"
                 for name, record in pins.items() if pin_edges(record, die, dbu) != {"east"})
    report.none("pins/edge", off, f"all {len(pins)} pins on the spine-facing (east) edge")

    high = layers.index(PARTITION_LAYERS["signal"])
    above = sorted(f"{name} on {'/'.join(sorted(pin_layers(record)))}" for name, record in pins.items()
                   if any(layer not in layers or layers.index(layer) > high for layer in pin_layers(record)))
    report.none("pins/layers", above, f"every pin on {PARTITION_LAYERS['signal']} or below")

    spans = []
    for label, pattern in PIN_GROUPS:
        ys = [pin_place(record, dbu)[1] for name, record in pins.items() if re.match(pattern, name)]
        spans.append((label, min(ys), max(ys)) if ys else (label, None, None))
    disorder = [f"{upper[0]} reaches down to {upper[1]:.3f}, {lower[0]} up to {lower[2]:.3f}"
                for upper, lower in zip(spans, spans[1:])
                if upper[1] is not None and lower[1] is not None and upper[1] <= lower[2]]
    disorder += [f"no {label} pins" for label, low, _ in spans if low is None]
    report.none("pins/order", disorder, "north to south: " + ", ".join(label for label, _, _ in spans))

    middle = (die[1] + die[3]) / 2
    limit = MIDDLE_TOLERANCE * (die[3] - die[1])
    far = [f"{name} at y {pin_place(pins[name], dbu)[1]:.3f}" for name in ("clk", "rst_n")
           if name in pins and abs(pin_place(pins[name], dbu)[1] - middle) > limit]
    report.none("pins/middle", far, f"clk and rst_n within {limit:.2f} um of the middle ({middle:g})")


def check_top_pins(report, design, pins, die):
    dbu = design.dbu
    spine = ((die[0] + die[2] - SPINE_WIDTH) / 2, (die[0] + die[2] + SPINE_WIDTH) / 2)
    off, outside, layers_off = [], [], []
    for name, record in sorted(pins.items()):
        port = re.sub(r"\[\d+\]$", "", name)
        edge = next((side for pattern, side in TOP_EDGES if re.match(pattern, port)), None)
        edges = pin_edges(record, die, dbu)
        if edge is None or edges != {edge}:
            off.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}" + (f", not {edge}" if edge else ""))
            continue
        x, y = pin_place(record, dbu)
        if edge in ("north", "south") and not spine[0] <= x <= spine[1]:
            outside.append(f"{name} at x {x:.3f}")
        if edge == "east" and not EAST_CHANNEL_UM[0] <= y - die[1] <= EAST_CHANNEL_UM[1]:
            outside.append(f"{name} at y {y:.3f}")
        if not pin_layers(record) <= EDGE_LAYERS[edge]:
            layers_off.append(f"{name} on {'/'.join(sorted(pin_layers(record)))}")
    report.none("pins/edge", off, "north: clock, reset, samples and PUSCH in; south: PUSCH out, reports and scan; "
                                  "east: APB and irq")
    report.none("pins/span", outside, f"north and south pins within the spine (x {spine[0]:g} to {spine[1]:g}), "
                                      f"east pins in the channel (y {EAST_CHANNEL_UM[0]:g} to {EAST_CHANNEL_UM[1]:g})")
    report.none("pins/layers", layers_off, "north and south pins on M3, M5 or M7, east pins on M4 or M6")

    if "clk" in pins:
        x = pin_place(pins["clk"], dbu)[0]
        centre = (die[0] + die[2]) / 2
        report.item("pins/clock", abs(x - centre) <= CLOCK_CENTRE_UM,
                    f"clk at x {x:.3f}, {abs(x - centre):.3f} um from the spine's centre line (at most {CLOCK_CENTRE_UM:g})")


def check_wires(report, level, design, layers):
    if not design.wire_layers:
        print("note: the DEF has no signal wiring, so the signal layers are judged by the settings alone")
        return
    top = (PARTITION_LAYERS if level == "prd_corr" else TOP_LAYERS)["signal"]
    above = sorted(layer for layer in design.wire_layers if layer not in layers or layers.index(layer) > layers.index(top))
    report.none("routing/layers", [f"signal wires on {layer}" for layer in above], f"signal wires up to {top}")


def check_grid(report, level, design, layers):
    targets = PARTITION_LAYERS if level == "prd_corr" else TOP_LAYERS
    used = {layer for layer in design.special_layers if layer in layers}
    highest = max(used, key=layers.index) if used else None
    report.item("grid/layers", targets["wires"] <= used and highest == targets["grid_top"],
                f"{' '.join(sorted(used, key=layers.index)) or 'no supply wires'} "
                f"(needs {' '.join(sorted(targets['wires']))}, none above {targets['grid_top']})")
    if level == "prd_corr":
        supply = [record for record in design.pins.values() if record["use"] in ("POWER", "GROUND")]
        found = {layer for record in supply for layer in pin_layers(record)}
        report.item("grid/supply_pins", bool(supply) and found == targets["supply_pins"],
                    f"{len(supply)} supply pins on {' '.join(sorted(found)) or 'no layer'} "
                    f"(on {' '.join(targets['supply_pins'])})")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net, terms in design.nets.items():
            for term in terms:
                self.net_of[term] = net

    def master(self, instance):
        return self.masters[self.design.components[instance]["master"]]

    def direction(self, term):
        instance, pin = term
        if instance == "PIN":
            record = self.design.pins.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(record["direction"] if record else "", "")
        lef_pin = self.master(instance).pins.get(pin)
        return lef_pin["direction"] if lef_pin else ""

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.master(instance).pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def through(self, instance, pin):
        """The output that a chain continues on, where the instance only passes it."""
        master = self.master(instance)
        if LATCH.match(master.name) and pin == "D":
            return self.signal_pins(instance, "OUTPUT")[0]
        inputs, outputs = self.signal_pins(instance, "INPUT"), self.signal_pins(instance, "OUTPUT")
        if master.kind.startswith("CORE") and len(inputs) == 1 and len(outputs) == 1 and not FLOP.match(master.name):
            return outputs[0]
        return None

    def next_stops(self, net, limit=32):
        """The scan inputs, block scan pins and scan outputs that a net reaches through buffers."""
        stops, queue, seen = [], [net], set()
        while queue and len(seen) < limit:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.design.nets.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin))
                    continue
                # Spares hang on their islands' tie nets, never on a chain.
                if SPARE.match(instance):
                    continue
                if self.direction((instance, pin)) != "INPUT":
                    continue
                master = self.master(instance)
                if FLOP.match(master.name) and pin == "SI":
                    stops.append(("flop", instance))
                elif master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin)))
                else:
                    output = self.through(instance, pin)
                    if output and (instance, output) in self.net_of:
                        queue.append(self.net_of[(instance, output)])
        return stops

    def clock_root(self, instance):
        """The port that clocks a register, followed back through buffers and clock gates."""
        term = (instance, "CLK")
        for _ in range(64):
            net = self.net_of.get(term)
            if net is None:
                return None
            driver = next((other for other in self.design.nets[net] if self.direction(other) == "OUTPUT"), None)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if CLOCK_GATE.match(master.name):
                term = (driver[0], "CLK")
            elif len(self.signal_pins(driver[0], "INPUT")) == 1:
                term = (driver[0], self.signal_pins(driver[0], "INPUT")[0])
            else:
                return None
        return None


def trace_chains(netlist, count):
    """{chain: (flops, blocks, end, problem)} for each scan_in bit."""
    chains = {}
    for chain in range(count):
        start = f"scan_in[{chain}]"
        net = netlist.net_of.get(("PIN", start))
        flops, blocks, end, problem = [], [], None, None
        visited = set()
        while net is not None and problem is None:
            stops = netlist.next_stops(net)
            if len(stops) != 1:
                problem = "ends nowhere" if not stops else f"forks to {len(stops)} places"
                break
            kind, what = stops[0]
            if kind == "port":
                end = what
                break
            if kind == "flop":
                if what in visited:
                    problem = f"loops at {what}"
                    break
                visited.add(what)
                flops.append(what)
                outputs = netlist.signal_pins(what, "OUTPUT")
                net = next((netlist.net_of[(what, pin)] for pin in outputs if (what, pin) in netlist.net_of), None)
            else:
                instance, pin = what
                blocks.append((instance, pin))
                out_pin = pin.replace("scan_in", "scan_out")
                net = netlist.net_of.get((instance, out_pin))
                if net is None:
                    problem = f"{instance}/{out_pin} drives nothing"
        if net is None and end is None and problem is None:
            problem = "is not connected"
        chains[chain] = (flops, blocks, end, problem)
    return chains


def spare_driver(netlist, net):
    """The tie cell that drives a net alone, or None."""
    drivers = [term for term in netlist.design.nets.get(net, []) if netlist.direction(term) == "OUTPUT"]
    if len(drivers) != 1 or drivers[0][0] == "PIN":
        return None
    return drivers[0][0] if TIE_LOW.match(netlist.master(drivers[0][0]).name) else None


def check_spare_flops(report, design, netlist):
    """Two spare flip-flops an island, each off the chains with its inputs tied low and its output free."""
    islands = {int(SPARE.match(name)[1]) for name in design.components if SPARE.match(name)}
    spares = sorted(name for name, component in design.components.items()
                    if SPARE.match(name) and FLOP.match(component["master"]))
    wanted = SPARE_FLOPS_PER_ISLAND * len(islands)
    faults = []
    if len(spares) != wanted:
        faults.append(f"{len(spares)} spare flip-flops in {len(islands)} islands, not {wanted}")
    for name in spares:
        for pin in netlist.signal_pins(name, "INPUT"):
            net = netlist.net_of.get((name, pin))
            if net is None or spare_driver(netlist, net) is None:
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not a tie net")
        for pin in netlist.signal_pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is not None and len(design.nets[net]) > 1:
                faults.append(f"{name}/{pin} drives {net}")
    report.none("scan/spares", faults, f"{len(spares)} spare flip-flops in {len(islands)} islands, "
                                       f"tied low and off every chain")


def check_scan(report, level, design, masters, count, partition_count):
    """Chains as the interface numbers them: at the top, each partition's chains in the order of INSTANCES, then
    the top's clk chains, and its apb_clk chains last."""
    netlist = Netlist(design, masters)
    chains = trace_chains(netlist, count)

    broken, long_chains, lengths = [], [], []
    for chain, (flops, blocks, end, problem) in chains.items():
        if problem:
            broken.append(f"chain {chain} {problem}")
        elif end != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {end}")
        lengths.append(len(flops))
        if len(flops) > CHAIN_FLOPS:
            long_chains.append(f"chain {chain}: {len(flops)}")
    report.none("scan/chains", broken, f"{count} chains from scan_in[k] to scan_out[k]")
    report.none("scan/length", long_chains, f"longest {max(lengths, default=0)} flip-flops (at most {CHAIN_FLOPS})")

    on_chain = {flop for flops, _, _, _ in chains.values() for flop in flops}
    flops = [name for name, component in design.components.items()
             if FLOP.match(component["master"]) and not SPARE.match(name)]
    plain = [name for name in flops if name not in on_chain]
    report.none("scan/coverage", [f"{len(plain)} flip-flops on no chain, such as {plain[0]}"] if plain else [],
                f"all {len(flops)} flip-flops on a chain, spares apart")
    check_spare_flops(report, design, netlist)

    mixed = []
    if level == "prd_corr":
        for chain, (flops_on, _, _, _) in chains.items():
            roots = {netlist.clock_root(flop) for flop in flops_on}
            if roots - {"clk"}:
                mixed.append(f"chain {chain} holds flip-flops clocked from {sorted(map(str, roots))}")
        empty = [f"chain {chain}" for chain, (flops_on, _, _, _) in chains.items() if not flops_on]
        report.none("scan/filled", empty, "every chain holds flip-flops")
    else:
        order = list(INSTANCES)
        through = len(order) * partition_count
        for chain, (flops_on, blocks, end, problem) in chains.items():
            if problem:
                continue
            if chain < through:
                wanted = [(order[chain // partition_count], f"scan_in[{chain % partition_count}]")]
                if blocks != wanted or flops_on:
                    mixed.append(f"chain {chain} passes {blocks} and {len(flops_on)} top flip-flops, "
                                 f"not {wanted[0][0]}/{wanted[0][1]} alone")
                continue
            clock = "clk" if chain < count - APB_CHAINS else "apb_clk"
            roots = {netlist.clock_root(flop) for flop in flops_on}
            if blocks or roots != {clock}:
                mixed.append(f"chain {chain} holds flip-flops clocked from {sorted(map(str, roots))}"
                             + (" and passes a partition" if blocks else "") + f", not {clock} alone")
    if level == "prd_corr":
        report.none("scan/domains", mixed, "every chain on clk")
    else:
        report.none("scan/domains", mixed, f"chains {through - 1} to 0 through the partitions, {count - APB_CHAINS - 1} "
                                           f"to {through} on clk, {count - 1} to {count - APB_CHAINS} on apb_clk")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_lefs(level):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "fakeram_256x64.lef", platform / "fakeram_256x128.lef"]
    if level == "corinna_prd":
        lefs.append(ROOT / "build" / "prd_corr" / "abstract" / "prd_corr.lef")
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["prd_corr", "corinna_prd"])
    parser.add_argument("def_file", nargs="?", type=Path, help="default build/LEVEL/place.def")
    parser.add_argument("--settings", type=Path, help="default flow/settings/LEVEL.tcl")
    parser.add_argument("--lef", type=Path, action="append", help="replaces the default LEF files; technology first")
    parser.add_argument("--interface", type=Path, default=INTERFACE)
    values = parser.add_argument_group("values that stand in for a missing settings file")
    values.add_argument("--die", help="x1 y1 x2 y2 in um")
    values.add_argument("--core", help="x1 y1 x2 y2 in um")
    values.add_argument("--signal-layers", help="such as M1-M6")
    values.add_argument("--strap-layers", help="such as 'M5 M6'")
    values.add_argument("--supply-pin-layers", help="such as M6 (partition)")
    args = parser.parse_args()

    def_file = args.def_file or ROOT / "build" / args.level / "place.def"
    settings_file = args.settings or ROOT / "flow" / "settings" / f"{args.level}.tcl"
    report = Report()
    try:
        masters, layers = {}, []
        for lef in args.lef or default_lefs(args.level):
            read_lef(lef, masters, layers)
        layers = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
        if not layers:
            raise Unreadable("the technology LEF gives no routing layers")

        given = {"die_area": args.die, "core_area": args.core, "signal_layers": args.signal_layers,
                 "strap_layers": args.strap_layers, "supply_pin_layers": args.supply_pin_layers}
        if settings_file.exists():
            settings = read_settings(settings_file, {
                "die_area": ("die_area", "set die_area"),
                "core_area": ("core_area", "set core_area"),
                "signal_layers": ("signal_layers", "set signal_layers"),
                "strap_layers": ("pdn_straps", "lmap strap $pdn_straps {lindex $strap 0}"),
                "supply_pin_layers": ("pdn_pin_layers", "set pdn_pin_layers"),
            })
            settings.update({name: value for name, value in given.items() if value})
            print(f"note: settings from {settings_file}")
        else:
            settings = given
            print(f"note: {settings_file} does not exist, so the settings come from the command line")
        needed = ["die_area", "core_area", "signal_layers", "strap_layers"]
        needed += ["supply_pin_layers"] if args.level == "prd_corr" else []
        missing = [name for name in needed if not settings.get(name)]
        if missing:
            raise Unreadable(f"no value for {', '.join(missing)} (settings file or command line)")

        design = read_def(def_file)
        unknown = sorted({component["master"] for component in design.components.values()} - set(masters))
        if unknown:
            raise Unreadable(f"{def_file}: masters without a LEF: {', '.join(unknown[:5])}")
        partition_table = read_port_table(args.interface, "7 Partition ports")
        table = partition_table if args.level == "prd_corr" else read_port_table(args.interface, "2 Top ports")
        if "scan_in" not in table or "scan_in" not in partition_table:
            raise Unreadable(f"{args.interface}: no scan_in port")

        print(f"note: {def_file}")
        die_setting, _ = check_settings(report, args.level, settings, layers)
        die = check_outline(report, args.level, design, die_setting)
        pins = check_ports(report, design, table)
        if args.level == "prd_corr":
            check_utilization(report, design, masters, die)
            check_partition_macros(report, design, masters, die)
            check_partition_pins(report, design, pins, layers, die)
        else:
            check_top_blocks(report, design, masters, die)
            check_top_pins(report, design, pins, die)
        check_wires(report, args.level, design, layers)
        check_grid(report, args.level, design, layers)
        check_scan(report, args.level, design, masters, table["scan_in"][1], partition_table["scan_in"][1])
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"ERROR  cannot check {args.level}: {error}", file=sys.stderr)
        return 2

    misses = report.misses
    print(f"floorplan {args.level}: {len(report.results) - len(misses)} of {len(report.results)} targets met"
          + (f", missed: {', '.join(misses)}" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
