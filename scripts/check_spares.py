#!/usr/bin/env python3
# ============================================================================
# check_spares.py    spare-cell islands of a placed or routed level
# ============================================================================
"""Judge the spare-cell islands of a level's DEF against their insertion report.

Exit status: 0 when every item passes, 1 when one fails or an input cannot
be read.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_floorplan  # noqa: E402
from check_floorplan import Unreadable  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CELL_SUFFIX = "_ASAP7_75t_L"
ISLAND_CELLS = {
    "INVx2": 1, "BUFx2": 1, "BUFx4": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1,
    "AO21x1": 1, "OA21x2": 1, "XOR2x2": 1, "SDFHx1": 2, "TIELOx1": 1,
}
TIE_CELL = "TIELOx1" + CELL_SUFFIX
RADIUS_UM = 25.0
AREA_SHARE_PCT = {"prd_corr": 1.0, "corinna_prd": 2.0}

SPARE = re.compile(r"spare_(\d+)_\w+")
NOT_FUNCTIONAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"SDF")
PLACED = ("PLACED", "FIXED", "COVER")

# The report gives positions in um at the DEF's own resolution, and its
# orientations either as the DEF names them or as the database does.
POSITION_DBU = 0.5
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
ORIENTATIONS.update({name: name for name in check_floorplan.TRANSFORMS})
COUNTS = ("islands", "grid", "added", "redundant")
FIGURES = ("pitch", "farthest")
LISTED = 8


# ----------------------------------------------------------------------------
# Insertion report
# ----------------------------------------------------------------------------

class Insertion:
    def __init__(self):
        self.design = None
        self.radius = None
        self.figures = {}
        self.islands = {}
        self.cells = {}


def read_insertion(path, level):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    insertion = Insertion()
    for count, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {count}"
        try:
            if words[0] == "design" and len(words) == 2 and insertion.design is None:
                insertion.design = words[1]
            elif words[0] == "radius" and len(words) == 2 and insertion.radius is None:
                insertion.radius = float(words[1])
            elif words[0] in COUNTS + FIGURES and len(words) == 2 and words[0] not in insertion.figures:
                insertion.figures[words[0]] = int(words[1]) if words[0] in COUNTS else float(words[1])
            elif words[0] == "island" and len(words) == 4 and words[1].isdigit():
                island = int(words[1])
                if island in insertion.islands:
                    raise Unreadable(f"{where}: island {island} is given twice")
                insertion.islands[island] = (float(words[2]), float(words[3]))
            elif words[0] == "cell" and len(words) == 7 and words[1].isdigit():
                name = words[2]
                if name in insertion.cells:
                    raise Unreadable(f"{where}: cell {name} is given twice")
                if words[6] not in ORIENTATIONS:
                    raise Unreadable(f"{where}: '{words[6]}' is no orientation")
                insertion.cells[name] = {"island": int(words[1]), "master": words[3],
                                         "at": (float(words[4]), float(words[5])), "orient": ORIENTATIONS[words[6]]}
            else:
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
        except ValueError:
            raise Unreadable(f"{where}: cannot read '{line.strip()}'") from None

    if insertion.design is None or insertion.radius is None:
        raise Unreadable(f"{path}: no design or radius line")
    if insertion.design != level:
        raise Unreadable(f"{path}: the report is of {insertion.design}, not {level}")
    if not insertion.islands:
        raise Unreadable(f"{path}: no island")
    if insertion.figures.get("islands", len(insertion.islands)) != len(insertion.islands):
        raise Unreadable(f"{path}: {insertion.figures['islands']} islands counted and {len(insertion.islands)} listed")
    strays = sorted({cell["island"] for cell in insertion.cells.values()} ^ set(insertion.islands))
    if strays:
        raise Unreadable(f"{path}: islands {', '.join(map(str, strays[:5]))} have no island line or no cell")
    return insertion


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net, terms in design.nets.items():
            for term in terms:
                self.net_of[term] = net
        self.spares = {}
        self.strays = []
        for name in design.components:
            match = SPARE.fullmatch(name)
            if match:
                self.spares.setdefault(int(match[1]), []).append(name)
            elif name.startswith("spare_"):
                self.strays.append(name)

    def master(self, instance):
        return self.masters[self.design.components[instance]["master"]]

    def pins(self, instance, direction):
        return sorted(name for name, pin in self.master(instance).pins.items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))

    def box(self, instance):
        component = self.design.components[instance]
        return check_floorplan.outline(component, self.master(instance), self.design.dbu)

    def centre(self, instance):
        x1, y1, x2, y2 = self.box(instance)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def island_centre(self, island):
        boxes = [self.box(name) for name in self.spares[island] if self.design.components[name]["at"]]
        if not boxes:
            return None
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def tie_of(self, island):
        """(tie cell, tie net) of an island, either None where it has no single tie cell."""
        ties = [name for name in self.spares[island] if self.design.components[name]["master"] == TIE_CELL]
        if len(ties) != 1:
            return None, None
        outputs = self.pins(ties[0], "OUTPUT")
        return ties[0], self.net_of.get((ties[0], outputs[0])) if outputs else None

    def functional(self):
        """Names of the standard cells that are neither spares nor fill, decap or taps."""
        names = []
        for name, component in self.design.components.items():
            macro = self.masters[component["master"]]
            if macro.kind.startswith("CORE") and not NOT_FUNCTIONAL.match(macro.name) and not SPARE.fullmatch(name):
                names.append(name)
        return names


def area(macro):
    return macro.size[0] * macro.size[1]


def short(master):
    return master[:-len(CELL_SUFFIX)] if master.endswith(CELL_SUFFIX) else master


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# A metal-only ECO joins spares. Its table names each used spare and the net
# of every pin that the patch joins; the layout joins CLK, SE and SI of a
# used flop itself.
LAYOUT_PINS = ("CLK", "SE", "SI")


def read_used(path):
    used = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:3] != ["spare", "island", "cell"]:
        raise Unreadable(f"{path}: no header of spare, island and cell")
    header = lines[0].split("\t")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        try:
            pins = dict(item.split("=", 1) for item in row["nets"].split(","))
        except ValueError:
            raise Unreadable(f"{path}:{number}: nets not understood: {row['nets']}")
        used[row["spare"]] = {"cell": row["cell"], "pins": pins}
    if not used:
        raise Unreadable(f"{path}: no used spare")
    return used


def check_used(layout, used):
    faults = []
    spares = {name for names in layout.spares.values() for name in names}
    for name, entry in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name} is listed but is no spare of this layout")
            continue
        if layout.design.components[name]["master"] != entry["cell"]:
            faults.append(f"{name} is a {layout.design.components[name]['master']}, listed as {entry['cell']}")
        _, tie_net = layout.tie_of(int(SPARE.match(name)[1]))
        for pin in layout.pins(name, "INPUT") + layout.pins(name, "OUTPUT"):
            found = layout.net_of.get((name, pin))
            if pin in entry["pins"]:
                if found != entry["pins"][pin]:
                    faults.append(f"{name}/{pin} is on {found or 'no net'}, listed on {entry['pins'][pin]}")
            elif pin in LAYOUT_PINS and FLOP.match(entry["cell"]):
                if found is None or found == tie_net:
                    faults.append(f"{name}/{pin} is not joined")
            elif found is not None and found != tie_net:
                faults.append(f"{name}/{pin} is on {found}, which the table does not list")
    joined = []
    for island, names in layout.spares.items():
        _, tie_net = layout.tie_of(island)
        for name in names:
            if layout.design.components[name]["master"] == TIE_CELL or name in used:
                continue
            pins = layout.pins(name, "INPUT")
            if any(layout.net_of.get((name, pin)) != tie_net for pin in pins):
                joined.append(name)
    faults += [f"{name} is joined but not listed" for name in sorted(joined)]
    counts = {}
    for entry in used.values():
        counts[short(entry["cell"])] = counts.get(short(entry["cell"]), 0) + 1
    islands = sorted({int(SPARE.match(name)[1]) for name in used})
    return faults, (f"{len(used)} spares used ({', '.join(f'{n} {c}' for c, n in sorted(counts.items()))}) "
                    f"in islands {', '.join(map(str, islands))}, each as listed, no other spare joined")


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def check_islands(layout):
    faults = [f"{name} names no island" for name in sorted(layout.strays)]
    totals = {}
    for island, names in sorted(layout.spares.items()):
        counts = {}
        for name in names:
            master = short(layout.design.components[name]["master"])
            counts[master] = counts.get(master, 0) + 1
            totals[master] = totals.get(master, 0) + 1
        if counts != ISLAND_CELLS:
            missing = [f"{count - counts.get(cell, 0)} {cell}" for cell, count in ISLAND_CELLS.items()
                       if counts.get(cell, 0) < count]
            extra = [f"{count - ISLAND_CELLS.get(cell, 0)} {cell}" for cell, count in sorted(counts.items())
                     if count > ISLAND_CELLS.get(cell, 0)]
            faults.append(f"island {island}" + (f" lacks {', '.join(missing)}" if missing else "")
                          + (" and" if missing and extra else "") + (f" has {', '.join(extra)} too" if extra else ""))
    if not layout.spares:
        faults.append("no spare islands")
    cells = sum(totals.values())
    by_type = ", ".join(f"{totals.get(cell, 0)} {cell}" for cell in ISLAND_CELLS)
    return faults, (f"{len(layout.spares)} islands, {cells} spares ({by_type}), "
                    f"{sum(ISLAND_CELLS.values())} cells to an island")


def check_share(layout, level):
    functional = layout.functional()
    spares = [name for names in layout.spares.values() for name in names]
    functional_area = sum(area(layout.master(name)) for name in functional)
    spare_area = sum(area(layout.master(name)) for name in spares)
    if not functional or not functional_area:
        return ["no functional standard cells"], "no functional standard cells"
    area_share = 100.0 * spare_area / functional_area
    count_share = 100.0 * len(spares) / len(functional)
    limit = AREA_SHARE_PCT[level]
    summary = (f"{spare_area:,.1f} um2 of spares, {area_share:.2f}% of {functional_area:,.1f} um2 (at most {limit:g}%), "
               f"{len(spares)} spares, {count_share:.2f}% of {len(functional):,} functional cells")
    faults = [f"spare area {area_share:.2f}% is over {limit:g}%"] if area_share > limit else []
    return faults, summary


def check_coverage(layout, insertion):
    centres = {island: layout.island_centre(island) for island in layout.spares}
    centres = {island: centre for island, centre in centres.items() if centre is not None}
    if not centres:
        return ["no placed island"], "no placed island"
    points = list(centres.items())
    faults, worst = [], (-1.0, None, None)
    unplaced = 0
    for name in layout.functional():
        if layout.design.components[name]["status"] not in PLACED:
            unplaced += 1
            continue
        x, y = layout.centre(name)
        island, distance = min(((island, abs(x - cx) + abs(y - cy)) for island, (cx, cy) in points),
                               key=lambda entry: entry[1])
        if distance > worst[0]:
            worst = (distance, name, island)
    if unplaced:
        faults.append(f"{unplaced} functional cells are not placed")
    distance, name, island = worst
    if name is None:
        return faults + ["no placed functional cell"], "no placed functional cell"
    if distance > RADIUS_UM:
        faults.append(f"{name} is {distance:.2f} um from island {island}")
    reported = ""
    if insertion:
        reported = f", insertion reach {insertion.radius:.2f} um"
        if "farthest" in insertion.figures:
            reported += f" and farthest row point {insertion.figures['farthest']:.2f} um"
    return faults, (f"largest distance {distance:.2f} um (at most {RADIUS_UM:g}), {name} to island {island}"
                    f"{reported}")


def check_inputs(layout, used=()):
    faults, count = [], 0
    for island, names in sorted(layout.spares.items()):
        tie, net = layout.tie_of(island)
        if tie is None or net is None:
            faults.append(f"island {island} has no single tie cell driving a net")
            continue
        if net != f"spare_{island}_low":
            faults.append(f"island {island} is tied by {net}, not spare_{island}_low")
        own = {(tie, pin) for pin in layout.pins(tie, "OUTPUT")}
        for name in sorted(names):
            if name in used:
                continue
            for pin in layout.pins(name, "INPUT"):
                count += 1
                own.add((name, pin))
                found = layout.net_of.get((name, pin))
                if found != net:
                    faults.append(f"{name}/{pin} is on {found or 'no net'}")
        others = [f"{instance}/{pin}" for instance, pin in layout.design.nets[net] if (instance, pin) not in own]
        if others:
            faults.append(f"{net} also reaches {', '.join(others[:3])}" + (" and more" if len(others) > 3 else ""))
    kept = f" ({len(used)} used spares apart)" if used else ""
    return faults, f"{count} spare inputs, each on its own island's tie net alone{kept}"


def check_outputs(layout, used=()):
    faults, count = [], 0
    for island, names in sorted(layout.spares.items()):
        for name in sorted(names):
            if layout.design.components[name]["master"] == TIE_CELL or name in used:
                continue
            for pin in layout.pins(name, "OUTPUT"):
                count += 1
                net = layout.net_of.get((name, pin))
                if net is not None and len(layout.design.nets[net]) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
    return faults, f"{count} spare outputs, none loaded"


def check_scan(layout, used=()):
    faults, flops = [], 0
    for island, names in sorted(layout.spares.items()):
        _, net = layout.tie_of(island)
        for name in sorted(names):
            if not FLOP.match(layout.design.components[name]["master"]) or name in used:
                continue
            flops += 1
            found = layout.net_of.get((name, "SI"))
            if found is None or found != net:
                faults.append(f"{name}/SI is fed from {found or 'no net'}, not the tie")
            for pin in layout.pins(name, "OUTPUT"):
                driven = layout.net_of.get((name, pin))
                if driven is not None and len(layout.design.nets[driven]) > 1:
                    faults.append(f"{name}/{pin} feeds {driven}")
    if not flops:
        faults.append("no spare flip-flops")
    return faults, f"{flops} spare flip-flops, scan inputs tied low and outputs free"


def check_unchanged(layout, insertion):
    if insertion is None:
        return ["no insertion report to compare with"], "no insertion report"
    dbu = layout.design.dbu
    faults = []
    for name, cell in sorted(insertion.cells.items()):
        component = layout.design.components.get(name)
        if component is None:
            faults.append(f"{name} is removed")
            continue
        if component["master"] != cell["master"]:
            faults.append(f"{name} is resized from {cell['master']} to {component['master']}")
        if component["at"] is None:
            faults.append(f"{name} is {component['status']}")
            continue
        x, y = component["at"]
        if abs(x - cell["at"][0] * dbu) > POSITION_DBU or abs(y - cell["at"][1] * dbu) > POSITION_DBU:
            faults.append(f"{name} is moved from ({cell['at'][0]:.3f}, {cell['at'][1]:.3f}) "
                          f"to ({x / dbu:.3f}, {y / dbu:.3f})")
        if component["orient"] != cell["orient"]:
            faults.append(f"{name} is turned from {cell['orient']} to {component['orient']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        if SPARE.fullmatch(name) and int(SPARE.fullmatch(name)[1]) != cell["island"]:
            faults.append(f"{name} is listed under island {cell['island']}")
    for name in sorted(name for names in layout.spares.values() for name in names):
        if name not in insertion.cells:
            faults.append(f"{name} is not in the insertion report")
    return faults, (f"{len(insertion.cells)} spares of {len(insertion.islands)} islands as inserted: "
                    f"same master, place and orientation, fixed")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def verdict_lines(name, faults, summary):
    lines = [f"{'FAIL' if faults else 'PASS':<5} {name:<10} {summary}"]
    lines += [f"          {fault}" for fault in faults[:LISTED]]
    if len(faults) > LISTED:
        lines.append(f"          and {len(faults) - LISTED} more")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(AREA_SHARE_PCT))
    parser.add_argument("def_file", nargs="?", type=Path, help="default build/LEVEL/final.def")
    parser.add_argument("--lef", type=Path, action="append", help="replaces the default LEF files; technology first")
    parser.add_argument("--report", type=Path, help="insertion report, default build/LEVEL/reports/spare_cells.rpt")
    parser.add_argument("--output", type=Path, help="copy of the report")
    parser.add_argument("--used", type=Path, help="table of the spares that an ECO joins")
    args = parser.parse_args()

    def_file = args.def_file or ROOT / "build" / args.level / "final.def"
    report_file = args.report or ROOT / "build" / args.level / "reports" / "spare_cells.rpt"
    lines = [f"spare cells of {args.level} in {def_file}"]
    verdicts = []

    def judged(name, faults, summary):
        lines.extend(verdict_lines(name, faults, summary))
        verdicts.append((name, bool(faults)))

    try:
        masters, layers = {}, []
        for lef in args.lef or check_floorplan.default_lefs(args.level):
            check_floorplan.read_lef(lef, masters, layers)
        design = check_floorplan.read_def(def_file)
        unknown = sorted({component["master"] for component in design.components.values()} - set(masters))
        if unknown:
            raise Unreadable(f"{def_file}: masters without a LEF: {', '.join(unknown[:5])}")
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        judged("input", [str(error)], "cannot be read")
    else:
        layout = Layout(design, masters)
        try:
            insertion = read_insertion(report_file, args.level)
            judged("report", [], f"{len(insertion.islands)} islands and {len(insertion.cells)} cells in {report_file}")
        except Unreadable as error:
            insertion = None
            judged("report", [str(error)], "cannot be read")
        functional = layout.functional()
        functional_area = sum(area(layout.master(name)) for name in functional)
        lines.append(f"note  design     {len(functional):,} functional standard cells, {functional_area:,.1f} um2, "
                     f"spares apart")
        judged("islands", *check_islands(layout))
        judged("share", *check_share(layout, args.level))
        judged("coverage", *check_coverage(layout, insertion))
        used = {}
        if args.used:
            try:
                used = read_used(args.used)
            except Unreadable as error:
                judged("used", [str(error)], "cannot be read")
            else:
                judged("used", *check_used(layout, used))
        judged("inputs", *check_inputs(layout, used))
        judged("outputs", *check_outputs(layout, used))
        judged("scan", *check_scan(layout, used))
        judged("unchanged", *check_unchanged(layout, insertion))

    failed = [name for name, fault in verdicts if fault]
    lines.append(f"spares {args.level}: {len(verdicts) - len(failed)} of {len(verdicts)} items passed"
                 + (f", failed: {', '.join(failed)}" if failed else ""))
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
