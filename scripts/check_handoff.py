#!/usr/bin/env python3
# ============================================================================
# check_handoff.py    verdict on the hand-off views and their read-back
# ============================================================================
"""Judge a hand-off folder by the records of its read-back sessions.

Exit status: 0 when every check passes, 1 when one fails.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

RECORD = re.compile(r"(session|begin|end|message|error|figure|done)(?: (.*))?")
FIGURE_RULES = {
    "lef": {"macro", "size", "signal_ports"},
    "link": {"instances", "supply_pins", "open_supply_pins", "signal_ports"},
    "liberty": {"cell", "signal_ports"},
    "netlist": {"instances", "signal_ports"},
    "spef": {"drivers_unannotated", "drivers_partial", "drivers_unloaded"},
    "sdc": {"clocks", "setup", "hold"},
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def read_results(path):
    """The steps of one read-back session, in order."""
    lines = Path(path).read_text().splitlines()
    steps, current, session, done = [], None, None, False
    for number, line in enumerate(lines, start=1):
        match = RECORD.fullmatch(line)
        if not match:
            raise CheckError(f"{path} line {number}: cannot read '{line}'")
        keyword, rest = match[1], match[2] or ""
        if keyword == "session":
            session = rest
        elif keyword == "begin":
            if current is not None:
                raise CheckError(f"{path} line {number}: step {current['name']} has no end")
            name, _, file = rest.partition(" ")
            current = {"session": session, "name": name, "file": file, "messages": [], "errors": [],
                       "figures": {}, "where": f"{path} line {number}"}
        elif keyword == "end":
            if current is None or rest != current["name"]:
                raise CheckError(f"{path} line {number}: end of a step that did not begin")
            steps.append(current)
            current = None
        elif keyword == "done":
            done = True
        elif current is None:
            raise CheckError(f"{path} line {number}: '{keyword}' outside a step")
        elif keyword == "message":
            current["messages"].append(rest)
        elif keyword == "error":
            current["errors"].append(rest)
        else:
            key, _, value = rest.partition(" ")
            current["figures"].setdefault(key, []).append(value)
    if session is None:
        raise CheckError(f"{path}: no session line")
    if current is not None:
        raise CheckError(f"{path}: step {current['name']} on {current['file']} never ended, so the session stopped")
    if not done:
        raise CheckError(f"{path}: the session did not finish")
    return steps


def judge_step(step, allowed):
    """Faults of one step."""
    faults = [f"error: {text}" for text in step["errors"]]
    for message in step["messages"]:
        if step["name"] == "kit":
            if re.search(r"error", message, re.IGNORECASE):
                faults.append(f"kit: {message}")
        elif not any(pattern in message for pattern in allowed):
            faults.append(f"message: {message}")
    if step["errors"]:
        return faults
    figures = step["figures"]
    missing = sorted(FIGURE_RULES.get(step["name"], set()) - set(figures))
    if missing:
        return faults + [f"no figure {', '.join(missing)}"]

    def number(key):
        try:
            return float(figures[key][0])
        except ValueError:
            raise CheckError(f"{step['where']}: figure {key} is not a number") from None

    if step["name"] == "link":
        if number("open_supply_pins") > 0:
            faults.append(f"{figures['open_supply_pins'][0]} supply pins are not connected")
        if number("supply_pins") == 0:
            faults.append("the netlist connects no supply pin")
    if step["name"] == "spef":
        for key in ("drivers_unannotated", "drivers_partial"):
            if number(key) > 0:
                examples = figures.get(key.replace("drivers_", "") + "_driver", [])
                faults.append(f"{figures[key][0]} loaded drivers {key.split('_')[1]}"
                              + (f", first {examples[0]}" if examples else ""))
    if step["name"] == "sdc" and number("clocks") < 1:
        faults.append("the constraints create no clock")
    if step["name"] == "netlist" and number("instances") < 1:
        faults.append("the netlist holds no instance")
    return faults


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def expected_views(folder, levels, corners, modes):
    """{path: (kind, level)} of every view that a tool reads back."""
    views = {}
    for level in levels:
        base = folder / level
        views[base / f"{level}.lef"] = ("lef", level)
        views[base / f"{level}.pg.v"] = ("link", level)
        views[base / f"{level}.v"] = ("netlist", level)
        views[base / f"{level}.spef"] = ("spef", level)
        for corner in corners:
            views[base / f"{level}_{corner}.lib"] = ("liberty", level)
            for mode in modes:
                views[base / f"{level}_{mode}_{corner}.sdc"] = ("sdc", level)
    return views


def other_files(folder, levels, sessions):
    """{path: first line that the file must begin with, or None}."""
    files = {folder / level / f"{level}.gds": None for level in levels}
    files[folder / "budget" / f"{levels[0]}_budget.tsv"] = "# port budgets"
    files[folder / "pins" / f"{levels[0]}_pins.tsv"] = "#"
    files[folder / "pins" / f"{levels[0]}_placed.tsv"] = "#"
    for level in levels[1:]:
        files[folder / "pins" / f"{level}_pins.tsv"] = "#"
    files[folder / "timing" / "port_budget.rpt"] = "Partition port paths"
    for session in sessions:
        for name in ("summary.rpt", "setup_paths.rpt", "hold_paths.rpt", "port_paths.txt", "groups.rpt"):
            files[folder / "timing" / session / name] = "Worst paths by group" if name == "groups.rpt" else None
    return files


def check_gds(path, level, size, children, empty):
    """Faults of a level's GDS against its LEF size and its blocks."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}, expected {level}"]
    top = layout.top_cells()[0]
    faults = []
    if size is not None:
        box = top.dbbox()
        # Pins and wires may reach a little past the outline, never short of it.
        if box.width() + 1e-3 < size[0] or box.height() + 1e-3 < size[1] or \
                box.width() > size[0] + 1.0 or box.height() > size[1] + 1.0:
            faults.append(f"{box.width():.3f} by {box.height():.3f} um, the LEF {size[0]:.3f} by {size[1]:.3f} um")
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    for child, count in children.items():
        cell = layout.cell(child)
        if counts.get(child, 0) != count:
            faults.append(f"{counts.get(child, 0)} instances of {child}, expected {count}")
        elif cell.is_empty():
            faults.append(f"{child} has no shapes")
    empties = sorted(layout.cell(index).name for index in top.called_cells()
                     if layout.cell(index).is_empty() and layout.cell(index).name not in empty)
    if empties:
        faults.append(f"cells without layout: {', '.join(empties[:5])}")
    return faults


def read_manifest(path):
    rows = {}
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0].split("\t")
    for field in ("file", "bytes", "sha256"):
        if field not in header:
            raise CheckError(f"{path}: no column {field}")
    for line in lines[1:]:
        values = dict(zip(header, line.split("\t")))
        rows[values["file"]] = values
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def check(args):
    verdicts = []

    def verdict(passed, what, file, detail=""):
        verdicts.append(("PASS" if passed else "FAIL", what, str(file), detail))

    folder = args.folder
    views = expected_views(folder, args.level, args.corners, args.modes)
    steps = []
    for path in args.results:
        try:
            steps += read_results(path)
            verdict(True, "session", path)
        except (CheckError, OSError) as error:
            verdict(False, "session", path, str(error))

    by_file = {}
    for step in steps:
        if step["name"] != "kit" and step["file"]:
            by_file.setdefault((step["name"], Path(step["file"]).resolve()), []).append(step)
        elif step["name"] == "kit":
            faults = judge_step(step, args.allow)
            if faults:
                verdict(False, "kit", step["session"], "; ".join(faults[:3]))

    # Each view read back, once or in every session that loads it.
    ports = {}
    sizes = {}
    for path, (kind, level) in sorted(views.items()):
        if not path.is_file() or path.stat().st_size == 0:
            verdict(False, kind, path, "missing or empty")
            continue
        found = by_file.get((kind, path.resolve()), [])
        if not found:
            verdict(False, kind, path, "no read-back session read it")
            continue
        faults = []
        for step in found:
            faults += [f"{step['session']}: {fault}" for fault in judge_step(step, args.allow)]
            if "signal_ports" in step["figures"]:
                ports.setdefault(level, {})[f"{kind} {path.name}"] = step["figures"]["signal_ports"][0]
            if kind == "lef" and "size" in step["figures"]:
                sizes[level] = tuple(float(value) for value in step["figures"]["size"][0].split())
            if kind == "lef" and step["figures"].get("macro", [level])[0] != level:
                faults.append(f"macro {step['figures']['macro'][0]}, expected {level}")
            if kind == "liberty" and step["figures"].get("cell", [level])[0] != level:
                faults.append(f"cell {step['figures']['cell'][0]}, expected {level}")
        detail = ""
        if not faults and kind == "spef":
            figures = found[0]["figures"]
            detail = f"no loaded net without parasitics, {figures['drivers_unloaded'][0]} drivers without load"
        if not faults and kind == "sdc":
            figures = found[0]["figures"]
            detail = f"setup {figures['setup'][0]} ps, hold {figures['hold'][0]} ps"
        verdict(not faults, kind, path, "; ".join(faults[:3]) or detail)

    # The views of a level agree on its signal ports.
    for level in args.level:
        seen = ports.get(level, {})
        values = set(seen.values())
        if len(values) > 1:
            verdict(False, "ports", level, "views differ: " + "; ".join(f"{view} {value}" for view, value in
                                                                        sorted(seen.items())))
        elif values:
            verdict(True, "ports", level, f"{len(seen)} views agree on {values.pop().split()[0]} signal ports")

    for path, first in sorted(other_files(folder, args.level, args.sessions).items()):
        if not path.is_file() or path.stat().st_size == 0:
            verdict(False, "file", path, "missing or empty")
        elif first is not None and not path.read_text(errors="replace").startswith(first):
            verdict(False, "file", path, f"does not begin with '{first}'")
        else:
            verdict(True, "file", path)

    if args.gds:
        for level in args.level:
            path = folder / level / f"{level}.gds"
            if not path.is_file():
                continue
            children = {child: count for parent, child, count in args.block if parent == level}
            try:
                faults = check_gds(path, level, sizes.get(level), children, args.empty)
            except Exception as error:  # klayout raises its own kinds
                faults = [f"cannot be read: {error}"]
            verdict(not faults, "gds", path, "; ".join(faults) or
                    "one top cell of the LEF's size" + (f", {', '.join(f'{n} x {c}' for c, n in children.items())}"
                                                       if children else ""))

    manifest = folder / "MANIFEST.tsv"
    if manifest.is_file():
        try:
            rows = read_manifest(manifest)
            faults = []
            for name, row in rows.items():
                path = folder / name
                if not path.is_file():
                    faults.append(f"{name} is missing")
                elif path.stat().st_size != int(row["bytes"]):
                    faults.append(f"{name} has {path.stat().st_size} bytes, the manifest {row['bytes']}")
                elif sha256(path) != row["sha256"]:
                    faults.append(f"{name} does not match its sha256")
            listed = {folder / name for name in rows}
            unlisted = [str(path.relative_to(folder)) for path in list(views) + list(other_files(
                folder, args.level, args.sessions)) if path.is_file() and path not in listed]
            faults += [f"{name} is not listed" for name in unlisted]
            verdict(not faults, "manifest", manifest, "; ".join(faults[:3]) or f"{len(rows)} files match")
        except (CheckError, OSError) as error:
            verdict(False, "manifest", manifest, str(error))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("--results", nargs="+", type=Path, required=True, help="records of the read-back sessions")
    parser.add_argument("--level", action="append", required=True, help="level name, the partition first")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="*", default=[], help="flat timing sessions, MODE_CORNER")
    parser.add_argument("--allow", action="append", default=[], help="message that a step may print")
    parser.add_argument("--gds", action="store_true", help="read each level's GDS too")
    parser.add_argument("--block", action="append", default=[], type=lambda text: (
        text.split(":")[0], text.split(":")[1], int(text.split(":")[2])), help="LEVEL:BLOCK:COUNT")
    parser.add_argument("--empty", action="append", default=[], help="cell that has no layout")
    parser.add_argument("--output", type=Path, help="report file")
    args = parser.parse_args()

    verdicts = check(args)
    failed = [row for row in verdicts if row[0] == "FAIL"]
    lines = [f"Read-back of {args.folder}", ""]
    lines += [f"{state:<5} {what:<9} {file}" + (f"\n      {detail}" if detail else "")
              for state, what, file, detail in verdicts]
    lines += ["", f"{len(verdicts) - len(failed)} of {len(verdicts)} checks passed"]
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    print(text if failed or not args.output else lines[-1])
    if failed:
        print(f"check_handoff: {len(failed)} checks failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
